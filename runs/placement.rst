Trial placements
================

placement-1
-----------

With a fence for each pipeline, global placement stopped at once:

.. code-block:: text

   [ERROR GPL-0301] Utilization 1598.520 % exceeds 100% in region top-level.

The fences covered nearly every row, and the placer closes a region's rows to
all other cells, so the AXI slave, global control, port registers and the
port buffers had 1,308 um2 of rows for 20,916 um2 of cells. The fences were
taken out of the floorplan stage for the next run. They come back with a
strip of free rows between them.

placement-2
-----------

Without fences, on the 346 x 230.58 um box, the design placed with a worst
setup slack of -310.4 ps. The floorplan check failed on one item:

.. code-block:: text

   utilization 83.5% (150583 cells, 22301 um2; taps 290 um2 more), target 63%

The box had been sized from the architecture's cell estimate of 10,000 to
14,000 um2, and the placed cells take 22,300 um2.

placement-3
-----------

The box was redrawn from the placed cell area: 22,306 um2 at 63% plus
37,091 um2 of macros with their halos gives 72,500 um2 of L, so a box of
369 x 246 um. The floorplan check passes (62.6%), the early sign-off run
passes sdc, constrained, exceptions and taps, and the placed netlist is
proved equal to the RTL.

============================ ============ ============
Figure                       placement-2  placement-3
============================ ============ ============
Box (um)                     346 x 230.6  369 x 246
Utilization over the L       83.5 %       62.6 %
Worst setup slack (ps)       -310.4       -288.7
Total negative slack (ps)    -692,378     -646,713
Placed cells                 150,583      150,508
SLVT share                   23.8 %       23.8 %
============================ ============ ============

In placement-2 the worst paths ended at the address pins of the flow-table
macros:

.. code-block:: text

   Startpoint: u_pipe[1].u_pipeline.u_fheap.l1_key[9]
   Endpoint:   u_pipe[1].u_pipeline.u_table.u_bank0.u_macro/addr_in[4]
   1206.7 data arrival time, 776.0 required, -430.7 slack (VIOLATED)

That path runs from F's level-1 key through the active-bit lookup, the grant,
the eligibility heap's operation and its next-root compare, into the read
address of E's next root, all in one slot cycle (the profile prefetch of the
specification, Flow table). In placement-3 the worst endpoints are the heaps'
own level-1 compare and select:

.. code-block:: text

   u_pipe[2].u_pipeline.u_eheap.l1_other[0]/D   785.14  1073.84  -288.70 (VIOLATED)
   u_pipe[2].u_pipeline.u_fheap.l1_key[7]/D     787.23  1071.68  -284.44 (VIOLATED)
   u_pipe[2].u_pipeline.u_slot.admission_key   about -273

Both are logic depth in one cycle (28 levels on the worst path), so the fix
belongs in the RTL: the next root must not wait for the grant, and the
level-1 choice of a removal needs its compare split across the two cycles
the level has. This is the first work after this landing, and the miss is
listed in signoff/pending (``place_setup_slack``). The target is -43 ps, so
the flow was not taken further. Hold is not repaired at this stage.
