Lingcod-ECS physical plan
=========================

The block is placed flat in ASAP7 on an L: a 3:2 box of width W and height H
with its lower-right 0.4W by 0.5H cut away for the fabric credit formatter.
With two pipelines the 24 SRAM macros stand in the square left of the notch,
P0's on the bottom edge and P1's on the top edge, with logic channels between
their columns. The arm over the notch holds no macros and takes the logic of
both pipelines that does not belong to a heap. The status and credit pins sit
on the two edges of the notch, P0 on the vertical edge and P1 on the
horizontal edge.

The floorplan scripts are ``flow/floorplan.tcl``, ``flow/macros.tcl``,
``flow/pins.tcl``, ``flow/fences.tcl``, ``flow/pdn.tcl`` and
``flow/taps.tcl``, with their settings in ``flow/floorplan.cfg.tcl``. They
find the macros and ports by name pattern and master, and derive every
coordinate below from W, H and the macro sizes. Figures are from run
placement-7 (``make place``) unless another run is named.

.. image:: images/ecs_floorplan.png

Outline
-------

The box is set by the row budget of the square, not by the utilization
target. The square must hold one row of P0's macros in five columns
(130.16 um with halos), two channels and a zone beside the notch pins, each
at least 14 um wide, so 0.6W must reach 172.16 um and W at least 286.9 um.
We take W = 288 um and H = 192 um.

At the utilization target the box would be smaller. Placement-7 holds
11,416 um² of cells, which at 63% need 18,121 um² of rows. With 18,316 um² of
macros and halos the L comes to 36,437 um² and the box to about 261 by
174 um. That square is 157 um wide, less than the columns and channels
alone, and its height leaves no strip between the two rows of macros. At
W = 288 um the utilization is 43.9%. The target of 63% at this box needs
16,374 um² of cells, so the outline cannot meet it at RTL freeze with this
arrangement unless the cell area grows by 43%. This is an open item of the
plan (see Open items).

=========================== ========================= =====================
Quantity                    Value                     Source
=========================== ========================= =====================
Box (settings)              288 x 192 um              ``floorplan.cfg.tcl``
Box (built)                 288.09 x 192.24 um        five sites, two rows
Notch                       x from 172.854, y below   0.6W, 0.5H on the grid
                            96.12
L area                      44,306 um²                floorplan check
Macros with halos, in die   18,316 um²                floorplan check
Area left                   25,990 um²                floorplan check
Cells after placement       11,416 um², 43.9%         floorplan check
Row budget bound            W >= 286.9 um             ``floorplan.tcl``
=========================== ========================= =====================

The width steps by five sites (0.27 um) so that 0.6W lies on a site, and the
height by two rows (0.54 um) so that 0.5H lies between rows. The die and the
core are the box. Rows end at the notch's vertical edge, and the row on the
notch's horizontal edge is cut as well, because its lower rail would stand
half in the notch's blockage. Rows also stop 2.16 um (8 rows) short of the
inner corner on both sides (see Trial placements). The notch has a placement
blockage and routing blockages on M1 to M7, with no spacing asked, so that
pins and wires meet its edges as they meet the die edge. The hand-off
abstract describes the L itself.

Macro arrangement
-----------------

A heap cluster is its leaf macro (256x128) and its level-4 macro (64x256)
facing each other across one channel, which holds those two stages, with its
three level-3 macros (32x46) stacked on the level-4 macro at the channel's
inner end. Each column of the square carries one macro of P0 on the bottom
edge and the matching macro of P1 on the top edge, so both pipelines share
the channels and meet in the strip between them.

============ ================ ===============================================
Column       x (um)           Contents
============ ================ ===============================================
E leaves     0 to 18.2        P0 and P1 E leaves (pins right)
channel E    18.2 to 32.5     E stages of both pipelines
E level 4    32.5 to 68.7     P0 and P1 E level-4 macros with their level-3
                              stacks (pins left)
F level 4    68.7 to 104.9    P0 and P1 F level-4 macros with their level-3
                              stacks (pins right)
channel F    104.9 to 119.2   F stages of both pipelines
F leaves     119.2 to 138.9   P0 and P1 F leaves (pins left)
flow tables  138.9 to 158.6   P0 banks 0 and 1 at the bottom, P1 banks 0 and
                              1 at the top (pins right)
zone         158.6 to 172.9   P0's ports and flow-table logic, and above the
                              strip P1's, next to the arm
============ ================ ===============================================

- Leaves, level-4 macros and banks are flush with the top or bottom edge, and
  the E leaves with the left edge.
- A level-3 stack steps by 11.28 um, a whole number of M4 pitches that
  leaves the 72 nm that the macros' wide M4 obstructions need.
- Between the two level-3 stacks of each row lies a pocket of rows 54 um wide
  above the level-4 macros, open to the strip.
- Every macro is R0 (pins west) or MY (pins east), its origin on a site in x
  and on the M4 pitch in y, so that its pins lie on M4 tracks. All are FIRM.
- The banks of both pipelines face the zone, next to their status ingress.

The two channels and the zone share what the columns leave, (0.6W - 130.16)
/ 3 each, 14.23 um at W = 288 um. Rows are cut 1.5 um around every macro,
and row pieces narrower than 14 um are dropped, since they would get no tap.
The strip between the two rows of macros runs from y = 88.50 to 103.74 um.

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
P0 ports        158.6 to 170.7, y 35.3 to 52.6 P0 status register and
                                               ``u_credit_port[0]``
