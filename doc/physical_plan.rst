Lingcod-ECS physical plan
=========================

The block is placed flat in ASAP7 on an L: a 3:2 box of width W and height H
with its lower-right 0.4W by 0.5H cut away for the fabric credit formatter.
With two pipelines the 16 heap macros stand in the square left of the notch,
P0's on the bottom edge and P1's on the top edge, with logic channels between
their columns. P0's flow-table banks stand in the square above the strip, next
to the inner corner, and P1's at the far end of the arm. The rest of the arm
takes logic of both pipelines. The status and credit pins sit on the two edges
of the notch, P0 on the vertical edge and P1 on the horizontal edge.

The floorplan scripts are ``flow/floorplan.tcl``, ``flow/macros.tcl``,
``flow/pins.tcl``, ``flow/fences.tcl``, ``flow/pdn.tcl`` and
``flow/taps.tcl``, with their settings in ``flow/floorplan.cfg.tcl``. They
find the macros and ports by name pattern and master, and derive every
coordinate below from W, H and the macro sizes. Figures are from run
outline-2 unless another run is named.

.. image:: images/ecs_floorplan.png

Outline
-------

The outline was fixed at RTL freeze from the routed cell area, so that the
standard cells take 63% of the L left by the macros and their 1.5 um halos.
The floorplan check counts every cell but taps and fill. Run outline-1, at
270.54 x 180.36 um, routed 12,965 um² of cells. At 63% these need 20,579 um²
of rows, and with 18,185 um² of macros and halos the L comes to 38,764 um².
The L is 0.8 of its box, or 1.2 H², so H = 179.7 um and W = 269.6 um. On the
outline grid we take W = 269.73 um and H = 179.82 um. Run outline-2 at this
box routed 12,933 um² of cells, 62.7% of the area left, and
``outline_frozen`` is set so that the floorplan check holds that figure.

=========================== ========================= =====================
Quantity                    Value                     Source
=========================== ========================= =====================
Box (settings and built)    269.73 x 179.82 um        ``floorplan.cfg.tcl``
Notch                       x from 161.838, y below   0.6W, 0.5H on the grid
                            89.91
L area                      38,802 um²                floorplan check
Macros with halos, in die   18,185 um²                floorplan check
Area left                   20,618 um²                floorplan check
Cells after placement       12,243 um², 59.4%         floorplan check
Cells after routing         12,933 um², 62.7%         floorplan check
Row budget bound            W >= 263.6 um             ``floorplan.tcl``
=========================== ========================= =====================

The width steps by five sites (0.27 um) so that 0.6W lies on a site, and the
height by two rows (0.54 um) so that 0.5H lies between rows. The die and the
core are the box. Rows end at the notch's vertical edge, and the row on the
notch's horizontal edge is cut as well, because its lower rail would stand
half in the notch's blockage. Rows also stop 2.16 um (8 rows) short of the
inner corner on both sides (see Trial placements). The notch has a placement
blockage on its edges and routing blockages on M1 to M7. The power grid is
drawn against zero-spacing routing blockages on the edges, and these are then
redrawn 0.1 um inside the notch with the layers' own spacing. The pins on the
notch edges therefore stand clear of them, and the router keeps signal wires
at legal spacing. Flush and without spacing, they let the router run wires
along the inner corner, which sign-off's routing check counted as 58 spacing
markers (signoff-1). The hand-off abstract describes the L itself and takes
the notch from the placement blockage.

Macro arrangement
-----------------

A heap cluster is its leaf macro (256x128) and its level-4 macro (64x256)
facing each other across one channel, which holds those two stages, with its
three level-3 macros (32x46) stacked on the level-4 macro at the channel's
inner end. Each column of the square carries one heap macro of P0 on the
bottom edge and the matching macro of P1 on the top edge, so both pipelines
share the channels and meet in the strip between them.

============ ================ ===============================================
Column       x (um)           Contents
============ ================ ===============================================
E leaves     0 to 18.2        P0 and P1 E leaves (pins right)
channel E    18.2 to 34.1     E stages of both pipelines
E level 4    34.1 to 70.3     P0 and P1 E level-4 macros with their level-3
                              stacks (pins left)
