Release 1.2
===========

Release 1.2 is a functional release on release 1.1's outline, pins and
macro placement. It states one outcome for every transfer that meets a
reset and changes the AXI slave where it answered otherwise (run record
Responses at a core reset), makes the bench fail by its exit status and
pass in the four-state simulator, brings the unit benches up to the
specification and into CI, adds the access-frame check of the macros, which
catches mutant 18, and frees only the wired nets that the ECO's new pins
need (run record ECO rerouted nets). Both levels were rebuilt from the new
RTL and signed off again.

Block rebuilt
-------------

The only RTL change is in the AXI slave (``core_kept``). The block built from
it in the project folder (backend-11, commit 701f96f, the flow unchanged)
came out as follows, against release 1.1's signoff-9 and its own rebuild
recovery-5. Sign-off figures are from a subset run (``--only
slack,clocks,electrical,parasitics,corners``) on backend-11's layout.

================================ ================== ==================
Figure                           Release 1.1        backend-11
================================ ================== ==================
Flow's setup at SS               +30.9 ps           +27.1 ps
Flow's hold at FF                +12.6 ps           +11.7 ps
Standard cells, routed           96,948             95,735
Sign-off setup, func, SS         +38.6 ps           +38.0 ps
Sign-off hold, func and shift FF +12.0 ps           +12.8 ps
Sign-off hold, shift, SS         +24.8 ps           +28.3 ps
Clock-pin slew at TT             41.9 ps            43.7 ps
Port-register skew               11.2 ps            11.2 ps
================================ ================== ==================

Setup at SS is 0.6 ps below release 1.1's. The slave's change is a few
gates, but synthesis and placement start from a different netlist, and the
flow's worst path now runs from F's ``op4_position[0]`` in pipeline 0 to the
write data of a level-3 macro (``wd_in[33]``), through four hold buffers
that the macro's late clock asks for at FF. No constraint or margin was
changed to win the 0.6 ps back, and the block keeps 38 ps at SS.

ECO rebuilt
-----------

The ECO was rebuilt on backend-11's routed database. Four causes were found
and mended in turn, each at the ECO stage.

- eco-27 (commit cac61ee): with the new route stage, one router fault was
  left after the third call, an M4 minimum-area fault on net ``_017636_``
  boxed in by held wires. The stage now frees the held nets whose guides pass
  within 1 um of a fault left by the third call, for up to two more calls
  (b4bdab1). On eco-28 the fourth call freed 51 nets and routed clean.
- eco-28: the patch copied 1,292 cells, 118 more than on release 1.1,
  although the same 33 registers, 61 new registers and 16 macro pins
  changed. Synthesis of the patched RTL at the default effort gave larger
  cones on the new netlist. Low effort copied 1,174 (high 1,361, the
  highest 1,356), so the ECO's synthesis moved to low effort (ecd9de7).
  eco-29: 1,412 cells added by sign-off's count.
