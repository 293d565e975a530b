Heap and slot retiming
======================

placement-8 places the retimed RTL (commit 3645e32) on the two-pipeline
floorplan of placement-7. Both use the same scripts, box and settings, so the
difference is the RTL alone.

Cause
-----

In placement-7 and in the unplaced timing of synthesis-2 the worst paths were
the ones that placement-2 and placement-3 had shown at four pipelines:

.. code-block:: text

   u_pipe[1].u_pipeline.u_table.u_bank1.u_macro/ce_in   926.39 arrival  -150.39 (unplaced)
   u_pipe[1].u_pipeline.u_eheap.op1_key[29]$_DFF_P_/D   942.52 arrival  -146.48 (unplaced)
   u_pipe[1].u_pipeline.u_eheap.l1_key[24]$_DFFE_PP_/D  941.22 arrival  -145.25 (unplaced)

Two chains were too long for one cycle:

- F's level-1 key, through the 1,024-bit lookup of its active bit, the
  grant, E's operation and E's next-root compare, into the flow-table
  address of the profile prefetch. The lookup alone took about 370 ps.
- The level-1 stage: the level-2 node selected by the operation's position
  (a decode with a fanout of 106 and a 16-to-4 select, about 250 ps), the
  bypass, the smallest-child choice, the compare with the other level-1
  entries, and the new level-1 minimum. The smallest other level-1 entry
  took two comparators in series.

Fix
---

- The root stage registers the level-2 node that the operation enters (keys,
  counts, order, the resident level-1 entry, and which child has a write
  pending). Levels 1 and 2 change only at the end of odd cycles, so the
  copies are exact in the odd cycle that uses them.
- The smallest other level-1 entry comes from six parallel comparisons.
- The root compares the pushed key with the root and with the level-1
  minimum at once and selects the result.
- The slot reads the active bits of F's root, F's level-1 minimum and E's
  root from registers. The lookups are made in the odd cycle from the flow
  state register as it stands, and the message applied at the end of that
  cycle is laid over them from a register. F's heap follows the bit of each
  level-1 entry, and looks up the carried key, the known-first and the fresh
  level-2 child, and the pending level-2 write.

The bench passes all ten runs with the same figures (credit interval 4.008 at
two pipelines), and the heap unit test passes four seeds of 300,000
operations. Removing the message overlay from F's level-1 bit made four bench
runs fail, so the overlay is exercised.

============================== =============== ===============
Figure                         placement-7     placement-8
============================== =============== ===============
RTL                            before          3645e32
Synthesized cells              68,202          74,646
Synthesis layout estimate      -119 ps         +6 ps
Unplaced worst slack           -150.4 ps       -34.9 ps
Placed cells                   78,570          81,894
Worst setup slack (placed)     -51.9 ps        +19.8 ps
Total negative slack (placed)  -9,413 ps       0
SLVT share (placed)            -               13.5 %
Utilization over the L         43.9 %          47.1 %
============================== =============== ===============

After the fix the worst placed endpoints are spread over the heaps:

.. code-block:: text

   u_pipe[0].u_pipeline.u_eheap.l1_other[0]$_DFF_P_/D              800.96  781.13  19.84 (MET)
   u_pipe[1].u_pipeline.u_fheap.level4_word_count[8]$_DFFE_PP_/D   793.40  771.57  21.83 (MET)
   u_pipe[0].u_pipeline.u_fheap.g_flag.l1_flag_taken$_DFF_P_/D     800.36  777.46  22.90 (MET)

Not checked
-----------

Placed timing has ideal clocks and no hold repair. The retiming adds 6,400
synthesized cells (the four lookups of F's heap and the registered node
copies). The design is still below the 80,000-cell estimate.
