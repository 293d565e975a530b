Hold register
=============

Backend-5 to backend-8 take the RTL with the hold register H (3ca8f53) from
synthesis to GDS, and signoff-3 and signoff-4 sign it off.

Cause
-----

The workload's credit interval was 4.008 cycles against the goal of 4.0.
Pipeline 0 lost 6 of 3,000 strobes in the phase with all flows, each because
F's two smallest keys were stale when the strobe's slot came. F removes one
entry a slot, and a strobe slot removes the granted key, so only the slot
between two strobes could discard a stale key, and only one at the top of F.
Three stale keys in a row at the top cost a strobe.

A trial of the reference model with discards from deeper in F (the first
stale key among the 3 or 4 smallest) lost 3 and then 0 strobes, but a heap
can only reach its two smallest keys in one slot without a pop below level
1. A hold register served the same end with no change to the heaps.

Fix
---

A slot that frees H moves F's smallest active key into it, and a strobe
takes the smaller active key of ``h`` and F's root, else ``h``, else F's
second smallest key (specification, Slot rules). H acts as a credit held in
reserve while stale keys leave the top of F. The order of ``h`` and ``r`` is
compared in the odd cycle before the slot, so the slot path gains only a
select. The reference model and the review run gained the rules and
hand-worked cases of H (test plan, Hold register cases).

================================== ============ ===============
Figure (bench)                     Before       With H
================================== ============ ===============
credit_interval_cycles             4.008        4.000
status_interval_cycles             4.000        4.000
wf2q_deviation_credits             495          475
stale_run_empty_strobes            3            0
credit_latency_cycles              5            5
================================== ============ ===============

Placement gave +8.4 ps of setup slack (+8.9 ps before) with 83,164 cells.
The first routed layout (backend-5) had +30.8 ps of setup and +11.6 ps of
hold at FF.

Layout misses
-------------

signoff-3 ran the logic, layout, decks and timing groups on backend-5. Two
checks failed:

.. code-block:: text

   FAIL  slack   fail hold/shift/FF: -0.00126 ns (at least 0), scan_in[18] to
                 u_pipe[1].u_pipeline.u_eheap.level2_key[8]$_DFFE_PP_/SI
   FAIL  clocks  fail slew/func/TT: 75.273 ps (at most 60),
                 u_pipe[0].u_pipeline.u_table.store_low[14]$_DFFE_PP_/CLK;
                 138 of 13899 pins over

- The clock-tree stage hung each SRAM's clock pin on the nearest register
  leaf net. P0's flow-table bank 0 sat 27 um from its leaf buffer, and the
  wire and the SRAM's pin slowed the edge at the leaf's 21 registers. signoff-2
  had passed at 55.4 ps with the same rule, which therefore left no margin. Each SRAM
  now takes a buffer of the leaf buffer's size beside its clock pin, driven
  from the leaf buffer's input net, so it keeps the leaf's depth and the
  leaf keeps its load.
- Shift hold at the scan inputs was repaired only in the clock-tree stage,
  on placement estimates, to 10 ps. The routed wire of scan_in[18] took
  11 ps. The route stage now repairs shift hold on global routes as well,
  with ROUTE_SHIFT_HOLD_MARGIN of 10 ps.

A first trial (backend-6) raised the clock-tree stage's shift hold margin
to 25 ps instead. That margin applies to every scan hop of a chain, and the
repair inserted 6,866 hold buffers (246 at 10 ps), so it was dropped.
Backend-7 named each SRAM clock buffer like the net it drives, which the
written netlist cannot hold, and sign-off's netlist reader stopped. The
buffer takes the suffix ``_buffer`` from backend-8 on.

=============================== ============= ============= =============
Figure                          backend-5     backend-6     backend-8
=============================== ============= ============= =============
Setup slack, router's timing    +30.8 ps      +24.1 ps      +23.7 ps
Hold slack at FF                +11.6 ps      +16.4 ps      +11.7 ps
Standard cells after routing    90,660        94,997        89,065
=============================== ============= ============= =============

Sign-off
--------

signoff-4 is the full ``signoff run signoff/ecs.toml --record`` on
backend-8 (commit 12f9559), 44 minutes at ``-j 4``. Every check passed but
one item of goals:

.. code-block:: text

   FAIL  goals  fail pending/bench_credit_interval_cycles: nothing fails under
                the pending row ecs:goals:bench_credit_interval_cycles: remove the row
   SIGNOFF FAIL ecs (not signed off): 27 passed; failed: goals

The credit-interval goal was met (4.000), and the pending row that had
listed its miss was then removed (20cef16).

=============================== ============= =============
Figure                          signoff-2     signoff-4
=============================== ============= =============
Setup slack, func, SS           +34.0 ps      +33.3 ps
Hold slack, func, FF            +11.5 ps      +10.9 ps
Hold slack, shift, SS           +19.2 ps      +22.4 ps
Worst hold slack, any mode      +3.3 ps       +10.9 ps
Clock-pin slew at TT            55.4 ps       40.4 ps
Port-register skew              28.9 ps       11.5 ps
Static IR drop                  1.85 %        1.85 %
Power                           135.2 mW      135.9 mW
Placed cells                    87,652        89,065
Cell area                       12,898 um²    13,029 um²
Mutants                         28/30, 20/20  28/30, 20/20
bench_credit_interval_cycles    4.008         4.000
=============================== ============= =============

signoff-5 is ``make signoff`` in a fresh clone of commit 20cef16 with an
empty build folder. It rebuilt the design from synthesis to GDS (the final
summary equal to backend-8's: +23.7 ps setup, +11.7 ps hold, 89,065 cells),
ran ``signoff run signoff/ecs.toml --record`` at ``-j 4`` in 47 minutes, and
then the own scripts:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS ecs: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record
   floorplan check: PASS, 0 misses
   PASS scan chain walk
   PASS scan_shift_tb
   PASS four_state_tb

Its figures equal signoff-4's, and the record it wrote matched the committed
runs/signoff.csv. The lock is not applicable in a clone outside the project
folder, where the locked files cannot be found; ``signoff lock`` in the
project passed on the same commit, as did signoff-4's lock check.
