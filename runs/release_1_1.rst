Release 1.1
===========

Release 1.1 is commit 4cb3c54 (the repository holds no tag for it). It is release 1.0's block
after the area recovery of the run record Area recovery, with the heap
parity ECO rebuilt on the recovered block. A clean clone of that commit
beside the project checkout (the build folder empty, the lock in reach) ran,
on one machine and at the flow's fixed thread counts:

1. ``make signoff``: the whole flow to GDS for the block, ``signoff run
   signoff/ecs.toml --record`` at ``-j 4`` and the block's own scripts, the
   hand-off views of both levels with the Liberty check, then the ECO stage
   on the block's routed database to GDS, ``signoff run
   signoff/ecs_eco.toml --record`` at ``-j 4`` and the ECO's own scripts
   (runs signoff-9 and signoff-10).
2. ``signoff run signoff/ecs.toml --release`` (run release-3), started once
   the block's record run had its verdict, beside the ECO's record run, and
   ``signoff run signoff/ecs_eco.toml --release`` (run release-4), started
   once the ECO's record run had its verdict.
3. ``make handoff-check`` after ``make signoff``, on the views that it made.

Beside it, a clean clone of the same commit ran the CI script with an empty
HOME (``.ci/run``, that is ``make ci``).

Verdicts
--------

.. code-block:: text

   signoff-9   SIGNOFF PASS ecs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-10  SIGNOFF PASS ecs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   release-3   SIGNOFF PASS ecs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release-4   SIGNOFF PASS ecs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

signoff-9's checks, with the seconds at which each ended (excerpt of the
``make signoff`` log):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 177 s
   PASS  lvs          7 of 7 items passed, 394 s
   PASS  slack        36 of 36 items passed, 1073 s
   PASS  bench        15 of 15 items passed, 1267 s
   PASS  clocks       16 of 16 items passed, 1939 s
   PASS  ir           2 of 2 items passed, 1953 s
   PASS  routing      6 of 6 items passed, 2186 s
   PASS  drc          3 of 3 items passed, 2794 s
   PASS  mutants      2 of 2 items passed, 2935 s
   PASS  goals        4 of 4 items passed, 0 s

and items of its report:

.. code-block:: text

   setup/func/SS pass 0.038635 ns (at least 0), u_pipe[0].u_pipeline.u_fheap.leaf_value[15]$_DFFE_PP_/QN to u_pipe[0].u_pipeline.u_fheap.u_level4.u_macro/wd_in[157]
   hold/func/SS pass 0.024781 ns (at least 0), u_pipe[1].u_pipeline.u_fheap.g_flag.l1_flag_taken$_DFF_P_/QN to u_pipe[1].u_pipeline.u_fheap.node2_resident[10]$_DFFE_PP_/SI
   slew/func/TT pass 41.947 ps (at most 60), u_pipe[1].u_pipeline.u_fheap.level3_word[58]$_DFFE_PP_/CLK; 0 of 15677 pins over
   drop/VSS 1.8641 % (at most 2), 13 mV at u_pipe[0].u_pipeline.u_eheap.g_level3[0].u_sram.u_macro (38.572, 55.2)
   all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)

and of signoff-10's:

.. code-block:: text

   frozen placement pass 0 changes
   goals cells_added pass 1397 (at most 1500)
   goals nets_rerouted pass 3722 (at most 4000)

Both record runs wrote ``runs/signoff.csv`` in the clone, and that file is
committed as the clone wrote it. The release runs compared each
configuration's figures with those rows (``record``: 26 of 26 items passed
in each). release-3 took about 70 minutes beside the ECO's record run, and
release-4 about 57 minutes.

``make signoff`` took 2 h 0 min and ended with exit status 0: synthesis to
the block's GDS about 5 minutes, the block's record run 49 minutes, its own
scripts, the hand-off views and the ECO stage to GDS 4 minutes together, the
ECO's record run 59 minutes (beside release-3) and the ECO's own scripts and
two-step equivalence 3 minutes. Its largest process took 11.0 GB. The CI
trial passed in 44 min 21 s (exit 0), its lock check included.