- eco-29: sign-off's setup at SS was +16.1 ps, on a start path from F's
  ``leaf_entries[6]`` in pipeline 1 to ``level4_word_count[8]``. The ECO's
  hold repair had put a buffer on that flop's output net, which also feeds a
  new parity tree, and took 33 ps from the path (37.6 ps on the block,
  4.1 ps in the ECO, by the stage's own timing). Hold repair now keeps the
  stage's setup margin (367b5b7). eco-30: +17.2 ps at sign-off.
- eco-30: the worst path was new, from a leaf macro's read data through the
  parity tree to ``parity_error``, repaired only to the routed margin of
  10 ps (+10.1 ps in the stage). The routed margin of the new cells rose to
  25 ps (e8fd401). eco-31: +26.1 ps at sign-off.

================================ ============ ======= ======= ======= =======
Figure (sign-off subsets)        signoff-10   eco-29  eco-30  eco-31  bound
================================ ============ ======= ======= ======= =======
Cells added                      1,397        1,414   1,412   1,412   1,500
Nets rerouted                    3,722        3,219   3,203   3,203   4,000
Setup, func, SS                  +22.6 ps     +16.1   +17.2   +26.1   0
Hold, func and shift, FF         +12.0 ps     +12.8   +12.8   +12.8   0
Hold, shift, SS                  +24.9 ps     +28.4   +28.4   +28.4   0
================================ ============ ======= ======= ======= =======

The subsets were ``--only slack,electrical,frozen,goals``. Frozen,
electrical and slack passed on each; goals failed only on the four figures
that the subset does not make (the bench figures and the die area).

Release runs
------------

A clean clone of commit e8fd401 beside the project checkout (the build
folder empty, the lock in reach) ran, on one machine and at the flow's fixed
thread counts:

1. ``make signoff``: the whole flow to GDS for the block, ``signoff run
   signoff/ecs.toml --record`` at ``-j 4`` and the block's own scripts, the
   hand-off views of both levels with the Liberty check, then the ECO stage
   on the block's routed database to GDS, ``signoff run
   signoff/ecs_eco.toml --record`` at ``-j 4``, the rerouted-net count and
   the ECO's own scripts (runs signoff-11 and signoff-12).
2. ``signoff run signoff/ecs.toml --release`` (release-5), started once the
   block's record run had its verdict, beside the ECO's record run, and
   ``signoff run signoff/ecs_eco.toml --release`` at ``-j 8`` (release-6),
   started once ``make signoff`` had ended.
3. ``make handoff handoff-check`` beside release-6.

Beside them, a clean clone of the same commit ran the CI script with an
empty HOME (``.ci/run``, that is ``make ci``): exit status 0 in 39 min 36 s,
lock check included.

.. code-block:: text

   signoff-11  SIGNOFF PASS ecs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-12  SIGNOFF PASS ecs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   release-5   SIGNOFF PASS ecs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release-6   SIGNOFF PASS ecs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Items of the record runs' reports:

.. code-block:: text

   signoff-11 setup/func/SS 0.038002 ns (at least 0), u_pipe[1].u_pipeline.u_eheap.leaf_entries[7]$_SDFFE_PP0P_/QN to u_pipe[1].u_pipeline.u_eheap.level4_word_count[8]$_DFFE_PP_/D
   signoff-11 hold/func/FF 0.01276 ns (at least 0), u_pipe[1].u_pipeline.u_eheap.level2_key[17]$_DFFE_PP_/QN to u_pipe[1].u_pipeline.u_eheap.level2_key[153]$_DFFE_PP_/SI
   signoff-11 slew/func/TT 43.669 ps (at most 60), u_pipe[1].u_pipeline.u_fheap.op2_key[16]$_DFFE_PP_/CLK; 0 of 15677 pins over
   signoff-11 all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   signoff-11 control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   signoff-12 setup/func/SS 0.026112 ns (at least 0), u_pipe[1].u_pipeline.u_fheap.leaf_entries[41]$_SDFFE_PP0P_/QN to u_pipe[1].u_pipeline.u_fheap.u_level4.u_macro/wd_in[156]
   signoff-12 slew/func/TT 51.466 ps (at most 60), u_pipe[1].u_pipeline.u_eheap.parity_error[0]$_SDFF_PP0_/CLK; 0 of 15738 pins over
   signoff-12 placement 0 changes
   signoff-12 cells_added 1412 (at most 1500)
   signoff-12 nets_rerouted 3203 (at most 4000)

and of the own scripts in ``make signoff``:

.. code-block:: text

   utilization 69.8% routed (95735 cells, 14384 um2; taps and fill 6153 um2 more), target 63%
   build/place/ecs_placed.def: 90662 cells, LVT 19879, RVT 53121, SLVT 17662 (19.5 %, limit 35 %)
   slow   max: 151 port paths compared, model against flat from -3.933 ps (axi_wdata[18] setup) to +0.034 ps (axi_awaddr[6] setup), allowed -5.0 to +0.5 ps
   rerouted nets 3203
   untouched start nets rerouted 524
   sign-off nets_rerouted 3203
   utilization 70.7% routed (97147 cells, 14574 um2; taps and fill 5963 um2 more), target 63%
   build/eco/final/ecs_final.def: 97147 cells, LVT 20279, RVT 55949, SLVT 20919 (21.5 %, limit 35 %)

Every own script of both levels passed: floorplan, SLVT share, final slack,
clock skew, abstract, scan walk and shift, four-state reset, the Liberty
check and its bad-model test, the rerouted-net count and its bad-input test,
and the ECO's two-step equivalence. ``make signoff`` took 1 h 55 min and
ended with exit status 0; its largest process took 11.0 GB. release-5 took
about 61 minutes beside the ECO's record run. Both record runs wrote
``runs/signoff.csv`` in the clone, and that file is committed as the clone
wrote it; the release runs compared with it (record: 26 of 26 items passed
in each). release-6 took about 40 minutes at ``-j 8``. The clone's final DEF files of both levels equal those of
backend-11 and eco-31 byte for byte.

``make handoff-check`` passed on both views (worst func port path 46.1 ps
at SS and 16.2 ps at FF on the block, 46.2 and 16.3 ps on the ECO).

Against release 1.1, the ECO's untouched start nets rerouted fell from
1,138 to 524 and its rerouted nets from 3,722 to 3,203. Block setup at SS is
0.6 ps below release 1.1's (above); every other margin of the issue's list
is at or above release 1.1's.

After the release: CI and the corrected tool guidance
-----------------------------------------------------

The first submission of release 1.2 did not pass CI. CI runs on the
machine that the builds ran on, and the run record folders of this and
earlier releases had left 4.2 GB of free disk. After 2,378 s, in the ECO's
function sign-off (bench, mutants and coverage on the patched sources), the
compiler could not write its temporary files (``No space left on device``),
and the mutant bench read a truncated file. No check of the project had
failed. The old build folders were removed (88 GB free).

A clean-clone CI trial of 15c6b4c with an empty ``HOME`` (ci-5) then ended
with exit status 0 in 51 min 5 s. The disk in use rose by at most 7.0 GB
during the run (sampled every 20 s), and its largest process took 3.0 GB.
``.ci/run`` now prints the free space of the build's disk and of ``/tmp``
before the run and when it ends.

The sign-off command's trap list for the flows was corrected after its
version 1.2: a partition's timing views are to be written one corner a
session, since with several corners loaded the fast view gets the slow
delays. Read against release 1.2's hand-off (the clean clone's
``make handoff``):

- The flow already writes each model in a session with only its corner
  loaded, from the func constraints without ``set_driving_cell``. The
  block's ``irq`` clock-to-output (rise, smallest load) reads 196.2 ps in
  ``ecs_fast.lib`` and 340.1 ps in ``ecs_slow.lib``, so the fast model holds
  fast delays. The Liberty check compares both models with flat timing at
  their own corner and passed on both levels (above).
- The same list says that a final report which reads the SPEF once in a
  session with both corners left fast-corner hold off. In a router session
  on the block's final database with both corners loaded (spef-1), reading the SPEF
  once and reading it once for each corner (``read_spef -corner``) gave the
  same worst slacks: hold at FF +11.69 ps, setup at SS +27.11 ps, hold at SS
  +27.43 ps (sign-off: +12.8 and +38.0 ps). The flow's reports keep the
  single read.

The signed-off design, the lock and ``signoff/pending`` did not change;
``signoff/pending`` holds no row whose reason starts with ``tool:``.
