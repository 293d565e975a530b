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
P1 flow state   164.0 to 251.5, y 100.1 to     P1's ``u_state`` registers
                111.4, at 60% density
control         161.8 to 182.6, y 170.0 to     ``u_axi``
                177.7, at a third of full
                density
=============== ============================== ===============================

Every region stops 2.16 um short of an edge with pins, so that the port
buffers that the flow adds later find rows there. Global control stays free,
since its buses run to both pipelines and to the AXI slave. Logic that a
pipeline shares with the AXI slave is placed with the pipeline.

P1's flow state (2 x 1,024 active and queued registers) stands along the arm
above P1's port box, short of its flow tables. The message register's
lookups and writes of these registers are the pipeline's longest paths, and
without the fence global placement put each pipeline's flow state beside
the other pipeline's ports (-273.5 ps placed, run record Admission
registers). P0's flow state stays free. A fence in the zone below the strip
held it at 50%, but the zone is closed by the F leaf and the notch, and the
global route overflowed at the notch's inner corner.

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

- The routed utilization at the frozen outline is 71.0% (backend-14,
  signed off in signoff-13), against the 63% target that sized the outline;
  the check lists the miss up to 71%. The rank and park state (1,738 flops
  and their logic, run record Parking and ranks) came after the outline was
  frozen; run records Area recovery and Admission registers give the
  figures of the layouts since. Soft blockages 8 um wide beside the notch's
  inner corner, reaching 16 um above the notch, and a third detailed-route
  call for the faults that a second call leaves keep the router clean at
  that corner.
- The pipeline fences do not fit P0 and were not redrawn for the banks
  above the strip, so they stay off. The port registers, the AXI slave and
  P1's flow state are fenced (Regions); P0's flow state is not, since a
  fence for it in the zone below the strip overflowed the global route.
- P0's banks stand 40 to 60 um above its status pins and P1's 60 to 85 um
  along the arm from its pins. Both flow-table paths met timing in
  outline-2, but they are the longest macro paths of the floorplan.
- The strip is 8.8 um tall, less than a channel. It holds the left-edge pins
  and routed without overflow in outline-2.
- The static IR drop of the current layout is signoff-13's, 1.87% (13.1
  mV), against the 2% limit (Runs, run table).

Four-pipeline slice
-------------------

The slice ``ecs_slice`` is one pipeline of the four-pipeline derivative with
its 12 macros, laid out as a rectangle that the top places four times. In
its own frame (R0, as P0 stands) the heap macros stand flush with the bottom
edge, which is the outer edge of the L in every copy, and the logic band with
the pins runs along the top edge, which faces the central channel. The
status and credit pins sit in the corner where the inner edge meets the
right edge. The scripts are ``flow/slice/floorplan.tcl``, ``macros.tcl``,
``pins.tcl`` and ``pdn.tcl`` with their settings in
``flow/slice/floorplan.cfg.tcl``, which sources the block's settings for the
grid, taps, halos and pin pitches. Figures are from the slice's run records
(Slice first synthesis, Slice trial placement, Slice first full pass).

Outline
~~~~~~~

The outline comes from the released block's routed cells, not from the
slice's synthesis, since the routed area of the same logic is known.
signoff-11 routed 14,384 um² of cells for two pipelines and the ECO
(signoff-12) added 190 um² of parity for two, so one pipeline with its
parity takes 7,287 um², which needs 11,567 um² of rows at 63%. The slice's
first synthesis (slice-synthesis-1) gave 41,117 cells and 6,002 um², about
17% under that figure, which is the block's growth from synthesis to routing.

The 12 macros with their 1.5 um halos take 9,187 um², so the slice needs
about 20,754 um². The heap columns, two 17 um channels and the zone under the
status corner set the width, and the flow-table banks, which stand in the
logic band with rows above them for the port logic, set the height.

=============================== ===================== =========================
Quantity                        Value                 Source
=============================== ===================== =========================
Outline                         162.0 x 135.0 um      ``floorplan.cfg.tcl``
Macros with halos               9,187 um²             floorplan
Area left                       12,683 um²            floorplan
Routed cells (slice-be-4)       7,261 um², 57.3%      ``make levels-utilization``
=============================== ===================== =========================

