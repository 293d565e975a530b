Lingcod-ECS physical plan
=========================

The block is placed flat in ASAP7 on an L: a 3:2 box of width W and height H
with its lower-right 0.4W by 0.5H cut away for the fabric credit formatter.
The 48 SRAM macros stand in columns from the top and bottom edges, with logic
channels between them, and the status and credit pins sit on the two edges of
the notch. The floorplan scripts are ``flow/floorplan.tcl``,
``flow/macros.tcl``, ``flow/pins.tcl``, ``flow/fences.tcl``, ``flow/pdn.tcl``
and ``flow/taps.tcl``, with their settings in ``flow/floorplan.cfg.tcl``.
They find the macros and ports by name pattern and master, and derive every
coordinate below from W, H and the macro sizes.

.. image:: images/ecs_floorplan.png

The picture shows the placement of the flow's placement stage at W = 369 um
(``make place``, drawn by ``flow/picture.tcl``).

Outline
-------

The 48 macros cover 30,937 um², or 38,361 um² with their 1.5 um halos. At the
estimate of 10,000 to 14,000 um² of standard cells, 63% utilization of the
area left by the macros asks for 15,900 to 22,200 um² more, and since the L is
0.8 of its box, that gives a box of about 330 by 220 um.

The row budget of the square sets a lower bound that the areas do not see.
The square must hold the macros of P0, P1 and P2 in five columns (149.88 um
with halos) and four channels of at least 14 um, so 0.6W must reach
205.88 um and W at least 343.1 um (H 228.8 um). At 330 by 220 um the square
is 198 um wide and ``flow/floorplan.tcl`` stops with that figure. The first
full synthesis gave 18,200 um² of cells, and after scan, repair and taps the
placed block holds 22,306 um² after scan and repair, which at 63% asks for a
box of about 369 by 246 um. That is above the bound, so utilization sets the outline again.

=========================== ========================= =====================
Quantity                    Value                     Source
=========================== ========================= =====================
Box (settings)              369 x 246 um              ``floorplan.cfg.tcl``
Box (built)                 369.09 x 246.24 um        five sites, two rows
Notch                       x from 221.454, y below   0.6W, 0.5H on the grid
                            123.12
L area                      72,708 um²                floorplan check
Macros with halos, in die   37,087 um²                floorplan check
Area left                   35,621 um²                floorplan check
Cells after placement       22,306 um², 62.6%         ``make check-floorplan``
Row budget bound            W >= 343.1 um             ``floorplan.tcl``
=========================== ========================= =====================

The width steps by five sites (0.27 um) so that 0.6W lies on a site, and the
height by two rows (0.54 um) so that 0.5H lies between rows. The die and the
core are the box. Rows end at the notch's vertical edge, and the row on the
notch's horizontal edge is cut as well, because its lower rail would stand
half in the notch's blockage. The notch has a placement blockage and routing
blockages on M1 to M7, with no spacing asked, so that pins and wires meet its
edges as they meet the die edge. The hand-off abstract describes the L
itself.

Macro arrangement
-----------------

A heap cluster is its leaf macro (256x128) and its level-4 macro (64x256)
facing each other across one channel, which holds those two stages, with its
three level-3 macros (32x46) at the channel's end. The square is built from
columns that run the full height, so that P0's cluster in the bottom band and
P2's in the top band share one channel and meet at its middle.

========== ================ ================================================
Column     x (um)           Contents, bottom to top
========== ================ ================================================
leaf       0 to 18.2        P0 E leaf, level-3 stacks of P0 E and P2 E, strip
                            for the left-edge pins, P2 E leaf (pins right)
channel 1  18.2 to 36.1     P0 E and P2 E stages
level 4    36.1 to 72.4     P0 E, P0 F, two level-3 rows, P2 F, P2 E
channel 2  72.4 to 90.3     P0 F and P2 F stages
leaf pair  90.3 to 129.7    P0 F and P2 F leaves with their level-3 stacks
                            (pins left), back to back with the P1 E and P1 F
                            leaves and theirs (pins right)
channel 3  129.7 to 147.6   P1 stages and logic
level 4,   147.6 to 203.6   P1 E level 4, P1 bank 0, the third level-3
table                       macros of P1 E and P1 F, P1 bank 1, P1 F level 4
                            (pins left), back to back with P0 banks 0 and 1
                            and P2 banks 0 and 1 (pins right)
zone       203.6 to 221.5   ports, flow-table logic and egress of P0 and P1;
                            above the notch it widens to 227.4 for P2 and the
                            AXI slave
========== ================ ================================================

The arm (x 221.5 to 369.1, y above 123.1) holds P3: its two flow-table banks
facing the upper zone, then its E leaf, a 23.9 um channel, its level-4 pair
(E above, facing left; F below, facing right), a second 23.9 um channel and
its F leaf flush with the right edge. Its level-3 macros stand in two stacks
under the leaves and two single macros under the level-4 pair, all facing the
feet of the channels, where P3's logic and port registers lie along its pins.

