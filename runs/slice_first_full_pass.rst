Slice first full pass
=====================

slice-be-1 and slice-be-2 took the slice from its synthesized
netlist to GDS and hand-off views with the released block's flow: scan swap
and stitching, placement, clock tree with the SRAM clock pins hung on
register leaves, hold repair at FF, global and detailed routing with repair
on the global routes, fill, extraction, GDS merge and the abstract and
timing views one corner a session. slice-be-2 differs only in the
repair setting of the tools' own hook (tools README, Repair of the slice),
which its placement slice-pl-3 already used.

Cause and fix
-------------

In slice-be-1 the port paths of the trial placement (run record Slice
trial placement) set the worst slack at every stage, and the setup repair
stopped at them. It left 204 register-to-register ends negative at the
final stage, down to -50.6 ps (``u_tag.vtime[0]`` to
``u_slot.max_near``, and the leaf stages' ``leaf_entries`` to
``level4_word_count``). In slice-be-2 the repair goes on with the ends
within reach once the worst ends cannot be closed:

.. code-block:: text

   [INFO RSZ-9943] Work on ends within reach took +2.28 % of area: 196 endpoints miss (415 before).

=================================== ================ ================
Figure (SS setup, FF hold)          slice-be-1       slice-be-2
=================================== ================ ================
Placed worst setup (ps)             -46.9            -43.0
Placed total negative setup (ps)    -5,138           -2,854
Clock tree: worst setup (ps)        -77.2            -75.0
Clock tree: total negative (ps)     -16,075          -7,551
Clock tree: worst hold, FF (ps)     +8.4             +10.0
Global route, before repair (ps)    -81.1            -66.2
Global route overflow               0                0
Router violations, unrouted nets    0, 0             0, 0
Final worst setup (ps)              -66.6            -52.4
Final total negative setup (ps)     -10,897          -3,395
Final worst hold, FF (ps)           +9.6             +13.5
Worst register to register (ps)     -50.6            +3.6
Standard cells after routing        49,054           51,745
Routed cell area, share of 12,683   7,188 um², 56.7% 7,490 um², 59.1%
SLVT share after routing            -                31.4%
=================================== ================ ================

The slack figures in this table are the flow's own, from the stage reports (both corners
in one session, the final stage with the extracted SPEF). The register to
register figure comes from a separate session at SS alone on the final
database and SPEF, with paths grouped by start and end. The router's final
check found no marker and the electrical report is empty in both runs.

What misses in slice-be-2 is port paths alone, on 175 ends:

- ``sweep`` to ``status_ready``, -52.4 ps. Its 126 ps of budget lose about
  30 ps more to the 5% derate on the clock's latency at both ends, which
  gets no reconvergence credit between an input and an output.
- ``sweep`` and ``enable`` to the flow-table bank ports and the heaps'
  ``op3_sift`` and ``op4_sift``, down to -52.0 ps.
- ``reg_addr[4]`` to ``u_tag.old_below``, down to -44.7 ps, and
  ``delta_v`` to the virtual time.

The clock tree's port-register step moved the clock buffers of both banks,
the F leaf and two level-3 macros to earlier taps (for example bank 0 from
191.2 to 145.5 ps against a mean of 162.3 ps), since they are port
registers more than 15 ps late. That costs the bank paths above about
45 ps of setup.

Views and run times
-------------------

The views are ``build/slice/views/ecs_slice.lef`` (the outline's rectangle,
162 x 135 um, 129 M5 pins on the top edge, 31 M4 pins on the right edge, 15
VDD and 15 VSS M7 straps as supply pins, M1 to M7 blocked over the outline),
``ecs_slice_slow.lib`` and ``ecs_slice_fast.lib``, and the layout
``build/slice/final/ecs_slice_final.gds``. Read back, every M4 pin lies on
the top's M4 tracks for a copy at any y offset on the 0.048 um grid, in R0
and in MX. Wall times on 8 threads of ``make LEVEL=ecs_slice`` with each
target, peak memory 1.8 GB:

======================== =========================== ==========
Stage                    Make target                 Wall time
======================== =========================== ==========
Synthesis                ``synth``                   1 min 7 s
Floorplan                ``floorplan``               1 s
Floorplan abstract       ``floorplan-abstract``      2 s
Placement                ``place``                   33 s
Clock tree               ``cts``                     1 min 11 s
Routing                  ``route``                   40 s
Fill, netlist, SPEF      ``final``                   5 s
GDS                      ``gds``                     48 s
Abstract and Liberty     ``abstract``                21 s
======================== =========================== ==========

Sign-off
--------

Sign-off read slice-be-2's layout twice: the subset ``--only
slack,electrical`` (slice-so-1, 5 min) and then the whole run (slice-so-2,
39 min, 7.1 GB at ``-j 4``). Both give the same slack:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
           fail setup/func/SS: -0.053538 ns (at least 0), sweep to u_pipeline.u_eheap.op4_sift$_SDFF_PP0_/D; 166 of 17281 endpoints miss, by 3.681 ns in all
           fail output_setup/func/SS: -0.023078 ns (at least 0), sweep to status_ready; 1 of 52 endpoints miss, by 0.02308 ns in all
   FAIL  structure    5 of 6 items passed
           fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1], reg_wdata[20], reg_wdata[21], reg_wdata[22] and 9 more
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for ecs_slice: run once with --record, and commit it
   SIGNOFF FAIL ecs_slice (not signed off): 25 passed; failed: structure, slack, record

Every other check passed, among them equivalence, LVS, DRC, routing, grid,
placement, macros, clocks, the bench, coverage, mutants and gate-level
simulation.

============================== =============================================
Figure                         slice-so-2
============================== =============================================
Worst setup, func SS           -53.5 ps (166 ends, -3.68 ns in all)
Worst output setup, func SS    -23.1 ps (``sweep`` to ``status_ready``)
Worst hold, FF                 +13.6 ps
Port-register skew, SS         12.7 ps (at most 42.6)
Clock latency, skew, slew      159 ps, 24.8 ps, 39.0 ps at TT (at most 60)
Static IR drop                 1.32% VDD, 1.25% VSS, at the E level-3 stack
Power                          68.7 mW
Cell area                      7,490 um²
============================== =============================================

- The setup misses are the port paths that the flow reports, with the same
  worst end. Sign-off's output miss is 29 ps smaller than the flow's.
- The unread inputs are the two low register address bits and the top
  twelve write-data bits, which the block's configuration lists with their
  reason and the slice's does not yet.
- The IR check fed each rail over its 15 M7 pin shapes, since the slice's
  configuration names no feed points. It is not the analysis at the chip's
  M8 crossings for each copy, so the 1.9% share is not yet shown.

Port-register tolerance trial
-----------------------------

The clock tree's step moves a port register's clock to an earlier tap when
it arrives more than 15 ps after the mean, which moved the banks' clocks
about 45 ps earlier. A trial with 30 ps (sign-off allows 42.6 ps) left every
macro on its own leaf and gave a final -49.2 ps and -2.69 ns, against -52.4
ps and -3.39 ns, with hold +11.7 ps at FF. The port paths still miss, so the
flow keeps the block's 15 ps.

Not run
-------

- IR drop at the M8 feed points of each copy.
- The scan shift simulation through the eight chains, the floorplan check
  (written for the block's L) and the hand-off SDC and Liberty checks.
- A recorded sign-off (``--record``), since the run fails.
