Slice port budgets
==================

The slice's functional constraints now carry the port budgets that the
derivative's first flat timing measured (specification, Slice boundary):
200 ps for the control inputs, 250 ps for the register bus, 350 ps for the
strobe and 420 ps for the status inputs, against 300 ps for all control,
register and strobe inputs and 440 ps for the status inputs before. The
outputs keep 400 and 450 ps. Synthesis reads the SDC, so the slice was
rebuilt from synthesis (slice-synthesis-2, 41,481 cells and 7,714
registers, met by its own estimate with 2 ps to spare).

Cause and fix
-------------

slice-pl-4 and slice-be-3 took the new budgets through the flow without the
reachable-ends setting of slice-be-2, since no end was out of reach any
more. Every stage met its setup, but the placement's setup repair had taken
out the port buffers of ``delta_v[1]``, ``delta_v[2]`` and ``delta_v[4]``,
whose path to the virtual time was then the worst end, and hung their AO22,
OA22 and OA332 loads on the pins. Sign-off's subset on slice-be-3
(slice-so-3) failed on it:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 342 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: delta_v[1], delta_v[2], delta_v[4]
   PASS  slack        36 of 36 items passed, 342 s
   figures: period_ns=0.851 setup_slack_ns=0.001308 hold_slack_ns=0.013819

slice-pl-5 and slice-be-4 set the router to keep every port buffer from the
first placement step on (tools README, Repair of the slice). Every input
that the slice reads then drives one buffer alone in the final netlist, and
the 14 unread inputs drive nothing. The placement came out better with the
buffers kept, because repair no longer worked on the ``delta_v`` ends first.
The reachable-ends setting is gone, as no stage leaves an end that repair
cannot close.

================================= ============== ============== ==============
Figure (flow, SS setup, FF hold)  slice-be-2     slice-be-3     slice-be-4
================================= ============== ============== ==============
Placed worst setup (ps)           -43.0          -3.6           +14.0
Placed total negative setup (ps)  -2,854         -3.6           0
Clock tree: worst setup (ps)      -75.0          -0.9           +5.4
Clock tree: worst hold, FF (ps)   +10.0          +10.0          +10.1
Global route, before repair (ps)  -66.2          -23.9          -31.7
Global route overflow             0              0              0
Router violations, unrouted nets  0, 0           0, 0           0, 0
Final worst setup (ps)            -52.4          +0.4           +15.1
Final total negative setup (ps)   -3,395         0              0
Final worst hold, FF (ps)         +13.5          +13.9          +13.9
Standard cells after routing      51,745         48,732         48,582
Routed cell area, share of 12,683 7,490, 59.1%   7,267, 57.3%   7,261, 57.3%
SLVT share after routing          31.4%          -              24.8%
Port buffers lost                 0              3              0
================================= ============== ============== ==============

The outline stays 162 x 135 um, and ``make levels-utilization`` reads the
routed cells of slice-be-4 at 57.3% of the area left, against 63%.
``make levels-slvt`` reads 24.8% for the slice and 24.6% for four slices with
the top of x4-be-5. ``make levels-sources-check`` found the committed IR
feed points still those of the final layouts, since the grid and the top
did not move.

Typical view
------------

``make LEVEL=ecs_slice abstract`` now also writes
``build/slice/views/ecs_slice_typical.lib``, timed with the TT libraries at
25 °C in a session of its own, with the SRAM macros' one view. The
``status_ready`` rise delay from ``enable`` at the smallest slew and load
reads 315.5 ps in the slow view, 230.5 ps in the typical one and 182.9 ps in
the fast one. The top's configuration lists the typical view beside the
other two.

Sign-off
--------

