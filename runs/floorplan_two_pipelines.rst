Two-pipeline floorplan
======================

placement-4 to placement-7 place the two-pipeline netlist (68,202 synthesized
cells, 24 macros) on the new floorplan: P0's macros on the bottom edge of the
square, P1's on its top edge, the arm free for logic. Each placement was
followed by a global route of the placed database on M2 to M7 with 25%
adjustment on every layer.

Cause
-----

The box is set by the row budget of the square, W >= 286.9 um, and we use
288 x 192 um. In placement-4 the global route kept 5 tracks of overflow on 5
gcell edges, all at the inner corner of the L:

.. code-block:: text

   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
   bbox = (172.1400, 95.7600) - (172.7100, 96.3300)   capacity:8 usage:9
   bbox = (172.7100, 95.7600) - (173.2800, 96.3300)   capacity:6 usage:8

P0's logic does not fit in the zone beside its pins, so its flow state
register (all 2,048 flops in placement-4) and tag unit are placed in the
arm next to the corner, and every net between them and the rest of P0 turns at the
corner. Cells of the state register stood up to the corner on both sides,
and P1's first pins stood 1 um from it. The port registers had also left
their fenced boxes: the scan swap replaces each flop by a new instance, which
was in no group.

Fix
---

- The scan swap adds each scan flop to the group of the flop it replaces
  (placement-5).
- P1's pins start half a channel (7 um) from the inner corner
  (placement-5). The overflow stayed at 6 tracks on the same gcells.
- Rows stop 2.16 um short of the inner corner on both sides, so that the
  corner's gcells carry only the wires that turn there (placement-7). The
  global route then ends without overflow after five extra iterations.

Placement-6 tried fences for whole pipelines. P0's fence held 4,885 um² of
synthesized cells in 5,718 um² of rows (85%), 94.6% after the scan swap, and
detailed placement stopped:

.. code-block:: text

   [ERROR DPL-0036] Detailed placement failed, 4775 sites short: fixed cells, blockages and regions leave too few where these cells may stand.

The pipeline fences therefore stay off, and only the port registers, the
strobe registers and the AXI slave are fenced.

============================== ============ ============ ============ ============
Figure                         placement-4  placement-5  placement-6  placement-7
============================== ============ ============ ============ ============
P1 pins from the corner        1 um         7 um         7 um         7 um
Port registers in their boxes  no           yes          yes          yes
Pipeline fences                off          off          on           off
Rows at the inner corner       yes          yes          yes          cut
Global route overflow          5            6            not reached  0
Wire length (um)               767,452      746,496      -            737,604
Worst setup slack (ps)         -57.2        -57.6        -            -51.9
Total negative slack (ps)      -6,365       -14,824      -            -9,413
Placed cells                   79,416       79,109       -            78,570
Utilization over the L         44.1 %       44.1 %       -            43.9 %
============================== ============ ============ ============ ============

With the settings of the routing stage (no layer adjustment, clock nets on
M5 to M7) placement-7 also routes globally without overflow, after two extra
iterations. That route reports its tightest spot over P0's E level-3 stack
at (35.3, 59.3), at 116% of what detailed routing can fill, and 0.1% of the
die above 100%.

Placement-7 passes the floorplan check and the early sign-off run (lock,
placement, exceptions, constrained, sdc). The worst setup paths end at the
flow-table address pins and at the heaps' level-1 registers (-51.9 ps at
``u_pipe[1].u_pipeline.u_eheap.op1_sift``), which the RTL retiming addresses.

Unchecked and open
------------------

- At 288 x 192 um the utilization is 43.9%. The target of 63% needs a box of
  about 261 x 174 um, whose square cannot hold the macro columns, so the
  outline cannot meet the target at RTL freeze with this arrangement.
- The IR drop estimate was not repeated at two pipelines.
- Clock tree, detailed routing and hold were not run.