F level 4    70.3 to 106.5    P0 and P1 F level-4 macros with their level-3
                              stacks (pins right)
channel F    106.5 to 122.4   F stages of both pipelines
F leaves     122.4 to 142.1   P0 and P1 F leaves (pins left)
zone         142.1 to 161.8   P0's ports and logic below the strip, P0's
                              flow-table banks above it (pins right)
arm          161.8 to 269.7   logic, P1's flow-table banks at the right edge
                              (pins left)
============ ================ ===============================================

- Heap macros are flush with the top or bottom edge, the E leaves with the
  left edge, and the banks with the top edge (P1's also with the right edge).
  Macros at the top and right edges stand up to 20 nm inside them, since
  their origins snap down to the placement grid.
- A level-3 stack steps by 11.28 um, a whole number of M4 pitches that
  leaves the 72 nm that the macros' wide M4 obstructions need.
- Between the two level-3 stacks of each row lies a pocket of rows 54 um wide
  above the level-4 macros, open to the strip.
- Every macro is R0 (pins west) or MY (pins east), its origin on a site in x
  and on the M4 pitch in y, so that its pins lie on M4 tracks. All are FIRM.
- P0's banks face the arm across the inner corner, 40 to 60 um above P0's
  status pins. P1's banks face back along the arm towards P1's pins.

The square needs 110.44 um of heap columns, a zone as wide as the banks'
column (19.72 um) and two channels of at least 14 um, so 0.6W must reach
158.16 um. The zone is a third of what the heap columns leave, or the banks'
column if that is wider, and the two channels share the rest, 15.84 um each
at W = 269.73 um. The arm must hold P1's two banks stacked (88.5 um with
halos) within 0.5H. Rows are cut 1.5 um around every macro, and row pieces
narrower than 14 um are dropped, since they would get no tap. The strip
between the two rows of heap macros runs from y = 85.50 to 94.32 um.

The flow-table banks left the square at RTL freeze. With both pipelines'
banks in a fifth column of the square, the row budget needed W >= 286.9 um,
and at 288 x 192 um the routed cells took about 51% of the area left.
Outside the square the bottom band no longer holds a bank column, and the
zone above the strip, which held P1's banks, now holds P0's.

Regions
-------

``flow/fences.tcl`` makes exclusive regions for the port registers and for
the AXI slave. Synthesis keeps the names of registers only, so the groups
start from the registers that match each pattern, and every other cell then
joins the group that most of its neighbours belong to. The port regions hold
their registers alone. The scan swap keeps each replaced flop in its group.

=============== ============================== ===============================
Region          Box (um)                       Cells
=============== ============================== ===============================
P0 ports        142.1 to 159.7, y 33.9 to 51.1 P0 status register and
                                               ``u_credit_port[0]``
P1 ports        168.9 to 190.4, y 92.1 to      P1 status register and
                100.1                          ``u_credit_port[1]``
strobe ports    2.2 to 10.2, y 85.5 to 94.3    ``u_strobe_port[p]``
control         161.8 to 182.6, y 161.1 to     ``u_axi``
                177.7, at a third of full
                density
=============== ============================== ===============================

Every region stops 2.16 um short of an edge with pins, so that the port
buffers that the flow adds later find rows there. Global control stays free,
since its buses run to both pipelines and to the AXI slave.

The control region spans the top-edge pins, from the east halo of P0's
banks to the last AXI pin.

Fences for the pipelines are drawn too (setting ``pipeline_fences``). P0
takes the square below the strip and P1 the square above it and the arm. They
are off, because P0's logic does not fit below the strip, and they were not
redrawn for the banks above the strip. In run placement-6 (288 x 192 um) its fence held 4,885 um² of synthesized cells in 5,718 um² of
rows (85%), 94.6% after the scan swap, and detailed placement failed 4,775
sites short. P1's fence was at 29%. Without the fence, P0's flow state
register and tag unit were placed in the arm next to the inner corner.

Pins
----

================================ ===== ============================================
Edge                             Layer Ports, placed in outline-2
================================ ===== ============================================
Left (x = 0)                     M4    ``credit_slot[0..1]`` from the bottom, then
                                       ``scan_*``, y 86.7 to 93.0
