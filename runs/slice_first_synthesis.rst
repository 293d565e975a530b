Slice first synthesis
=====================

The slice ``ecs_slice`` is one pipeline of the four-pipeline derivative with
its leaf parity, its event registers and its 12 SRAM macros. Run
slice-syn-1 synthesized it from the derivative's patched sources at SS
with LVT, RVT and SLVT cells, registers kept and clock gates inferred
(``make LEVEL=ecs_slice synth``), against the slice's functional constraints.

========================== ===================== ===========================
Figure                     slice-syn-1           Two-pipeline block, per
                                                 pipeline (signoff-11)
========================== ===================== ===========================
Cells                      41,117                -
Registers                  7,714                 -
Clock gates                643                   -
Cell area with macros      13,535 um2            -
Macro area (12 macros)     7,533 um2             7,533 um2
Standard cell area         6,002 um2             7,192 um2 routed
SLVT share                 10.0 %                -
Worst slack, ideal clocks  -307 ps               -
Layout estimate            851 ps missed by 46   -
Run time, peak memory      1 min 7 s, 1.1 GB     -
========================== ===================== ===========================

The standard cell area excludes the macros. The block's column is half of
signoff-11's routed cells, 14,384 um² for two pipelines with the top's own
logic, so it slightly overstates one pipeline. The cell count matches the
plan's estimate of 41,000 and lies far below the slice's ceiling of
82,000 cells.

The worst ideal-clock path runs inside the E heap's level-3 stage
(``op3_position`` to ``op3_key``) with wires estimated by fan-out only. The
synthesis tool's own layout estimate misses the clock by 46 ps, and it names
the latest path from the ``sweep`` input to the ``status_ready`` output.
That path is combinational in the pipeline (``status_ready`` is the
``runnable`` term of ``enable``, ``rst``, ``sweep`` and ``quiesce`` gated by
the full flags), so inside the slice it gets 851 - 300 - 400 - 25 = 126 ps
from the port budgets. The trial placement shows whether it holds.

Outline
-------

The outline follows from the released block's routed cells per pipeline plus
parity, not from this synthesis, since the routed area of the same logic is
known. Half of signoff-11's routed cells and half of the parity ECO's cells
(signoff-12 less signoff-11) come to 7,192 + 95 = 7,287 um², which need
11,567 um² of rows at 63%. This synthesis gives 6,002 um², about 17% under
that figure, which is the growth from synthesis to routing seen in the block
(scan, trees, repair). The floorplan settings carry the derivation of the
162 x 135 um outline.