P1 ports        179.9 to 201.2, y 98.3 to      P1 status register and
                106.3                          ``u_credit_port[1]``
strobe ports    2.2 to 10.2, y 88.5 to 103.7   ``u_strobe_port[p]``
control         158.6 to 187.1, top, at a      ``u_axi``
                third of full density
=============== ============================== ===============================

Every region stops 2.16 um short of an edge with pins, so that the port
buffers that the flow adds later find rows there. Global control stays free,
since its buses run to both pipelines and to the AXI slave.

Fences for the pipelines are drawn too (setting ``pipeline_fences``). P0
takes the square below the strip and P1 the square above it and the arm. They
are off, because P0's logic does not fit below the strip at this box. In run
placement-6 its fence held 4,885 um² of synthesized cells in 5,718 um² of
rows (85%), 94.6% after the scan swap, and detailed placement failed 4,775
sites short. P1's fence was at 29%. Without the fence, P0's flow state
register and tag unit are placed in the arm next to the inner corner.

Pins
----

================================ ===== ============================================
Edge                             Layer Ports, placed in placement-7
================================ ===== ============================================
Left (x = 0)                     M4    ``credit_slot[0..1]`` from the bottom, then
                                       ``scan_*``, y 92.9 to 99.3
Top (y = H)                      M5    clocks, resets, ``irq``, AXI, x 164.9 to
                                       184.6
Notch, vertical (x = 0.6W)       M4    P0 status and credit, y 35.3 to 52.6
Notch, horizontal (y = 0.5H)     M5    P1 status and credit, x 179.9 to 201.2
================================ ===== ============================================

A pipeline's 31 pins (status, then credit, in bit order) stand every 12
tracks. P0's pins face its flow-table banks across the zone. P1's start 7 um
(half a channel) from the inner corner, the point of the arm nearest to its
macros. The left and top edges have room only where no macro meets them, so
their pins stand every 2 and 3 tracks. M5 pins skip the tracks under the
columns of the core grid's M5 straps, which pdngen would otherwise end too
close to them. Pins on the notch are placed with explicit locations on the
L's boundary.

Power grid
----------

========= ======= ======== ============ =======================================
Layer     Width   Pitch    Direction    Use
========= ======= ======== ============ =======================================
M1, M2    0.018   0.54     horizontal   rails on the rows
M5        0.12    2.16     vertical     core straps, and straps over each macro
                                        that join its M4 rails
M6        0.288   8.64     horizontal   core straps
M7        0.544   10.8     vertical     core straps, the block's supply pins
========= ======= ======== ============ =======================================

Vias join M1 to M2, M2 to M5, M4 to M5 over the macros, M5 to M6, and M6 to
M7 with a cut pitch of 0.34 by 0.08 um, which the kit's deck needs. The macro
grid's halo is a third of the rows' halo, so that the core straps still reach
the rails next to a macro. The grid leaves the notch alone, and the supply pins
keep only the M7 straps, so M8 and M9 belong to the chip.

IR analysis feeds each M7 strap where the chip's M8 straps cross it. The
integration notes (Power grid) assume M8 straps of each net every 20 um. The
macros draw 2.0 mW per 256x128 or 64x256, 1.0 mW per 256x64 and 0.4 mW per
32x46. The only estimate so far was made at four pipelines, on run
placement-3 at W = 369 um, with typical libraries, an activity of 0.2 on
every net and no clock tree. It gave a worst static drop of 5.1 mV on VDD and
5.4 mV on VSS with sources every 20 um, against 12.6 mV (2% of 0.63 V), and
15.2 mV on VSS with sources every 43.2 um. It has not been repeated at two
pipelines.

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

Checks
------

``scripts/check_floorplan.py`` reads a placed DEF, the platform's LEFs and
``flow/floorplan.cfg.tcl``. It holds the block to the outline and notch (no
rows, cells or supply wires in it, blockages on M1 to M7), the macros (fixed,
legal orientation, halo of 1.5 um, no overlap, pins on M4 tracks, 14 um of
rows on the pin side), the keep-outs, the pin edges and layers, the strobe
order, the start of the horizontal edge's pins within a channel of the inner
corner, the top pins within 0.1W of the corner, and the routing layers. It
reports the utilization and fails when it is above the target, or not within
a point of it once ``outline_frozen`` is 1. It exits 1 on any miss and 2 when
it cannot read its inputs. On placement-7 it passes.

``tests/cases/make_bad_floorplan.py`` writes ``bad_floorplan.def``, which
breaks each rule once. The check was seen to fail on it with exit 1 and 24
misses. Some faults give more than one miss (a macro that overlaps another
also faces it across less than 14 um and faces no rows).

Open items
----------

- The utilization target of 63% cannot be met at the row budget's smallest
  box (43.9% in placement-7). Meeting it needs a smaller square, which needs
  some of the square's macros moved into the arm or stood in interior
  columns, and that must be settled before RTL freeze.
- The pipeline fences do not fit P0 at this box, so only the port registers
  and the AXI slave are fenced.
- The IR estimate is from four pipelines.
