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