Sign-off read slice-be-4's layout in the whole run (slice-so-4, 41 min at
``-j 4``). Every check passed but ``record``, since ``runs/signoff.csv`` had
no row for the slice yet:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 700 s
   PASS  slack        36 of 36 items passed, 701 s
   PASS  ir           2 of 2 items passed, 1830 s
   PASS  mutants      2 of 2 items passed, 2473 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ecs_slice: run once with --record, and commit it
   SIGNOFF FAIL ecs_slice (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The recorded run (slice-so-5, 41 min) read the same figures and ended:

.. code-block:: text

   SIGNOFF PASS ecs_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its row of ``runs/signoff.csv`` is committed with this record.

================================ ================= ================= =================
Figure (sign-off)                SS                TT                FF
================================ ================= ================= =================
Worst setup, func (ps)           +16.5             +103.5            +126.5
Worst hold, func and shift (ps)  +20.3             +18.2             +13.5
Worst setup, shift (ps)          +1,810.9          +1,852.5          +1,875.5
================================ ================= ================= =================

- The worst setup end at SS is ``sweep`` to the address of flow-table bank
  0, and ``status_ready`` keeps +61.9 ps (from ``rst``). slice-so-2 read
  -53.5 ps and -23.1 ps on the same paths.
- The worst hold at every corner is ``u_status.message[13]`` to
  ``u_table.store_own[2]``, inside the slice.
- Port-register skew 12.9 ps, clock latency 170 ps, skew 24.2 ps and slew
  40.2 ps at TT.
- Static IR drop at the R0 copy's feed points: 1.898% on VDD at the E
  level-3 stack (macro 2) and 1.771% on VSS, against sign-off's 2% and the
  slice's 1.9% share. slice-so-2 read 1.32% over the M7 pins, which is no
  like-for-like figure.
- Power 68.3 mW, cell area 7,261 um², 48,582 placed cells, no DRC
  violation.

Checks and targets
------------------

Wall times on the machine at four or eight threads (``PNR_THREADS=8`` for
the layout stages and ``handoff-check``, four for the other hand-off targets
and the checks while sign-off ran at ``-j 4``):

================================= ====================================== ==========
Target (``make LEVEL=ecs_slice``) Result on slice-be-4                   Wall time
================================= ====================================== ==========
``synth``                         41,481 cells                           33 s
``floorplan``, ``place``          placed +14.0 ps                        1 s, 17 s
``cts``, ``route``, ``final``     final +15.1 ps, hold +13.9 ps          46, 25, 5 s
``gds``                           merged                                 52 s
``abstract``                      LEF, slow, typical and fast Liberty    31 s
``early``                         SIGNOFF PARTIAL, 5 checks pass         2 min 46 s
``scan-shift``                    pass, 8 chains, 15,428 bits            3 s
``scan-shift-broken``             both bad netlists fail                 5 s
``check-floorplan``               pass                                   11 s
``check-floorplan-test``          bad DEF and chain list fail            15 s
``equivalence``                   equivalent                             17 s
``equivalence-final``             equivalent                             19 s
``equivalence-test``              NOT-EQUIVALENT on the bad netlist      27 s
``equivalence-final-test``        NOT-EQUIVALENT on the bad netlist      33 s
``handoff``                       14 files                               48 s
``handoff-check``                 pass, setup 13.3 ps, hold 13.9 ps      16 s
``liberty-check``                 fails, 3 misses (below)                9 s
``levels-ir`` (default level)     slice passes at all copies (below)     58 s
================================= ====================================== ==========

``make levels-ir`` on slice-be-4 and x4-be-7, with slice-so-4's power, holds
every copy of the slice within its 1.9% share: the R0 copy drops the most
under the workload's power, 1.770% on VDD and 1.641% on VSS, and the MX
copies 1.542% and 1.367%. The target fails on the top's own cells (0.369% on
VDD and 0.359% on VSS against 0.1%) and on the VDD sum of 2.139% against 2%,
which ``signoff/pending`` lists under ``levels_ir``. Sign-off's own IR check
on the same feed points read 1.898% on VDD, so the slice's VDD margin to its
share is small under either analysis.

The bad inputs are these:

- ``scan-shift-broken``: SI of flop 100 of chain 3 left open (1,928 unknown
  bits) and the SI of flop 200 of chain 0 swapped with that of flop 50 of
  chain 7 (the walk fails on both chains, 1,073 mismatches).
- ``check-floorplan-test``: the E leaf lifted 2 um off the outer edge and
  turned to R0, and the first flop of chain 5 left out of the chain list. The
  check reports the lift, the orientation, the pin side now facing the edge,
  822 cells in the moved halo and the short chain.
- ``equivalence-test`` and ``equivalence-final-test``: ``credit_valid``
  inverted at the cell that drives the port (the synthesized netlist's
  inverter made a buffer, the final netlist's buffer made an inverter).

The early run and the whole sign-off are sign-off's own checks and get no
bad-input test of ours. The floorplan check's read-back of the hand-off
abstract (``flow/slice/abstract_report.tcl``) reports the outline, pins and
obstructions and fails only when the abstract cannot be read.

Liberty check
-------------

The slow, typical and fast models are each set against flat timing of the
hand-off netlist and SPEF. Setup agrees within -1.2 to +0.005 ps on the
128 timed port paths at SS and TT, and hold within 0.2 ps except at two
inputs of the virtual-time adder, where the model reads more hold slack than
flat timing:

.. code-block:: text

   MISS typical: delta_v[6] hold slack 69.199 ps in the model against 68.428 ps flat (+0.771)
   MISS typical: delta_v[8] hold slack 66.689 ps in the model against 64.956 ps flat (+1.733)
   MISS fast: delta_v[8] hold slack 48.432 ps in the model against 47.516 ps flat (+0.916)
   FAIL Liberty models: 3 misses

The check allows +0.5 ps. The shortest path from ``delta_v[8]`` runs through
a full adder's carry into its sum output, which is not unate, to
``u_tag.vtime[8]``. At FF flat timing finds the worst hold on the rising
input (47.8 ps), and the model's worst is on the falling input (48.4 ps),
since the model's rising-input hold constraint (27.0 ps at the smallest
slews) is 12.7 ps below what the flat rising path needs. The model is thus
optimistic by 0.9 ps at FF and 1.7 ps at TT on paths with more than 47 ps of
hold slack. The timing views are written by the router's model generator,
and no setting of ours changes how it treats the adder's arcs, so the miss
stays listed here and the target fails.

Not run or open
---------------

- The four-state reset check of the netlist drives the block's AXI port and
  was not made for the slice.
- The hand-off check's bad-input test (``handoff-check-test``) and the
  Liberty check's (``liberty-check-test``) edit ports of the block
  (``credit_slot``, ``credit_valid[0]``) and were not run at the slice.
- The comment on the inner-edge pins in ``flow/slice/pins.tcl`` still names
  the former 300 ps budget. Changing it reruns the slice from the floorplan,
  so it waits for the next rebuild.
