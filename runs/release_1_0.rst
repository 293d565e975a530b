Release 1.0
===========

Release 1.0 is commit dfe5d05 (the repository holds no tag for it). A
clean clone of that commit
(the build folder empty) ran, on one machine and at the flow's fixed thread
counts:

1. ``make signoff``: the whole flow to GDS for the block, ``signoff run
   signoff/ecs.toml --record`` at ``-j 4`` and the block's own scripts, then
   the ECO stage on the block's routed database to GDS, ``signoff run
   signoff/ecs_eco.toml --record`` at ``-j 4`` and the ECO's own scripts
   (runs signoff-7 and signoff-8).
2. ``signoff run signoff/ecs.toml --release`` (run release-1), started
   once the block's record run had its verdict, beside the ECO's record
   run, and ``signoff run signoff/ecs_eco.toml --release`` (run release-2)
   after ``make signoff``.
3. ``make handoff handoff-check`` beside release-2.

Verdicts
--------

.. code-block:: text

   signoff-7  SIGNOFF PASS ecs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-8  SIGNOFF PASS ecs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   release-1  SIGNOFF PASS ecs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release-2  SIGNOFF PASS ecs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both record runs wrote runs/signoff.csv in the clone. The block's rows came
out equal to those of signoff-6, which were committed; the ECO's rows
replace those of eco-17 (setup 14.954 ps at SS, hold 7.668 ps at FF, cell
area 15,302 um²). The release runs compared each configuration's figures
with those rows (``record``: 26 of 26 items passed in each).

``make signoff`` took 2 h 19 min in all: synthesis to the block's GDS 7.5
minutes, the block's record run 57 minutes, its own scripts and the ECO
stage to GDS 5 minutes together, the ECO's record run 68 minutes (beside
release-1) and the ECO's own scripts 2 minutes. release-1 took 58 minutes
(9.2 GB at most) and release-2 66 minutes (12.6 GB), beside the hand-off
views and, for its last 30 minutes, a clean-clone trial of the CI script on
commit 2cd20d2.

Own scripts
-----------

Each passed in the ``make signoff`` log of the clone:

================================= ========================================= =========================================
Script                            Block                                     ECO
================================= ========================================= =========================================
Floorplan check                   pass; 73.3 % routed, listed miss up to 74 pass; 74.2 % routed, listed miss up to 75
SLVT share, synthesized           17.8 % (limit 35 %)                       21.2 %
SLVT share, placed or final       15.2 % placed                             19.7 % final
Final slack check (flow timing)   setup +14.5 ps, hold +11.1 ps             setup +1.7 ps, hold +8.8 ps
Clock skew, port offset at SS     13.8 ps (limit 42.6)                      13.9 ps
Abstract check                    L outline and notch, 290 pin shapes       the same
Scan chain walk and shift         32 chains, 114 to 501 flops               32 chains, 114 to 562 flops
Four-state reset simulation       pass                                      pass
Equivalence, two steps            -                                         both EQUIVALENT
================================= ========================================= =========================================

The ECO's clock-skew report shows core_clk arrivals up to 325.9 ps at SS
(block: 248.4 ps). The latest sinks are the 32 parity counter flops behind
the four new clock gates and their buffers; the port registers are not
among them, and sign-off's clock and hold checks passed.

Sign-off figures
----------------

====================================== ===================== =====================
Figure                                 signoff-7 (block)     signoff-8 (ECO)
====================================== ===================== =====================
Setup, func, SS                        +21.2 ps              +15.0 ps
Hold, func, FF                         +11.7 ps              +7.7 ps
Hold, shift, SS                        +27.3 ps              +28.4 ps
Clock-pin slew at TT (limit 60)        44.2 ps               54.0 ps
Port-register skew, core_clk at SS     11.8 ps               12.2 ps
IR drop, VSS                           1.86 % (13.0 mV)      1.86 % (13.0 mV)
Power, workload at TT                  139.7 mW              139.9 mW
Routing and DRC deck                   0 and 0               0 and 0
Nets traced, opens                     109,608, 0            111,422, 0
Cells (sign-off's count)               88,804                90,920
Registers proved equal to the RTL      15,637                15,698
Coverage, lines and branches           100 %, 100 %          100 %, 100 %
Mutants, all and control               29/30, 20/20          29/30, 20/20
Frozen: ports, pins, order, outline,   -                     0 changes each
placement
Goals: cells added, nets rerouted      -                     1,480 (at most 1,500),
                                                             3,833 (at most 4,000)
====================================== ===================== =====================

The surviving mutant is #18 at both levels, a flow-table macro enable stuck
at 1. Timing through the SRAMs rests on their typical-only views and is an
estimate.

Hand-off check
--------------

``make handoff handoff-check`` took 1 min 39 s and passed for both folders.
Worst slack with the hand-off netlist, SPEF and SDC (the flow's extraction):

===== ====== ===== ========== ==========
Mode  Corner Check Block      ECO
===== ====== ===== ========== ==========
func  SS     setup 14.5 ps    1.7 ps
func  FF     hold  11.1 ps    8.8 ps
shift SS     hold  27.2 ps    28.3 ps
===== ====== ===== ========== ==========

Repeatability and the first attempt
-----------------------------------

A clean-clone trial of ``.ci/run`` on commit 360f7b8 (the same design
files) passed every target up to ``make handoff-check`` in 42 minutes and
failed there on the ECO's views: ``status_ready[1]`` read 1.6 ps apart at SS,
because the check took the reconvergence credit of the flow's worst port
path off that path's slack, while the worst path without credit starts at
another register. dfe5d05 times every port of the flow's constraints a
second time without credit; the trial's folder then passed ``make
handoff-check`` and ``make handoff-check-test``. A first release attempt on
360f7b8 had passed the block's record run (28 passed) and was stopped so
that the release would carry the mended check.

The final DEF, netlist and SPEF of both levels from the release clone are
equal byte for byte to those of the CI trial. The GDS files have the same
length and differ only in the date fields of their library and structure
headers.

Not run in this release
-----------------------

- ``make ci`` was not run in the release clone. A clean-clone trial of the
  CI script on commit 2cd20d2 (dfe5d05 and this release's sign-off record)
  passed in 2,949 s, with sign-off's lock check compared.
- The LEF abstract and timing models were not compared with flat timing of
  the block.