Top (y = H)                      M5    clocks, resets, ``irq``, AXI, x 162.9 to
                                       182.6
Notch, vertical (x = 0.6W)       M4    P0 status and credit, y 33.9 to 51.1
Notch, horizontal (y = 0.5H)     M5    P1 status and credit, x 168.9 to 190.4
================================ ===== ============================================

A pipeline's 31 pins (status, then credit, in bit order) stand every 12
tracks. P0's pins stand halfway up the bottom band, between its heap stages
and its banks above the strip. P1's start 7 um
(half a channel) from the inner corner, the point of the arm nearest to its
macros. The left and top edges have room only where no macro meets them, so
their pins stand every 2 and 3 tracks. The top pins start just east of P0's
banks. M5 pins skip the tracks under the
columns of the core grid's M5 straps, which pdngen would otherwise end too
close to them. Pins on the notch are placed with explicit locations on the
L's boundary.

Power grid
----------

========= ======= ======== ============ =======================================
Layer     Width   Pitch    Direction    Use
========= ======= ======== ============ =======================================
M1, M2    0.018   0.54     horizontal   rails on the rows
M5        0.12    2.16     vertical     core straps
M5        0.216   2.16     vertical     straps over each macro that join its
                                        M4 rails
M6        0.288   4.32     horizontal   core straps
M7        0.544   10.8     vertical     core straps, the block's supply pins
========= ======= ======== ============ =======================================

Vias join M1 to M2, M2 to M5, M4 to M5 over the macros, M5 to M6, and M6 to
M7 with a cut pitch of 0.34 by 0.08 um, which the kit's deck needs. The macro
grid's halo is a third of the rows' halo, so that the core straps still reach
the rails next to a macro. The grid leaves the notch alone, and the supply pins
keep only the M7 straps, so M8 and M9 belong to the chip.

Two ends are corrected after pdngen. It stops the rails of the rows beside
the notch 18 nm short of the notch's blockage, and on M2 at the bottom edge
that end broke the end-of-line keep-out against the blockage (one marker in
the router's final check of the 288 x 192 um run). Those rails are now drawn
on to the notch's edge. It also runs the M7 straps 9 nm past the die's bottom
and top edges, which the abstract check counted as 54 misses. The straps and
the supply pins are cut back to the die. In outline-2 the final check has no
marker and the abstract check passes.

IR analysis feeds each M7 strap where the chip's M8 straps cross it. The
integration notes (Power grid) assume M8 straps of each net every 20 um. The
macros draw 2.0 mW per 256x128 or 64x256, 1.0 mW per 256x64 and 0.4 mW per
32x46. ``scripts/power_sources.py`` writes the feed points from the final
DEF into ``signoff/ecs.sources.toml``, which the sign-off configuration
includes, so it is run again whenever the outline or the grid changes.

Sign-off's IR check on the first routed layout (signoff-1, 288 x 192 um, fed
over the whole M7 straps) read 2.33% on VSS, and on outline-1's box 3.09%, at
the 32x46 stacks: the vias above them carried up to 3.7 mA each. The macro
grid's M5 straps were widened from 0.12 to 0.216 um and the core grid's M6
pitch halved to 4.32 um for backend-4, whose figure is signoff-2's.

Taps
----

``flow/taps.tcl`` puts TAPCELL_ASAP7_75t_R at both ends of every row piece
and every 25 um along it, so no point of a row lies more than about 25 um from
a tap in its own row, within the kit's 30 um.

Trial placements
----------------

Each trial ran the flow's placement and then global routing of the placed
database on M2 to M7 (clock nets on M4 to M7) with the platform's 25%
adjustment on every layer. Overflow is counted against the adjusted
capacity.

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
============================== ============ ============ ============ ============

In placement-4 and placement-5 the few overflowing gcells lay at the inner
corner, on both sides of the notch's corner, where the nets between the zone
and the arm turn. Cells of P0's flow state register stood up to the corner.
In placement-4 the port registers had also left their boxes, because the
scan swap made new instances outside the groups. The swap now keeps them in.
Placement-6 had the pipeline fences and stopped at detailed placement (see
Regions).

Outline trials
--------------