- Leaves, level-4 macros and banks are flush with the top or bottom edge, and
  the leftmost column and P3's F leaf with the left and right edges.
- A stack of two level-3 macros steps by 11.28 um, a whole number of M4
  pitches that leaves the 72 nm that their wide M4 obstructions need.
- The three macros of a level-3 node word stand on both sides of their
  channel's end: two in the stack, the third across the channel.
- Every macro is R0 (pins west) or MY (pins east), its origin on a site in x
  and on the M4 pitch in y, so that its pins lie on M4 tracks. All are FIRM.
- P1's flow-table banks face channel 3, the others face the zone next to
  their pipeline's status ingress.

The channels of the square are (0.6W - 149.88) / 4 wide, 17.9 um at W =
369 um. Rows are cut 1.5 um around every macro, and row pieces narrower than
14 um are dropped, since they would get no tap. A free strip at least 21 um
high crosses the square between the bands, and one of about 11 um runs under
the arm's macros.

Regions
-------

``flow/fences.tcl`` makes exclusive regions for the port registers and for
the AXI slave and global control. Synthesis keeps the names of registers
only, so the groups start from the registers that match each pattern, and
every other cell then joins the group that most of its neighbours belong to.

=============== ============================== ===============================
Region          Box (um, at W = 369)           Cells
=============== ============================== ===============================
strobe ports    2.2 to 36.1, y 111.0 to 135.3  ``u_strobe_port[p]``
credit ports 0  203.6 to 219.3, beside P0 pins ``u_credit_port[0]``
credit ports 1  203.6 to 219.3, beside P1 pins ``u_credit_port[1]``
P2 ports        221.5 to 244.8, y 125.3 to     P2 status register and
                137.3                          ``u_credit_port[2]``
credit ports 3  beside P3 pins, y 125.3 to     ``u_credit_port[3]``
                133.3
control         203.6 to 227.4, top, at a      ``u_axi``, ``u_global``
                third of full density
=============== ============================== ===============================

Every region stops 2.16 um short of an edge with pins, so that the port
buffers that the flow adds later find rows there. Fences for the pipelines
are drawn too (setting ``pipeline_fences``): P0 takes the bottom of the
square left of channel 3 and the bottom of the zone, P1 channel 3, the pockets
of its level-4 column and the middle of the zone, P2 the top of the square and
the upper zone, P3 the arm. They are off. With them the trial placements of
the full netlist overflowed at global route by 826 to 1,867 tracks, and P0
and P2 filled 77% and 74% of their rows before scan and repair, against 102
tracks without them. The port and AXI regions alone gave 121 tracks, and
global control held with the AXI slave gave 504, so global control stays free
of the control box.

Pins
----

================================ ===== ============================================
Edge                             Layer Ports, placed at W = 369
================================ ===== ============================================
Left (x = 0)                     M4    ``credit_slot[0..3]`` from the bottom, then
                                       ``scan_*``, y 119.8 to 126.4
Top (y = H)                      M5    clocks, resets, ``irq``, AXI, x 207.5 to
                                       227.2
Notch, vertical (x = 0.6W)       M4    P0 status and credit, y 35.3 to 52.6, then
                                       P1, y 96.9 to 114.2
Notch, horizontal (y = 0.5H)     M5    P2 from the inner corner, x 222.5 to 243.8,
                                       then P3, x 269.9 to 291.3
================================ ===== ============================================

A pipeline's 31 pins (status, then credit, in bit order) stand every 12
tracks. The left and top edges have room only where no macro meets them, so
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
32x46. An estimate on the flow's placement at W = 369 um, with typical
libraries, an activity of 0.2 on every net and no clock tree, gave a worst
static drop of 5.1 mV on VDD and 5.4 mV on VSS with sources every 20 um,
against 12.6 mV (2% of 0.63 V). With sources every 43.2 um VSS reached
15.2 mV, so the 20 um pitch is needed.

Taps
----

``flow/taps.tcl`` puts TAPCELL_ASAP7_75t_R at both ends of every row piece
and every 25 um along it, so no point of a row lies more than about 25 um from
a tap in its own row, within the kit's 30 um.

Checks
------

``scripts/check_floorplan.py`` reads a placed DEF, the platform's LEFs and
``flow/floorplan.cfg.tcl``. It holds the block to the outline and notch (no
rows, cells or supply wires in it, blockages on M1 to M7), the macros (fixed,
legal orientation, halo of 1.5 um, no overlap, pins on M4 tracks, 14 um of
rows on the pin side), the keep-outs, the pin edges, layers and pipeline
order, and the routing layers. It reports the utilization and fails when it
is above the target, or not within a point of it once ``outline_frozen`` is 1.
It exits 1 on any miss and 2 when it cannot read its inputs. On the flow's
placement at W = 369 um it passes.

``tests/cases/make_bad_floorplan.py`` writes ``bad_floorplan.def``, which
breaks each rule once. The check was seen to fail on it with exit 1 and 24
misses, one for each fault written into it.
