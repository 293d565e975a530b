Second full sign-off
====================

signoff-2 is the full ``signoff run signoff/ecs.toml --record`` on backend-4:
the frozen outline (269.73 x 179.82 um), commit 513e148, with the clock-tree
changes of bd33e43 and the grid and notch changes of 513e148. It took 45
minutes at ``-j 4`` and wrote runs/signoff.csv.

.. code-block:: text

   SIGNOFF OPEN ecs (not signed off): 27 passed; open: goals; not applicable:
   frozen, antenna, rebuilt, levels, faults, record
   OPEN  goals  fail bench_credit_interval_cycles: 4.008 (at most 4)

Every miss of signoff-1 is gone:

============ ================================ ================================
Check        signoff-1                        signoff-2
============ ================================ ================================
structure    20 unread inputs                 pass (listed with reasons)
crossings    configuration error              pass (4 of 4)
slack        shift hold -47.8 ps              pass (36 of 36), shift hold
                                              +19.2 ps at SS
clocks       slew 111.8 ps at TT              pass, 55.4 ps
routing      58 markers at the notch          pass, 0
ir           2.33 % (whole M7 straps fed)     pass, 1.85 % (12.97 mV), fed at
                                              185 M8 crossings a net
record       no row                           written
============ ================================ ================================

The one open item is the credit-interval goal of the bench (4.008 against
4.0), listed in signoff/pending.

=============================== ==================
Figure                          signoff-2
=============================== ==================
Setup slack, func, SS           +34.0 ps
Hold slack, func, FF            +11.5 ps
Worst hold slack, any mode      +3.3 ps
Port-register skew              28.9 ps (limit 42.6)
Clock-pin slew at TT            55.4 ps (limit 60)
Clock latency                   217 ps
IR drop                         1.85 % (12.97 mV)
DRC and router violations       0 and 0
Synthesized cells               74,622
Placed and routed cells         87,652
Cell area                       12,898 um²
Die                             269.73 x 179.82 um (48,503 um²)
Power, workload                 135.2 mW (macros 104.2)
Coverage, lines and branches    100 %, 100 %
Mutants                         28 of 30, 20 of 20
=============================== ==================

Timing through the SRAMs rests on their typical-only views and is an
estimate, with the 10% derate that the constraints apply to them. The
own scripts (floorplan check 62.6% routed, SLVT share, clock skew, abstract,
scan shift and four-state reset) ran on the same layout in backend-4 and
its make targets.