The width is 15 M7 strap pitches (10.8 um), so copies at x offsets in whole
pitches meet the top's straps and M5 tracks. The height is a whole number
``n`` of row pairs (0.54 um) with ``n`` = 2 mod 4, so that it is 0.024 um
modulo the M4 pitch of 0.048 um. An M4 pin on a slice track then lands on a
top track in R0 and in MX for every y offset on the 0.048 um grid.

Macros and pins
~~~~~~~~~~~~~~~

=============================== ==============================================
Column or region                x (um)
=============================== ==============================================
E leaf (pins right)             0 to 18.2
channel E                       18.2 to 35.4
E and F level-4 columns         35.4 to 107.9, level-3 stacks above them
channel F                       107.9 to 125.1
F leaf (pins left)              125.1 to 144.8
zone under the status corner    144.8 to 162.0, full height
flow-table banks (pins right)   bank 1 at 92.3 and bank 0 at 129.3, y 87 to 129
=============================== ==============================================

The 129 control, register and scan pins stand on M5 along the inner edge,
centred at x = 80 um over the logic they feed. The 31 status and credit pins
stand on M4 on the right edge, 4 to 10 um below the inner edge, next to the
flow-table banks and the status ingress.

Power grid
~~~~~~~~~~

The grid is the block's: M1 and M2 rails, M5 straps every 2.16 um, M6 every
4.32 um and M7 every 10.8 um at the block's offsets, and M5 straps over each
macro joining its M4 rails. The M7 straps are the slice's supply pins. The
level-3 stacks, where the flat block read 1.86% of static drop on VSS, get
their M5 straps at half the pitch, so twice the cuts carry their current.