The outline runs went through the whole flow, from the synthesized netlist
of the retimed RTL to GDS, with the arrangement above. Outline-1 was sized
from the last routed run at 288 x 192 um and outline-2 from outline-1 (see
Outline).

=============================== ========================= =========================
Figure                          outline-1                 outline-2
=============================== ========================= =========================
Box (um)                        270.54 x 180.36           269.73 x 179.82
Area left (um²)                 20,850                    20,618
Cells after placement           12,248 um², 58.7%         12,243 um², 59.4%
Worst setup slack, placed (ps)  +16.9                     +8.9
Global route overflow           0 (2 extra iterations)    0 (2 extra iterations)
Tightest global route spot      123% at (102.6, 62.7)     119% at (100.3, 98.0)
Die above 100% at global route  1.8%                      1.3%
Wire length (um)                663,728                   662,804
Cells after routing             12,965 um², 62.2%         12,933 um², 62.7%
Worst setup slack, final (ps)   +20.5                     +23.1
Total negative slack, final     0                         0
Worst hold slack, final (ps)    +12.7 (fast)              +11.4 (fast)
Router violations               0                         0
Markers of the final check      0                         0
=============================== ========================= =========================

Utilization is the floorplan check's, over the area left. In both runs the
global route's first pass overflowed on 4,600 to 5,000 gcell edges and its
extra iterations cleared them. The tightest spots lie over the F level-3
stacks, not at the inner corner. Outline-2 also passes the abstract check and
the early sign-off run.

Checks
------

``scripts/check_floorplan.py`` reads a placed or routed DEF, the platform's LEFs and
``flow/floorplan.cfg.tcl``. It holds the block to the outline and notch (no
rows, cells or supply wires in it, blockages on M1 to M7), the macros (fixed,
legal orientation, halo of 1.5 um, no overlap, pins on M4 tracks, 14 um of
rows on the pin side), the keep-outs, the pin edges and layers, the strobe
order, the start of the horizontal edge's pins within a channel of the inner
corner, the top pins within 0.1W of the corner, and the routing layers. It
reports the utilization and fails when it is above the target. Once
``outline_frozen`` is 1 the utilization must lie within a point of the
target, and since the outline is sized for the routed cells, the check then
fails on a DEF without routed nets. A miss that the project lists, with
``utilization_listed_max`` in ``flow/floorplan.cfg.tcl``, is printed as a
listed miss while the utilization stays at or below the listed figure, and
fails above it. It exits 1 on any miss and 2 when it cannot read its
inputs. ``make check-floorplan`` runs it on the final DEF.
On the final DEF of outline-2 it passes. On the placed DEF of outline-2 it
fails with that one miss (59.4%).

``tests/cases/make_bad_floorplan.py`` writes ``bad_floorplan.def``, which
breaks each rule once. Its net on M8 makes it a routed DEF, so at the frozen
outline it also misses the utilization target. The check was seen to fail on
it with exit 1 and 25 misses. Some faults give more than one miss (a macro that overlaps another
also faces it across less than 14 um and faces no rows).

Open items
----------

- The routed utilization at the frozen outline is 70.0% (recovery-5),
  against the 63% target that sized the outline. The parking and rank RTL
  added 1,738 flops of rank and park state and their logic after the
  outline was frozen (run record Parking and ranks), which took it to 73.3%
  (backend-10), and the area recovery of release 1.1 brought it back to
  70.0% (run record Area recovery). The check lists the miss up to 71%. At
  the first try the router left 46 faults at the notch's inner corner
  (backend-9); two 8 um soft blockages beside the corner cleared them in
  backend-10, and since recovery-2 they reach 16 um above the notch, with a
  third detailed-route call for faults that a second call leaves.

- The pipeline fences do not fit P0 and were not redrawn for the banks above
  the strip, so only the port registers and the AXI slave are fenced.
- P0's banks stand 40 to 60 um above its status pins and P1's 60 to 85 um
  along the arm from its pins. Both flow-table paths met timing in
  outline-2, but they are the longest macro paths of the floorplan.
- The strip is 8.8 um tall, less than a channel. It holds the left-edge pins
  and routed without overflow in outline-2.
- The IR figure of the frozen outline is signoff-5's, 1.85% (Runs, run
  table).
