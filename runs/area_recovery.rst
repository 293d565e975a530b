Area recovery
=============

Release 1.0 signed off with its routed cells at 73.3% of the area left by
the macros and their halos (15,112 of 20,618 um², signoff-7), against the
63% that sized the outline, and with -167.2 ps of setup slack at the
placement stage. At 63% the routed cells may take at most 12,989 um². This
record breaks the released block's area down, and gives each attempt to
recover it at the released outline and pins.

Every figure of the release comes from a rebuild of release 1.0 (commit dfe5d05) on this machine
(run base-1, the same final summary as backend-10 and signoff-7: 106,674
cells, 15,112.3 um², setup +14.5 ps and hold +11.1 ps by the flow's own
timing). The tables come from ``make area-breakdown`` (routed cells by kind,
by the step that added them and by register group) and ``make synth-units``
(a synthesis that keeps every module, for the area of each unit).

Where the area is
-----------------

================================== ========== =========== ==========
Stage (base-1)                     Cells      Area (um²)  Added
================================== ========== =========== ==========
Synthesis                          89,444     12,574      -
Placed, scan flops and repair      98,138     14,322      +1,748
Clock tree, hold and repair        104,798    14,950      +628
Routed, repair on global routes    106,674    15,112      +162
================================== ========== =========== ==========

The routed block by the step that added each cell:

======================================== ======== ========= ======
Origin                                   Cells    Area      Share
======================================== ======== ========= ======
Synthesis (registers as scan flops)      84,840   13,371    88.5%
Setup repair, buffers and inverters      10,593   660       4.4%
Hold buffers                             6,175    516       3.4%
Setup repair, rebuilt logic              3,543    389       2.6%
Clock tree                               548      82        0.5%
Scan-enable tree                         731      75        0.5%
Port buffers and others                  244      19        0.1%
======================================== ======== ========= ======

Registers. The block has 15,637 registers, and as scan flops they take
5,722 um², 38% of the routed cells. The scan swap alone costs 1,140 um²
(0.073 um² a flop). By unit, both pipelines together:

==================================== ======= ========== ==========================
Unit                                 Flops   Area (um²) Largest groups
==================================== ======= ========== ==========================
Heap F                               4,638   1,699      level-2 keys 1,088, level-3 counts 640
Heap E                               4,604   1,685      level-2 keys 1,088, level-3 counts 640
Flow state (active and queued bits)  4,096   1,494      2,048 each
Tag unit                             964     352        profiles 640, ranks 128
Slot control                         398     147        held keys 204
Others (table, egress, AXI, global)  937     345        counters 256
==================================== ======= ========== ==========================

Logic by unit, from the synthesis that keeps the modules (per pipeline,
registers included): heap F 1,972 um², heap E 1,593 um², flow state
1,250 um², tag unit 346 um², slot control 294 um², pipeline glue 283 um²,
flow table 96 um². The flow state's logic beyond its flops (653 um² a
pipeline) is the write select of every bit and eight 1,024-to-1 lookups of
about 68 um² each (four in the flow state, four in F's heap for the bits of
the entries that can rise into level 1). F's heap is larger than E's by
those four lookups.

Per-register logic. In the released final netlist 6,310 scan flops take
their data from an AO32. 3,680 of them hold their own value through it, and
2,426 of these are the active and queued bits, each written by its own
select, where a clock gate a bit would cost more than the AO32. Another
2,601 use the AO32 as a two-way select of new data (level-3 and level-4
words with their bypass, keys in flight), 1,786 of them behind a clock
gate already. A clock gate could replace the hold select of about 1,000
flops in groups of eight or more (level-2 counts, level-3 ranks, node
copies, counters), for some 50 um² at most.