The requirements' 2% of static drop per rail is shared out, because the
drops of the two levels add. The slice takes 1.9%, measured from the points
where the chip's M8 straps (every 20 um) cross its M7 straps, and the top
takes 0.1%, its own cells' drop, since the chip's M8 feeds the slices
directly. A copy mirrored in MX sees the M8 straps at other heights of its
own frame than the R0 copy, so the slice's drop is analysed at each copy's
alignment (``make levels-ir``). The sign-off configuration feeds the slice
at the alignment of the R0 copy, which drops the most at sign-off's power
(run record Checks across the derivative's levels).

Scan
~~~~

The slice has eight chains on ``clk`` of 964 or 965 flops, swapped and
stitched by location as in the block. The top passes them to its pins.

Four-pipeline top
-----------------

The top ``ecs_x4`` places four copies of the hardened slice ``ecs_slice`` on
the requirements' L, with its own logic (about 1,330 synthesized cells) in
the channels and in the strip at the lower left. P1, P2 and P3 stand in the
upper band, mirrored (MX) so that their heap macros meet the top edge, and
P0 stands in the lower band (R0) against the notch's vertical edge, its
macros on the bottom edge. The slice's abstract obstructs M1 to M7 over the
whole slice, so the top routes in its channels and strip only, and only the
top's M7 supply straps cross the slices.

The scripts are ``flow/x4/floorplan.tcl``, ``slices.tcl``, ``pins.tcl``,
``fences.tcl``, ``straps.tcl``, ``blockages.tcl`` and ``taps.tcl``, with
``flow/pdn.tcl`` for the grid and the settings in
``flow/x4/floorplan.cfg.tcl``. They take the slice's size and pins from its
abstract and derive every coordinate below from them. Figures are from run
x4-pl-3 (run record Four-pipeline top placement).

.. image:: images/ecs_x4_placed.png

Outline
~~~~~~~

The slice is 162 x 135 um. Its status and credit pins stand on M4 on its
right edge, 4 to 10 um below its inner edge, and its other 129 pins on M5
along the inner edge. Copies must stand at x offsets in whole steps of the
M7 strap pitch (10.8 um), and 162 um is exactly 15 steps, so the gaps between
copies in the upper band also come in whole steps.

- The 111 clock, reset, interrupt and AXI pins stand on the top edge between
  P1 and P2, every second M5 track, skipping the tracks under the M5 strap
  columns. From P1's edge, its 1.5 um halo and 1 um of margin they reach
  x = 177.9 um, so P2 needs the second step, x = 183.6 um, and the channel
  is 21.6 um.
- P2's status and credit pins face P3, and P3's face the right edge. The
  router needs room beside them, 4 um at least, so P3 stands one step after
  P2 (x = 356.4 um, a 10.8 um gap) and the right edge 4 um after P3.
- W = 356.4 + 162 + 4 = 522.4 um, on the outline grid of five sites
  522.45 um. The box is 3:2, so H = 348.3 um, and each band (0.5H =
  174.15 um) keeps 39 um beside its slice.
- P0 stands at the last step that leaves 4 um to the notch's vertical edge,
  x = 140.4 um (11.07 um from the edge at 313.47 um). The strip left of P0
  is 140.4 um wide, from the bottom edge to P1 at y = 213.26 um.
- The upper copies stand 36 nm below the top edge, so that in MX their M4
  pins fall on the top's M4 tracks (y + 135 - 2 x 0.012 whole M4 pitches).
  With the layer's LEF offset in place of the track grid's origin they stood
  6 nm off the tracks, and the router found no access point on the 93 M4
  pins of the three MX copies.

A first estimate of about 490 x 327 um, for a slice of about 160 x 140 um,
left only narrow channels between the copies. The pin row on the top edge
and the access to the M4 pins take two strap steps and one, so the box comes
out about 7% larger in each direction.

=========================== ======================= ==========================
Quantity                    Value                   Source
=========================== ======================= ==========================
Box                         522.45 x 348.30 um      ``floorplan.tcl``
Notch                       x from 313.47, y below  0.6W, 0.5H on the grid
                            174.15
L area                      145,576 um²             W H - 0.4W 0.5H
Slices with halos           91,080 um²              4 x 165 x 138
Area left                   54,496 um²
Top's own cells, placed     347 um², 0.64%          x4-pl-3
=========================== ======================= ==========================

The strip and the channels are what identical copies in this L cost. The
utilization of the whole derivative (all cells over the L less the macros
and halos) waits for the slice's routed layout.

Slices
~~~~~~

=============== ============ ============================ ===========================
Copy            Orientation  Box (um)                     Pins face
=============== ============ ============================ ===========================
``u_slice[0]``  R0           140.4, 0 to 302.4, 135       lower band channel, notch
``u_slice[1]``  MX           0, 213.26 to 162, 348.26     central channel, P1-P2
                                                          channel
``u_slice[2]``  MX           183.6, 213.26 to 345.6,      central channel, P2-P3 gap
                             348.26
``u_slice[3]``  MX           356.4, 213.26 to 518.4,      arm channel, right edge
                             348.26
=============== ============ ============================ ===========================

Every copy is FIRM with a 1.5 um halo, and rows are cut around it. Only R0
and MX are used, so every copy keeps its M7 straps at the same x and net.

Pins
~~~~

=============================== ===== ===========================================
Edge                            Layer Ports
=============================== ===== ===========================================
Notch, vertical (x = 0.6W)      M4    P0 status and credit, y 139.7 to 155.6, then
                                      P1, y 156.1 to 171.9, every 11 tracks
Notch, horizontal (y = 0.5H)    M5    P2 status and credit, x 315.7 to 337.2, and
                                      P3, x 492.2 to 513.8, every 12 tracks
Left (x = 0)                    M4    ``credit_slot[0..3]`` from y 85.2, then
                                      ``scan_*`` to y 126.6
Top (y = H)                     M5    clocks, resets, ``irq`` and AXI, x 164.5 to
                                      177.9, every second track
=============================== ===== ===========================================

A pipeline's 31 pins (status, then credit, in bit order) follow the notch
from its lower end in pipeline order. P0 and P1 share the 34 um of the
vertical edge between P0's inner edge and the inner corner, which keeps
2.16 um free. P2 starts 2.16 um from the corner, and P3 ends under its own
slice's corner. M5 pins skip the tracks under the M5 strap columns, as in
the block.

Regions
~~~~~~~

=============== ============================== ===================================
Region          Box (um)                       Cells
=============== ============================== ===================================
P0, P1 ports    x 303.3 to 311.3, each beside  ``u_credit_port[p]`` and the
                its pins                       ``status_ready[p]`` gate
P2, P3 ports    y 176.3 to 184.3, each over    ``u_credit_port[p]`` and the
                its pins                       ``status_ready[p]`` gate
strobe ports    x 2.2 to 10.2, beside the      ``u_strobe_port[p]``
                credit-slot pins
control         x 12.3 to 138.9, y 0 to 211.8  AXI slave, global control, both
                                               reset synchronizers, and the cells
                                               that join them
=============== ============================== ===================================

Cells that synthesis leaves unnamed join the control group when one of their
neighbours on a net of up to 64 pins belongs to it. The 56 cells that reach
no group, and the buffers that placement adds, stay free in the channels.

Power grid
~~~~~~~~~~

The top's grid is the block's (M1 and M2 rails, M5 at 2.16 um, M7 at
10.8 um), drawn by the block's grid script, except that its M6 straps stand
every 2.16 um. The top's own cells gather around the clock root, global
control and the AXI slave at the upper end of the central channel, where
the block's M6 pitch of 4.32 um left 0.46% of static drop against the top's
0.1% share, and the denser M6 brings it to 0.37% (run record Four-pipeline
top sign-off). The grid script reads the top's settings through
``GRID_SETTINGS``. pdngen stops the
core straps at each slice, so ``straps.tcl`` draws every M7 strap column
again in one piece from the bottom edge, or from the notch over the arm, to
the top edge. The straps then run over the slices, each on a slice strap of
its own net, and are the top's supply pins. A check of both nets' grid
(every shape joined, the slices included) ends the step.

Routing
~~~~~~~

``blockages.tcl`` adds a routing obstruction over every slice on each layer
up to M7 that the abstract neither pins nor covers. The slice's abstract
obstructs all seven layers over its whole box, so it adds none. The router
reaches the slice pins from the channels.

Clock tree and scan
~~~~~~~~~~~~~~~~~~~

The slices stay sinks of the tree, which balances the top's registers
against the insertion delay of the slice's timing model (99 to 159 ps at SS
in slice-be-2). A BUFx16f beside each clock pin drives the wire from the top
edge to the tree's root, and tree buffers stand at most 40 um apart. In
x4-be-5, on slice-be-2's views and at 60 um, the top's register groups lay
within 22 ps of each other and 100 to 140 ps after the slices' clock pins
(run record Four-pipeline top placement). On slice-be-4's views 60 um left
335 ps of skew on core_clk and 40 um 143 ps (run record Four-pipeline top
sign-off).

