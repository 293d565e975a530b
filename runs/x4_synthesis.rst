Four-pipeline top synthesis
===========================

The top ``ecs_x4`` holds the four slices and its own logic: the AXI slave,
global control and interrupt, both reset synchronizers, the strobe and
credit port registers and the ``status_ready`` gates. We synthesize only
its own logic (``make LEVEL=ecs_x4 synth``). The slice stays a black box, an
instance of ``ecs_slice`` whose module the synthesis reads but does not
build, and its timing model joins the libraries once the slice has one. The
settings are the block's: SS, LVT, RVT and SLVT cells, registers kept one to
one, clock gates for groups of eight bits or more, the top's functional
constraints.

Runs
----

x4-syn-1 ran before the slice had a timing model, so the slice's pins
were timed by the synthesis tool's guesses. x4-syn-2 ran with the
slow model of the slice's layout slice-be-2.

============================== ==================== ====================
Figure                         x4-syn-1             x4-syn-2
============================== ==================== ====================
Slice timing                   none (black box)     slow timing model
Own cells                      1,318                1,364
Registers                      382                  382
Clock gates                    15                   15
Own cell area                  198.3 um²            198.2 um²
SLVT cells                     10                   29
Worst slack, ideal clocks      +38.6 ps             -48.7 ps
Layout estimate                met by 3 ps          met by 0 ps
Run time, peak memory          1.4 s, 0.28 GB       1.4 s, 0.28 GB
============================== ==================== ====================

The cell count lies inside the 1,000 to 2,000 cells planned for the top's
own logic and far below the ceiling of 4,000 in its limits.

.. code-block:: text

   Note: [FLOW-040] 1368 cells, 382 of them registers, area 60292.5; the clock
   of 851 ps is met with 0 ps to spare, by an estimate of the layout (wires,
   clock tree, buffers at the ports)

The area of x4-syn-2 counts the four slices from their model
(60,094.2 um²). With ideal clocks and fan-out wires, its worst path runs
from the slice's ``heap_parity`` output, 185 ps after the slice's clock pin
by the model, through the parity counter's adder in global control. The
layout estimate meets the clock, and placement does too (run record
Four-pipeline top placement).

Not checked
-----------

- Equivalence of the top's netlist and RTL was not run.
- The registers are those of the RTL, 382 with the four synchronizer
  flops. The top's two scan chains are stitched in placement.