Inverters and buffers. Of the 23,312 inverters, 8,047 drive from a flop's
QN (ASAP7's scan flop has no Q), 6,027 invert logic outputs, and 7,609 are
repair's: trees that split the fan-out of the flow-state bits and of keys
into the lookups and compares. Of the 10,717 buffers, 6,175 are hold buffers:
1,789 on shift paths into SI pins, about 1,200 at SRAM inputs (their 50 ps
hold), and about 3,100 on short paths between flops on leaves that differ
by up to 25 ps. 3,000 are setup repair's, 731 the scan-enable tree and 548
the clock tree.

Parking and ranks. That change added 2,083 um² routed over signoff-5: 1,738
flops (ranks in flops at levels 1 and 2, the last rank of each level-3
word, the slot's held keys) with their logic, and 16% more cells to repair.

Placed worst path. In base-1 placement ends at -167.2 ps, from F's level-2
node order (``node2_last``) through the 1,024-to-1 select of the fresh
child's active bit to ``level1_flag``. The second and later paths are the
same lookup for the known-first child. The clock-tree stage's repair brings
the design to +1.1 ps.

What the function does not need in its present form, by size:

1. The lookups of active bits, eight per pipeline (1,090 um² of synthesis).
   F's two lookups of level-2 children can go, since each level-2 entry can
   keep its bit, and that is also the placed worst path. Taken first.
2. The repair that synthesis leaves to layout. Synthesis missed its own
   estimate of the clock by 36 ps (4.2%), and layout then spent 1,049 um² of
   rebuilt logic and repair buffers. Taken second, by synthesis effort.
3. The shift-path hold buffers (1,789), from chains ordered before the tree
   existed. Taken third.
4. Timing-driven placement keeps the buffers of its own repair (614.5 um²,
   GPL-0107). Tried first, as it touches no RTL.

The registers themselves stay: every group above holds state that the
specification needs (1,024 flows of two bits a pipeline, the heap levels in
flops, the profiles), and the level-3 macros have no spare columns for the
level-3 counts.

Attempts
--------

Each attempt is a different idea, judged at placement and then routed to
GDS. Runs recovery-1 to recovery-4 are the attempts; recovery-5 is the
layout that was kept, A2 to A4 together.

A1 (recovery-1), placement without its kept repair
(``-keep_resize_below_overflow 0`` on the release RTL, not committed).
Placement then met timing, +5.9 ps, but the repairs of the later stages put
the area back, and routed setup fell to -5.1 ps by the flow's timing. With
A2's RTL as well it routed at -19.2 ps, through the lookup of the carried
key, where an OA332x1 drove 26 fF. Not kept.

A2 (recovery-2), F's level-2 active bits (670010c; specification, Heaps;
design review L1 to L3). Each level-2 entry keeps its bit, taken when the
entry is written and then following applied messages, and the root stage
copies the node's four bits with its keys. The bench's eleven runs print
every figure unchanged, and a reviewer with no part in the change ran the
old and the new heap side by side without a difference. Synthesis 12,365 um²
(-209) and placement -6.1 ps, but the router left 3 faults at the notch's
inner corner after two calls:

.. code-block:: text

   violation type: Short
       srcs: net:net7855 net:net16389
       bbox = (161.7970, 89.9040) - (161.9870, 89.9280) on Layer M4

The relief blockages at the corner were raised to 16 um above the notch,
and faults that a second call leaves get their nets' wires taken out and a
third call (7ff5e4e). recovery-2 is A2 with that fix: routed clean, 14,800
um² (71.8%), setup +21.5 ps and hold +12.2 ps. Kept.

A3 (recovery-3), synthesis at high effort (37826a0), on recovery-2.
Synthesis had missed its own estimate of the clock by 36 ps and named high
effort for such a miss. Synthesis 11,959 um² (-615 against the release),
met by its estimate. Routed 14,501 um² (70.3%), setup +26.8 ps, hold
+11.8 ps, placed -7.1 ps. Before the corner fix it had left 35 faults at the
corner and placed at -71.6 ps (the admission key's adder). Kept.

A4 (recovery-4), scan chains reordered by clock leaf after the tree
(27478ad), on recovery-2. Each chain keeps its flops and ends, and its
middle is ordered leaf by leaf, gated flops ahead of plain ones. Shift-path
hold buffers fell from 1,574 to 794 and all hold buffers from 5,375 to
4,609, but setup repair rebuilt more logic, and the routed cells came to
14,830 um² (71.9%), within the noise of recovery-2. Kept, since with A3 it
saved 76 um² (recovery-5).

================ ======== =========== ========== ========= ======== ======== ======
Run              Commit   Synthesis   Placed     Routed    Utiliz.  Setup    Hold
================ ======== =========== ========== ========= ======== ======== ======
base-1           7f3957a  12,574      -167.2     15,112    73.3%    +14.5    +11.1
recovery-1       (A1)     12,574      +5.9       15,090    73.2%    -5.1     +11.3
recovery-2       7ff5e4e  12,365      -14.3      14,800    71.8%    +21.5    +12.2
recovery-3 (7)   37826a0  11,959      -7.1       14,501    70.3%    +26.8    +11.8
recovery-4 (7)   27478ad  12,365      -14.3      14,830    71.9%    +22.0    +11.5
recovery-5       df78a4f  11,959      -7.1       14,425    70.0%    +30.9    +12.6
================ ======== =========== ========== ========= ======== ======== ======

Areas are cell areas in um² and slacks in ps, setup at SS and hold at FF by
the flow's own timing of the extracted layout. (7) Run at 7 threads; the
others at 8. recovery-3 came out exactly the same at 8 threads. recovery-4
sits on A2's commit with the scan reorder applied (11b9bc2 on its own
branch).

recovery-5 by origin, against base-1:

======================================== ========= =========
Origin (um²)                             base-1    recovery-5
======================================== ========= =========
Synthesis (registers as scan flops)      13,371    12,810
Setup repair, buffers and inverters      660       606
Setup repair, rebuilt logic              389       438
Hold buffers                             516       391
Clock tree                               82        87
Scan-enable tree                         75        75
======================================== ========= =========

Result
------

- Placed setup slack at SS is -7.1 ps against the -43 ps aim, met. The
  placed slack check now allows placement those 43 ps, and the pending row
  ``place_setup_slack`` is gone.
- Routed utilization is 70.0% against 63%, missed after four attempts. It
  is listed in ``signoff/pending`` as ``routed_utilization``, and the
  floorplan check lists the miss up to 71% (was 74%). What limits it: the
  registers that the function needs take 5,749 um² as scan flops, 44% of the
  12,989 um² that 63% allows, and the per-flow state alone (4,096 flops, its
  write selects and six lookups a pipeline) about 2,600 um² routed. Reaching
  63% would need the flow state or the level-2 keys out of flops, which is
  a change of the architecture.

The ECO on the recovered block
------------------------------

The RTL patch of ``eco/`` was rebased onto the level-2 flag RTL (its heap
hunks unchanged, 26 lines lower), and the ECO was built from recovery-5's
routed database with its configuration, ``[frozen]`` table and goals as
released.

- At high effort the patched RTL's new cones took 1,358 cells to copy, and
  the stage added 1,554 cells in all, over the bound of 1,500. The ECO's
  synthesis now runs at the default effort: 1,174 cells to copy (61 flops, 4
  clock gates), 1,387 added by the stage's count.
- Hung on the nearest leaf, the four new clock gates and the buffer below
  each clocked the 32 parity counter flops up to 314.9 ps at SS, 66 ps after
  the block's latest sink (248.5 ps). The gates now hang on the net that
  drives that leaf's buffer, one stage higher: latest sink 277.9 ps, 29 ps
  after the block's (release 1.0: 325.9 against 248.4 ps).
- The first route left one short on M2 at a new full adder's pin, hemmed in
  by a held start wire. Faults that a second call leaves now get their nets
  freed and a third call, which cleared it (two nets).
- Sign-off's frozen check on the ECO's layout (``--only frozen,goals``):
  0 ports, pins, outline or placement changes, 1,397 cells added (at most
  1,500), none moved, removed or resized, and 3,722 nets rerouted (at most
  4,000; release 1.0: 3,833). The untouched start nets near new cells are
  still left to the router, as the stage frees every wired net whose guides
  pass within 1 um of a new cell. The count fell by 111 nets; how many of
  them are untouched start nets was not counted.
- By the stage's own timing: setup +10.6 ps at SS, hold +12.6 ps at FF,
  utilization 70.9% (listed up to 72%).