The top stitches its own two chains after the first global placement:
chain 32 holds its 240 scan flops on ``clk`` and chain 33 its 138 on
``aclk``. Chains 0 to 31 pass from the left-edge pins to the slices as wired
in the RTL.

Checks
~~~~~~

============================== ============================================= ===========================
Target (``LEVEL=ecs_x4``)      What it holds                                 Bad input (test target)
============================== ============================================= ===========================
``pin-order-check``            status and credit pins on the notch's inner   P1's and P2's
                               edges, P0 and P1 on the vertical one, in      ``status_valid`` pins
                               pipeline order along the notch; the other     swapped
                               ports on their edges and layers; credit       (``pin-order-check-test``)
                               slots in pipeline order
``strap-check``                every M7 supply pin shape of every copy lies  ``u_slice[1]`` mirrored in
                               on top M7 straps of its own net and on none   x (``strap-check-test``)
                               of the other
============================== ============================================= ===========================

Both scripts exit 1 on a miss and 2 when they cannot read their inputs. The
pin check failed on its bad floorplan with three misses, the strap check on
its own with 30 (every supply pin shape of the mirrored copy).

``x4-layout-check`` holds the final DEF to the requirements' L (522.45 x
348.3 um), the notch's placement blockage and its routing blockages on M1 to
M7, no row or cell in the notch, the four copies fixed in R0 or MX on strap
steps, wiring on M1 to M7 alone and the top's chains 32 and 33 with every
scan flop, and then runs both scripts above on the same DEF.
``x4-layout-check-test`` makes it fail on u_slice[2] in MY, the notch's M3
blockage removed and a flop left out of chain 33.
