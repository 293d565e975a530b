Parking and ranks
=================

The design review's open cases S3 and S5 were fixed in the RTL after the
block had signed off in signoff-5. This record gives the cause, the fix, the
bench figures before and after, and the layout runs on the new RTL
(synthesis-5, backend-9 and backend-10).

Cause
-----

S3. A flow turned off right after its credit leaves a stale entry in E at a
start tag above V. Such entries left E only once V had reached their tag,
one per slot, so a run of them ahead of an active flow held that flow back
and made V jump onto their tags one at a time. The review run's short flows
case (500 flows turned off after one credit each, a slow flow behind them)
lost 250 strobes that way.

S5. Flows that become eligible at one start tag moved from E to F in flow
order, so when 500 slow and 500 fast flows met at one tag, the slow ones
reached F first and took 250 credits that exact WF2Q+ gives to the fast
ones.

Fix
---

Both fixes were written into the specification and the reference model
first and worked through by hand in a review of their own (design review,
rows S3, S5 and S6 to S14), which found five faults in the first version of
the rules. Three were fixed in the rules (the displaced profile read of S6,
the late admission into E of S8, the park window closed on the new V of
S10), one was answered by a stated departure (the forced close of S9), and
one stays a departure (S14, transfer lag between start tags that differ by
a little).

- A stale root of E leaves E in the slot in which it is the root. At or
  below V it is discarded. Above V its flow is parked: its start tag is
  written into its flow-table record at the edge that ends the slot, and a
  later turn-on brings it back with start tag max(T, V), into E when T is
  still above V (specification, rules E1, P1 to P3 and Status path).
- Keys carry the 4-bit rank of their profile's increment, and E orders
  equal start tags by rank before flow, so the flow with the smaller finish
  tag moves to F first (Terms, F2, E2).

==================================== ============ ===============
Figure (bench, seed 1)               signoff-5    This revision
==================================== ============ ===============
short_flows_empty_strobes            250          0
equal_start_deviation_credits        250          0
deep_stale_run_empty_strobes         2            2
stale_run_empty_strobes              0            0
eligible_pair_deviation_credits      1            1
credit_interval_cycles               4.000        4.000
status_interval_cycles               4.000        4.000
wf2q_deviation_credits               475          296
wf2q_deviation_share                 -            0.0247
backlogged_empty_strobes, review     -            4
backlogged_empty_strobes, workload   -            4
credit_latency_cycles                5            5
==================================== ============ ===============

All eleven bench runs compare the block with the model credit for credit and
pass (Verilator, this revision). Two of the review run's four backlogged
empty strobes are the deep stale run, a stated departure. The workload's
measured phases keep a credit interval of 4.000 over 3,000 strobes, where a
single lost strobe would show as 4.001, so its four fall outside them.

Layout
------

The merged RTL first went to GDS as trial-1, with every level-3 rank in
flops: 101,160 placed cells, placed setup slack -45.1 ps, and after the
clock tree, repair and routing +35.6 ps of setup and +10.5 ps of hold at FF
with no router fault, but 15,781 um2 of routed cells (76.5% of the area
left). Moving three of the four level-3 ranks of each word into the spare
bits 137:126 of the level-3 word, and taking the leaf ranks from the held
level-4 word, removed 880 flops (373327c).

================================ ============= =============== ==============
Figure                           synthesis-4   trial-1         backend-10
================================ ============= =============== ==============
Synthesized cells                74,763        91,808          89,468
Registers                        13,899        16,517          15,637
Standard-cell area, synthesis    10,762 um2    12,978 um2      12,574 um2
Placed setup slack               +8.4 ps       -45.1 ps        -167.2 ps
Routed cells                     89,065        110,346         106,674
Routed cell area                 13,029 um2    15,781 um2      15,112 um2
Routed utilization (check)       63.2%         76.5%           73.3%
Setup, SS, router                +23.7 ps      +35.6 ps        +14.5 ps
Hold, FF, router                 +11.7 ps      +10.5 ps        +11.1 ps
================================ ============= =============== ==============

The first column is the signed-off layout (synthesis-4, placement-9,
backend-8). In backend-9 the router stopped with 46 faults round the notch's
inner corner, all within 3 um of (161.8, 89.9):

.. code-block:: text

   [WARNING DRT-9910] 46 violations are left after 8 rounds; this call does not close the route.
   violation type: Corner Spacing  bbox = (161.8320, 89.9870) - (161.8560, 89.9890) on Layer M5

Two soft placement blockages of 8 um beside the corner keep global
placement's cells out of it, and a second detailed-route call follows when
faults remain. Backend-10 routed with none, and the second call was not
needed.

Placement's worst path in placement-10 runs from the level-2 node's order
bits of F through the lookup of the active bits of the entries that can
rise into level 1 (a 1,024-to-1 select) to ``level1_flag`` (-167.2 ps).
The clock-tree stage's repair brings the design to +1.1 ps, and routing to
+14.5 ps. The placement figure is listed in ``signoff/pending``
(``place_setup_slack``), since the placed slack check reads it.

The routed utilization misses its 63% target at the frozen outline, and
the floorplan check lists that miss up to 74% (physical plan, Open items).

Sign-off
--------

signoff-6 is ``make signoff`` in a clean clone of 13ece1c beside the project
checkout, so the lock check ran (it was not applicable in signoff-5). The
flow rebuilt the layout of backend-10 exactly (the same final summary), and
the run ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1066 s
   PASS  drc          3 of 3 items passed, 3006 s
   PASS  mutants      2 of 2 items passed, 3285 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS ecs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own script of the target passed: the floorplan check (with the listed
utilization miss, 73.3%), the SLVT share (17.8% synthesized, 15.2% placed),
the final slack check, the clock skew (port offset 13.8 ps at SS against
42.6 ps), the abstract, the scan chain walk and shift, and the four-state
reset run.

================================== ============ ============
Figure (sign-off)                  signoff-5    signoff-6
================================== ============ ============
Setup, func, SS                    +33.3 ps     +21.2 ps
Hold, func, FF                     +10.9 ps     +11.7 ps
Hold, shift, SS                    +22.4 ps     +27.3 ps
Clock-pin slew                     40.4 ps      44.2 ps
Port-register skew                 11.5 ps      15.1 ps
Static IR drop                     1.85%        1.86%
Power at the workload              135.9 mW     139.7 mW
Synthesized cells                  74,739       89,444
Routed cell area                   13,029 um2   15,112 um2
Mutants (all, control)             28/30, 20/20 29/30, 19/20
Coverage (lines, branches)         100%, 100%   100%, 100%
DRC, LVS                           0, pass      0, pass
================================== ============ ============

Setup at SS has 12.1 ps less margin than signoff-5. The worst path now runs
from F's level-4 macro (a typical-only view, so an estimate) through the
level-4 compare to ``op4_sift`` in pipeline 0, a path that gained the
carried ranks and the leaf ranks of the level-4 word, on a layout whose
cells grew by 16% in the same outline. Hold kept its margin.

The control mutant #106 (the close of the park window fails to idle flow 267
of pipeline 0) survived. A review case added after signoff-6 parks every flow
but the driver in both pipelines and requires one forced close to idle them
all; sign-off's mutants check on that bench (``--only mutants``, not a full
run) then caught #106 and gave 29/30 and 20/20. That case raises the review
run's ``backlogged_empty_strobes`` from 4 to 8 (not traced).