Own scripts
-----------

Each passed in the ``make signoff`` log of the clone:

================================= ========================================= =========================================
Script                            Block                                     ECO
================================= ========================================= =========================================
Floorplan check                   pass; 70.0 % routed, listed miss up to 71 pass; 70.9 % routed, listed miss up to 72
SLVT share, synthesized           11.1 % (limit 35 %)                       17.6 %
SLVT share, placed or final       17.1 % placed                             20.0 % final
Final slack check (flow timing)   setup +30.9 ps, hold +12.6 ps             setup +10.6 ps, hold +12.6 ps
Clock skew, port offset at SS     10.5 ps (limit 42.6)                      10.7 ps
Abstract check                    L outline and notch, 290 pin shapes       the same
Scan chain walk and shift         32 chains, 114 to 502 flops               32 chains, 114 to 563 flops
Four-state reset simulation       pass                                      pass
Liberty check, both corners       pass, 151 paths each                      pass, 151 paths each
Equivalence, two steps            -                                         both EQUIVALENT
================================= ========================================= =========================================

``make handoff-check`` passed on both folders (hand-off SDC against the
flow's own SDC, port by port). The placed slack check, which CI runs, read
-7.1 ps against the 43 ps that placement may leave.

Sign-off figures
----------------

====================================== ===================== =====================
Figure                                 signoff-9 (block)     signoff-10 (ECO)
====================================== ===================== =====================
Setup, func, SS                        +38.6 ps (+21.2)      +22.6 ps (+15.0)
Hold, func, FF                         +12.0 ps (+11.7)      +12.0 ps (+7.7)
Hold, shift, FF                        +12.0 ps (+11.7)      +12.0 ps (+7.7)
Hold, shift, SS                        +24.8 ps (+27.3)      +24.9 ps (+28.4)
Clock-pin slew at TT (limit 60)        41.9 ps (44.2)        41.9 ps (54.0)
Port-register skew, worst mode         11.2 ps (15.1)        11.6 ps (15.1)
IR drop, VSS                           1.86 % (13.0 mV)      1.86 % (13.0 mV)
Power, workload at TT                  139.6 mW (139.7)      139.7 mW (139.9)
Routing and DRC deck                   0 and 0               0 and 0
Nets traced, opens                     99,871, 0             101,622, 0
Cells, synthesized and routed          81,681 and 96,948     86,517 and 98,345
Routed cell area                       14,425 um² (15,112)   14,611 um² (15,302)
Registers proved equal to the RTL      15,677                15,738
Coverage, lines and branches           100 %, 100 %          100 %, 100 %
Mutants, all and control               29/30, 20/20          29/30, 20/20
Frozen: ports, pins, order, outline,   -                     0 changes each
placement
Goals: cells added, nets rerouted      -                     1,397 (at most 1,500),
                                                             3,722 (at most 4,000)
====================================== ===================== =====================

Release 1.0's figures (signoff-7 and signoff-8) are in brackets where they
moved. The surviving mutant is #18 on both levels, as in release 1.0. Timing
through the SRAMs rests on their typical-only views and is an estimate.

Margins against release 1.0
---------------------------

Setup at SS and hold at FF rose on both levels, in both modes. Shift hold at
SS fell from 27.3 to 24.8 ps on the block and from 28.4 to 24.9 ps on the
ECO. Its worst path is now the same as func hold's at SS, from
``l1_flag_taken`` of pipeline 1's F heap to the SI pin of a level-2 node
copy (block), a shift path between two flops that the reordered chains join. Hold is
repaired to the same margins as before, and the reordered chains took 1,168
fewer hold buffers (run record Area recovery), so shift paths at SS keep
less excess over those margins. FF is the binding corner, and there shift
hold rose from 11.7 to 12.0 ps on the block and from 7.7 to 12.0 ps on the
ECO.

Not run
-------

- ``make handoff`` for the typical corner: no typical view or SDC is
  written.
- The unit benches in ``tests/unit``, which neither CI nor sign-off runs;
  they fail as at release 1.0 (README, Open items).
