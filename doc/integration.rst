Lingcod-ECS integration notes
=============================

Lingcod-ECS is one flat hard block in ASAP7 on an L-shaped outline. It
routes its signals on M2 to M7, brings its supply out as M7 straps, and
leaves M8 and M9 to the chip. The chip supplies two aligned clocks, two
asynchronous resets, an M8 grid over the block, and the port timing below.
Function, ports and registers are given in the Lingcod-ECS specification and
the Lingcod-ECS interface.

The block was signed off at commit 13ece1c in run signoff-6, and again in
release 1.0 (commit dfe5d05, run signoff-7), whose sign-off figures and
record equal signoff-6's. Release 1.1 (commit 4cb3c54, run signoff-9) is the
same block after an area recovery, and the section Changes in release 1.1
gives every figure that it moved. Release 1.2 (commit e8fd401, runs signoff-11
and signoff-12) changes the AXI slave's answer at a core reset, and the
section Changes in release 1.2 gives what moved. The RTL of this commit
carries the admission-register mend: its block views come from backend-14
(signoff-13, SIGNOFF PASS) and its ECO views from eco-37 (signoff-14, SIGNOFF
OPEN, so the ECO is not signed off), and figures named for release 1.2 and
earlier runs are those releases'. Every other figure in these notes is from
signoff-6's database unless another run is named. Figures marked "hand-off check" come from ``make handoff-check`` on
the layout of backend-10, which times the hand-off netlist, SPEF and SDC in
fresh sessions with the flow's parasitics. signoff-6 rebuilt that layout
exactly, and its netlist, SPEF, LEF and timing models are equal byte for
byte to the hand-off views of backend-10.

Changes in release 1.2
----------------------

Release 1.2 keeps the outline, the pins, the macro placement, the register
map and the port budgets of release 1.1. What changed at the ports is the
answer to an AXI access that meets a reset:

- An access whose response is formed while the core is in reset is answered
  SLVERR, a read returns 0 and a write has no effect. In release 1.1 an
  access with its handshake at ``clk`` edge k-1 of a core reset, in the
  alignment where edge k+1 falls on ``aclk``, was answered OKAY in cycle k+3,
  after the reset had cleared what it wrote (design review, T1).
- An AXI reset answers an access whose handshake came by ``aclk`` edge k in
  cycle k+2, and drops a write that was half taken or a handshake at k+1;
  a core write taken at k+1 still acts (T2). The response comes 4 ``clk``
  cycles after the handshake edge, not 4 ``aclk`` cycles (T3).
- The interface (Transfers that meet a reset) states the outcome of every
  access, status message and strobe that meets a reset, in each alignment,
  and the edge at which each write acts. Software that restores its
  registers after CORE_RESET and repeats any access answered SLVERR loses
  nothing.

For verification, the bench now checks exactly these outcomes, fails by its
exit status, and checks the flow-table and heap macros' access frame.

The ECO's synthesis runs at low effort, its hold repair keeps the setup
margin of the paths it lengthens, its new cells are repaired to 25 ps of
setup on the routed wires, and its route stage frees only the wired nets
that new pins or router faults need (run records ECO rerouted nets and
Release 1.2). Figures from signoff-11 (block) and signoff-12 (ECO):

================================== ================== ==================
Figure                             Release 1.1        Release 1.2
================================== ================== ==================
Synthesized cells                  81,681             81,751
Routed cells                       96,948             95,735
Routed cell area                   14,425 um²         14,384 um²
Routed utilization over the L      70.0 %             69.8 %
Power, workload at TT              139.6 mW           139.0 mW
SRAM macros, clock, registers      104.3, 10.2, 14.1  104.3, 9.7, 14.2
``clk`` mean arrival, SS TT FF     216.7 168.4 143.8  212.2 164.5 139.3
``aclk`` mean arrival, SS TT FF    239.0 183.4 153.0  218.8 168.1 140.3
Port-register offset, worst mode   11.2 ps            11.2 ps
Clock-pin slew at TT               41.9 ps            43.7 ps
Setup at SS, block and ECO         +38.6, +22.6 ps    +38.0, +26.1 ps
Hold at FF, block and ECO          +12.0, +12.0 ps    +12.8, +12.8 ps
ECO cells added, nets rerouted     1,397, 3,722       1,412, 3,203
================================== ================== ==================

Arrivals are in ps. The Liberty check passed on both levels; its most
pessimistic arc is now ``axi_wdata[18]`` setup at -3.93 ps, of the kind
traced under Pessimism of the axi_wdata setup arcs.

Changes in release 1.1
----------------------

Release 1.1 recovers area and placement timing at the released outline,
pins and macro placement, and keeps every port, register address and
function (run record Area recovery). F's heap keeps the active bits of its
level-2 entries (specification, Heaps), synthesis runs at high effort, the
scan chains are reordered by clock leaf after the tree, and the relief
blockages at the notch's inner corner reach 16 um above the notch. The port
budgets and the external delays are unchanged. Figures from signoff-9 unless
named:

================================== ================== ==================
Figure                             Release 1.0        Release 1.1
================================== ================== ==================
Synthesized cells                  89,444             81,681
Routed cells                       106,674            96,948
Routed cell area                   15,112 um²         14,425 um²
Routed utilization over the L      73.3 %             70.0 %
Power, workload at TT              139.7 mW           139.6 mW
SRAM macros, clock, registers      104.3, 10.1, 14.0  104.3, 10.2, 14.1
Static IR drop, VSS and VDD        1.86 %, 1.82 %     1.86 %, 1.82 %
``clk`` mean arrival, SS TT FF     219.6 171.5 146.7  216.7 168.4 143.8
``aclk`` mean arrival, SS TT FF    226.0 173.8 145.0  239.0 183.4 153.0
Port-register offset, worst mode   15.1 ps            11.2 ps
Clock-pin slew at TT               44.2 ps            41.9 ps
Scan chains, shortest and longest  114 and 501        114 and 502
================================== ================== ==================

Arrivals are in ps, release 1.0's from signoff-6. The reorder keeps each
chain's ports, first and last flop and length, and changes only the order
inside. Chain lengths grew by one flop at most, with the 40 level-2 active
bits and their copies. The relief blockages are (153.838, 81.91) to (161.838,
105.91) beside the notch's vertical edge and (161.838, 89.91) to (169.838,
105.91) above its horizontal edge.

Changes since signoff-5
-----------------------

The RTL now parks stale roots of E and orders equal start tags by a rank
(run record Parking and ranks). The outline, the pins and the macro
placement did not change, and neither did the port budgets.

- The FLOW_RECORD tag field now also shows a parked flow's saved tag
  (Lingcod-ECS specification, Flow table). The register map is otherwise
  unchanged.
- The routed cells grew from 13,029 um² (signoff-5) to 15,112 um², so the
  routed utilization is 73.3% of the area left by the macros and their
  halos. This misses the 63% target at the frozen outline and is a listed
  miss of the floorplan check, which accepts up to 74% (signoff-6).
- Two soft placement blockages relieve the notch's inner corner (see Outline
  and layers).

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/block`` and lists their
checksums in ``SHA256SUMS`` there. The logs of the sessions that wrote them
are in its ``logs`` folder.

====================== ==================================================
File                   Content
====================== ==================================================
``ecs.gds``            layout, with the 24 SRAM macros as empty cells
``ecs.lef``            abstract of the L, pins and obstructions
``ecs_slow.lib``       timing model at SS (0.63 V, 100 °C)
``ecs_fast.lib``       timing model at FF (0.77 V, 0 °C)
``ecs.v``              final netlist, without fill and tap cells
``ecs.spef``           parasitics of the final layout
``ecs_func_slow.sdc``  func mode, port budgets resolved at SS
``ecs_func_fast.sdc``  func mode, port budgets resolved at FF
``ecs_shift_slow.sdc`` shift mode, port budgets resolved at SS
``ecs_shift_fast.sdc`` shift mode, port budgets resolved at FF
====================== ==================================================

- The flow extracts one set of parasitics, because the kit has one set of
  RC rules, and the same SPEF serves both corners.
- Each timing model was written in a session with only its corner loaded,
  from the func constraints without ``set_driving_cell``, so the input driver
  is not counted into its arcs.
- The SDC files stand alone. The flow's own constraints place the port
  budgets against the clock tree with a helper of the sign-off command, which
  is not part of the hand-off. The hand-off SDC has those budgets resolved to
  plain numbers, one file for each mode and corner (see Port budgets).

Outline and layers
------------------

The block is a box of 269.73 by 179.82 um (48,502.8 um²) with its lower-right
corner cut away. The fabric credit formatter is placed in that notch.

==================== ===================================================
Item                 Coordinates (um), origin at the lower-left corner
==================== ===================================================
L outline            (0, 0), (161.838, 0), (161.838, 89.91),
                     (269.73, 89.91), (269.73, 179.82), (0, 179.82)
Notch                x from 161.838 to 269.73, y from 0 to 89.91
L area               38,802.3 um²
==================== ===================================================

- The abstract describes the L itself as an overlap polygon. Its
  obstructions cover M1 to M7 and the threshold-implant layers inside the L
  only, so the notch is free on every layer.
- Our own database is the box with the notch blocked for placement and, from
  0.1 um inside its edges, for routing on M1 to M7. That blockage is not part
  of the abstract.
- Two soft placement blockages 8 um wide keep global placement's cells away
  from the notch's inner corner, where the router left 46 faults in
  backend-9. One is (153.838, 81.91) to (161.838, 105.91) beside the notch's
  vertical edge, the other (161.838, 89.91) to (169.838, 105.91) above its
  horizontal edge (16 um above the notch since release 1.1). Taps and edge cells stay in them. They do not block
  routing and are not part of the abstract.
- The chip may route M8 and M9 over the whole block.

Pins
----

Signal pins stand on M4 on vertical edges and on M5 on horizontal edges.
Each is a shape 0.024 um wide that reaches 0.2 um into the block from the
edge. Within each group the bits are in order, and the exact centre of every
pin is in the abstract. The tables below are generated from the final DEF by
``scripts/pin_table.py`` (``make pin-table RUN=signoff-6``). They list each run
of one bus with the first and last centre along its edge, and the pitch, which
is wider where the M5 pins skip the columns of the block's M5 straps.

.. include:: integration_pins.rst

The M7 straps of both nets stand every 10.8 um, VSS 0.672 um left of VDD. Over
the square left of the notch they run the full height of the block, and over
the arm from just above the notch to the top edge.

Power grid
----------

The grid runs from the M1 and M2 followpins up to the vertical M7 straps,
which are the block's VDD and VSS pins. The chip's M8 straps run horizontally
across them, and a via joins each crossing of two straps of one net.

We assume that the chip grid has VDD and VSS straps on M8 every 20 um over
the whole L, the macros included, the first 10 um above the bottom edge.
Every M7 strap is then fed every 20 um along its length. IR analysis feeds
the grid at those crossings, 185 points for each net.

- Static drop is 1.86% (13.0 mV) on VSS and 1.82% (12.7 mV) on VDD, against
  a limit of 2% for each rail, both at the level-3 SRAM stacks of pipeline
  0's eligibility heap (signoff-6).
- This is the block's own drop from the crossings to the cells and macros.
  The drop of the chip's M8, M9 and bumps adds to it and is the chip's to
  budget.
- A coarser M8 pitch or fewer crossings void the figure, which must then be
  run again with ``scripts/power_sources.py`` at the new pitch.
- The macros' power, in this figure and in the one below, comes only from
  their typical-only Liberty views and the sign-off limits, which give 2.0 mW
  per 256x128 or 64x256, 1.0 mW per 256x64 and 0.4 mW per 32x46. Both
  figures are therefore estimates.

Power
-----

Sign-off's power check reads 139.7 mW in func mode at the typical corner,
with the activity of the testbench's workload run (``test=workload``, 25.8 us
of operation, signoff-6).

======================== ==========
Part                     Power (mW)
======================== ==========
Total                    139.7
SRAM macros              104.3
Clock network            10.1
Registers                14.0
Other logic              11.3
Leakage, included above  3.4
======================== ==========

The macro share is an estimate (see Power grid). The activity comes from a
run without cell delays, so glitch power is left out.

Clocks
------

``clk`` (851 ps, 1.175 GHz) and ``aclk`` (1,702 ps) come from one source.
At the pins every rising edge of ``aclk`` coincides with every second rising
edge of ``clk``. Which ``clk`` edges carry an ``aclk`` edge is free, and the
block takes no phase signal. Both clocks must run during a reset. In shift
mode both pins carry the tester's 100 MHz clock, driven in phase.

We time the two as synchronous clocks with no synchronizers between them, so
their alignment at the pins is a budget. The constraints carry 25 ps of setup
and 8 ps of hold uncertainty on every path, those between the clocks
included, and no further term for the alignment. With the hand-off SDC the
worst paths between the clocks leave this room, as ``make handoff-check``
reads it on each current layout (block backend-14, ECO eco-37, and the
four-pipeline top ``ecs_x4`` x4-be-8 on slice-be-5's views):

===================================== ================ ================ ================
Misalignment at the pins              Block, SS / FF   ECO, SS / FF     ecs_x4, SS / FF
===================================== ================ ================ ================
``aclk`` late, hold from clk to aclk  55.0 / 14.3 ps   56.5 / 15.2 ps   132.2 / 42.8 ps
``aclk`` early, hold from aclk to clk 117.1 / 43.2 ps  116.9 / 42.3 ps  114.3 / 50.0 ps
Either way, setup                     273.8 / 522.8 ps 274.2 / 521.2 ps 151.5 / 480.7 ps
===================================== ================ ================ ================

So at FF ``aclk`` may rise at most 14.3 ps after its ``clk`` edge at the pins
of the block (15.2 ps on the ECO), beyond the 8 ps of hold uncertainty, and
at most 42.3 ps before it. The 20 ps in either direction that these notes
planned before layout is not met on the late side. The derivative's top
leaves 42.8 ps late and 50.0 ps early at FF.

The tree is built inside the block. The mean clock arrival at the registers
is the block's insertion delay, and the arcs of the timing models include
it (``clk`` to ``credit_valid[0]`` takes 338 to 372 ps into 10 fF at SS,
depending on the edge and arc).

=========== ======== ======== ========
Clock       SS (ps)  TT (ps)  FF (ps)
=========== ======== ======== ========
``clk``     219.6    171.5    146.7
``aclk``    226.0    173.8    145.0
=========== ======== ======== ========

Register clock skew is 31.6 ps. The registers on port paths lie within
11.8 ps of their clock's mean arrival in func mode, against 42.6 ps allowed,
and within 15.1 ps in shift mode. The clock-pin slew is at most 44.2 ps at
the typical corner (all signoff-6).

Port budgets
------------

The block's share is the period less the external delay. The minimum
external delay is 0 on every port. Budgets count from the mean clock arrival
at the block's port registers, and the setup uncertainty (25 ps) and hold
uncertainty (8 ps) come out of the block's own share.

================================= ===== ========== ======== ======
Ports                             Clock Direction  External Block
================================= ===== ========== ======== ======
``status_valid``, ``status_data`` clk   in         340 ps   511 ps
``status_ready``                  clk   out        340 ps   511 ps
``credit_valid``, ``credit_data`` clk   out        380 ps   471 ps
``credit_slot``                   clk   in         425 ps   426 ps
AXI4-Lite inputs                  aclk  in         850 ps   852 ps
AXI4-Lite outputs, ``irq``        aclk  out        850 ps   852 ps
Scan ports (shift mode)           10 ns in and out 4 ns     6 ns
================================= ===== ========== ======== ======

Every input is assumed to be driven by a BUFx2_ASAP7_75t_R and every output
to drive 10 fF, wire included. A weaker driver or a larger load voids the
budgets. Every port goes directly to or from a flop placed near its pin, and
the ready outputs pass one gate after it.

The hand-off SDC gives each budget as a plain delay against the clock at the
pin, with the clocks propagated. Each clock's budgets count from the register
whose arrival lies nearest the mean. Its late arrival is added to the input
``-max`` delays and its early arrival to the input ``-min`` delays, and its
early and late arrivals are taken off the output ``-max`` and ``-min`` delays,
as the timer applies them. For ``credit_slot`` at SS this gives
``-max 663.130`` and ``-min 196.518`` in the hand-off SDC of backend-10.

====== ====== ========== ========= ====================================================
Clock  Corner Early (ps) Late (ps) Reference register
====== ====== ========== ========= ====================================================
clk    SS     196.518    238.130   ``u_pipe[1].u_pipeline.u_tag.profile[242]$_SDFFE_PP0P_``
aclk   SS     211.947    241.664   ``u_axi.wdata_held[16]$_DFFE_PP_``
clk    FF     131.657    156.356   ``u_pipe[1].u_pipeline.u_egress.empty_strobes[12]$_SDFFE_PP0P_``
aclk   FF     136.261    154.245   ``u_axi.wdata_held[8]$_DFFE_PP_``
====== ====== ========== ========= ====================================================

The flow's constraints treat the register outside as one clocked at that
reference register, so an output path gets back the clock tree that its
launching register shares with it as reconvergence credit. Plain numbers have
no such register, so with the hand-off SDC an output path's slack is lower by
that credit. The largest is 24.3 ps in func mode (``axi_arready`` at SS) and
29.5 ps in shift mode (``scan_out[31]`` at SS). Input paths and every other
path time alike. The worst port paths with the hand-off SDC are (hand-off
check):

==================== ============================= =============================
Check                SS                            FF
==================== ============================= =============================
Input setup (func)   ``credit_slot[0]``, 170.3 ps  ``credit_slot[1]``, 290.3 ps
Input hold (func)    ``status_data[27]``, 43.2 ps  ``status_data[27]``, 12.9 ps
Output setup (func)  ``status_ready[0]``, 81.2 ps  ``status_ready[1]``, 262.7 ps
Output hold (func)   ``credit_valid[1]``, 90.4 ps  ``credit_valid[1]``, 30.6 ps
Input hold (shift)   ``status_data[27]``, 43.2 ps  ``status_data[27]``, 12.9 ps
==================== ============================= =============================

The resets are left out of the input setup row (see Resets). The worst scan
input hold in shift mode is ``scan_in[20]`` at FF, 22.2 ps.

Resets
------

``rst_n`` (core) and ``aresetn`` (AXI) are active low and asynchronous. They
need no timing relation to the clocks and may be asserted alone or together,
in any order. Each reaches only the first stage of a two-flop synchronizer in
its own domain. The constraints bound that path to 851 ps and leave its hold
check to the second stage. The paths meet the bound with 776.6 ps to spare at
SS, on ``rst_n`` (hand-off check).

=========== ====== ================= ========================================
Pin         Domain Minimum low       Alone, it
=========== ====== ================= ========================================
``rst_n``   clk    4 ``clk`` cycles  clears the pipelines, counters and
                                     enable bits, returns DELTA_V and the
                                     profiles to 64, then clears the
                                     memories in 256 cycles
``aresetn`` aclk   4 ``aclk`` cycles answers an access taken by edge k in
                                     cycle k+2, drops what comes later or
                                     is half taken, and leaves scheduling
                                     untouched
=========== ====== ================= ========================================

- The readies fall one edge before the logic behind them enters reset, and
  no port accepts a transfer while that logic is in reset.
- The AXI readies stay low while either domain is in reset and while the
  memories are being cleared.
- A pipeline takes status messages and answers strobes only once software has
  set its enable bit, so the status senders and the pacer need no reset
  sequence of their own. Strobes that arrive earlier are ignored.
- A core reset raises the CORE_RESET interrupt, after which software restores
  DELTA_V and the profiles and enables the pipelines.
- An access is answered OKAY only if it still stands when the response
  shows. An access whose response is formed while the core is in reset is
  answered SLVERR, and a write so answered has no effect. The outcome of
  every access, status message and strobe that meets a reset, in each
  alignment of the core reset to ``aclk``, is in the interface (Transfers
  that meet a reset).

Scan
----

The block has full scan with 32 chains from ``scan_in[i]`` to ``scan_out[i]``
on the left edge. In shift mode ``scan_en`` is 1, both clock pins carry
100 MHz, every clock gate passes its clock, and the chains shift with the
port budgets above. Capture runs in func mode with ``scan_en`` at 0, which
the chip must also hold in normal operation.

======== ======== ======= ========================
Chains   Clock    Flops   Flops per chain
======== ======== ======= ========================
0 to 30  ``clk``  15,559  501 or 502 (release 1.0: 500 or 501)
31       ``aclk`` 114     114
======== ======== ======= ========================

- The chains are cut and first ordered by the stitch after a first
  placement. Since release 1.1 the clock-tree stage orders the middle of
  each chain again, leaf by leaf, and writes the order that stands
  (``scan_chains.txt`` of that stage). The shift simulation of the final
  netlist walks every chain against it (signoff-9).
- The kit's scan flop has only an inverted output, so a chain may invert
  (3 of the 32 do in release 1.1, 19 in release 1.0).
- The four reset synchronizer flops are not in the chains. The tester must
  hold ``rst_n`` and ``aresetn`` high through scan tests, or the logic stays
  in reset through capture.

Checks of the views
-------------------

======= ============================================================ =========================
View    Check and result                                             Run
======= ============================================================ =========================
GDS     sign-off's DRC deck, 258 rules, no violation, run on 98 of   signoff-6
        the die's 486 windows; the router's check of the whole
        layout, no violation
GDS     sign-off's trace of metal and vias to the cells' pins: no    signoff-6
        open or short in 109,608 nets, every one of 242 ports
        labelled; the kit has no LVS deck, so no device was
        extracted
LEF     read back in a fresh session: outline and notch as above,    signoff-6, hand-off check
        290 pin shapes, obstructions of 38,802.3 um² on each layer,
        which is the L; equal byte for byte to the views of
        signoff-6
Liberty written one corner a session; equal byte for byte to the     signoff-6, hand-off check,
        views of signoff-6; each port within 0.03 ps better and      liberty-check on d2a0cbd
        2.7 ps worse than flat timing, below
Netlist sign-off proved it equal to the synthesized netlist (15,637   signoff-6
        registers, 70 outputs); the shift of all 32 chains, 31,266
        bits, and the four-state reset simulation pass
SPEF    every driver with a load annotated (196 drivers without      hand-off check
        parasitics drive nothing); worst setup 14.5 ps and FF hold
        11.1 ps with it, where sign-off's own extraction gives 21.2
        and 11.7 ps
SDC     timed against the flow's SDC in fresh sessions, below        hand-off check
======= ============================================================ =========================

The drivers without parasitics were not sorted by kind for backend-10. In
signoff-5 the 522 of them were 34 adder carry outputs and 488 unread SRAM
read bits.

``make handoff-check`` times the hand-off netlist and SPEF in one session for
each mode and corner, once with the hand-off SDC and once with the flow's own
SDC. It fails on a missing or unreadable SDC, on a port that only one of the
two constrains, on worst slack or a path between the clocks that moves by
more than 2 ps, on a port's worst slack that differs by more than 0.5 ps
from the flow's, timed without reconvergence credit, and on a loaded driver
without parasitics. The flow's port slack is timed without credit because
the worst path without it can start at another register than the worst
path with it: on the ECO's layout, taking the credit of the flow's worst
path off its slack left ``status_ready[1]`` 1.6 ps apart at SS. ``make
handoff-check-test`` shows the check failing on an SDC without the
``credit_slot`` setup delay, on one that ends inside a command, on a missing
one and on one whose ``status_ready`` hold budget is 1 ps off.

===== ====== ===== ======== ======== ============ ==========
Mode  Corner Check Hand-off Flow SDC Final report Sign-off
===== ====== ===== ======== ======== ============ ==========
func  SS     setup 14.5 ps  14.5 ps  14.5 ps      21.2 ps
func  SS     hold  27.2 ps  27.2 ps  27.2 ps      27.3 ps
func  FF     setup 248.1 ps 248.1 ps -            248.0 ps
func  FF     hold  11.1 ps  11.1 ps  11.1 ps      11.7 ps
shift SS     setup 776.6 ps 776.6 ps -            777.4 ps
shift SS     hold  27.2 ps  27.2 ps  -            27.3 ps
shift FF     setup 816.1 ps 816.1 ps -            816.4 ps
shift FF     hold  11.1 ps  11.1 ps  -            11.7 ps
===== ====== ===== ======== ======== ============ ==========

The hand-off and flow columns are from backend-10, the final report is the
flow's summary of signoff-6's build of the same layout, and the sign-off
column is signoff-6. No worst path of the table is an output path, so the
reconvergence credit (see Port budgets) moves none of them. Sign-off
extracts its own parasitics, so its figures differ from ours with either
SDC. It reads setup 6.7 ps and FF hold 0.6 ps better than the flow's SPEF.

The final report is timed in a session of its own, which reads the extracted
SPEF before the func SDC. The register that a clock's budgets count from is
chosen when the SDC is read, so a session that reads the SDC on the routed
database without parasitics can choose a register that arrives several ps
away from the mean once the wires are extracted, and its port slack then
differs from the hand-off's. That session still loads both corners and chooses the
register nearest the mean at both, where the hand-off SDC chooses one at
each corner.

``make liberty-check`` times each timing model as the one cell of a wrapper
with the block's ports, in a fresh session, and sets each port's worst slack
against flat timing of the hand-off netlist and SPEF. Setup and the output
max delays are compared at SS with ``ecs_slow.lib``, hold and the output min
delays at FF with ``ecs_fast.lib``. Both sides read the func hand-off SDC of
the corner without ``set_driving_cell``, as the models were written, so
neither counts the input driver and neither gives reconvergence credit on a
port path. The check fails on a port or arc that only one side times, on a
port that only the model or only the netlist has, on a missing or unreadable
file, and on a model that reads more than 0.5 ps better or 5 ps worse than
flat timing. A model that reads better would hide a miss from the chip, so
it gets only the rounding and table reading seen on the outputs. ``make
liberty-check-test`` shows the check failing on a slow model whose
``credit_slot[0]`` setup tables lie 2 ps earlier (+2.0 ps) and on one without
the arcs of ``credit_valid[0]`` (timed by flat timing only). Each port's
figures on both sides are listed in ``logs/liberty/ports.txt`` of each
hand-off folder.

===== ====== ======================= ===== ==================== =================================
Level Corner Arcs                    Paths Model against flat   Extremes
===== ====== ======================= ===== ==================== =================================
Block SS     setup, output max delay 151   -3.941 to +0.013     ``axi_wdata[4]``, ``axi_rresp[0]``
Block FF     hold, output min delay  151   -0.182 to +0.005     ``axi_wready``, ``status_data[5]``
ECO   SS     setup, output max delay 151   -3.944 to +0.016     ``axi_wdata[4]``, ``axi_rdata[15]``
ECO   FF     hold, output min delay  151   -0.180 to +0.005     ``axi_wready``, ``axi_araddr[2]``
===== ====== ======================= ===== ==================== =================================

The figures are in ps, from ``make signoff`` in the clean clone of release
1.1 (commit 4cb3c54, the layouts of signoff-9 and signoff-10).

- The setup arcs of ``axi_wdata[4]``, ``[6]``, ``[7]`` and ``[10]`` read
  3.7 to 3.9 ps worse than flat timing, on ports with some 600 ps of slack.
  The cause lies in the router's model writer and is traced below. On the
  release 1.0 views (liberty-check on d2a0cbd) the hold arc of
  ``axi_arvalid`` read 2.7 ps worse on both levels, and every other port
  was within 0.4 ps. The other inputs differ by the rounding of the tables,
  and the outputs by the reading of the delay tables between their load
  points.
- ``rst_n`` and ``aresetn`` are listed and not compared. Flat timing holds
  them to the 851 ps bound (784.0 and 814.1 ps of slack at SS without the
  driver), which is given with ``-to`` and so left out of the models. The
  models carry setup arcs for them, which the hand-off SDC does not time,
  since it gives the resets no input delay (see Resets).
- 85 ports are timed by neither side: the 65 scan ports in func mode and 20
  bits of ``axi_araddr``, ``axi_awaddr``, ``axi_wdata`` and ``axi_wstrb``
  that reach no register.
- Hold at SS, setup at FF, shift mode and the typical corner are not
  compared. The models are written from the func constraints only.
- Both sides see inputs with zero slew. The chip's driver counts through the
  models' pin capacitance and the slew index of their check tables, which
  this check does not exercise.

Pessimism of the axi_wdata setup arcs
-------------------------------------

The four arcs end at registers of the ``u_axi.wdata_held`` bank, and the
model writer looks up their setup time as if the clock reached them with
zero slew. The clock tree brings 8.6 to 9.0 ps to their clock pins at SS,
and the setup time of their scan flop (``SDFHx1_ASAP7_75t_R``) grows as the
clock slew falls, so each arc carries 3.7 to 3.9 ps more setup time on a
falling input and 2.6 to 2.7 ps more on a rising one. Data path, clock
latency and uncertainty are the same on both sides.

We traced it at SS on the block's release 1.1 views (commit 4cb3c54, the
layout of signoff-9), in sessions built like the check's flat session: the
hand-off netlist and SPEF, and the func SS hand-off SDC without
``set_driving_cell``. For ``axi_wdata[4]`` with a falling input, in ps, the
flat path is set beside the same path with the clock slew at the register
forced to zero (``set_assigned_transition -rise 0`` on its ``CLK`` pin) and
beside the model:

=============================================== ======= =============== =======
Term                                            Flat    Flat, zero slew Model
=============================================== ======= =============== =======
Port to ``wdata_held[4]/D`` through the hold    153.139 153.139         -
buffer, input buffer, ``AO22`` and ``AO21``
Clock latency from ``aclk`` to ``CLK`` through  217.283 217.283         -
``clockgate$_6``
Clock slew at ``CLK``                           8.966   0               -
Setup time at 14.639 ps data slew               27.064  31.02           -
Setup constraint, delay + setup - latency       -37.080 -33.12          -33.14
Slack, 1,106.010 ps input delay and 25 ps       608.071 604.11          604.130
uncertainty
=============================================== ======= =============== =======

The model's -33.14 ps is the first entry of its ``fall_constraint`` table,
where the check reads it.

- The difference is the same over the whole table. Flat timing with
  ``set_input_transition`` of 0 to 40 ps on the port and 0 to 10 ps on
  ``aclk`` reads 3.93 to 3.95 ps (fall) and 2.66 to 2.69 ps (rise) better
  than the model's entries at the same indices. The check reads the first
  entry only because it gives both pins zero slew. Interpolation and
  extrapolation of the table are not the cause.
- The zero clock slew accounts for all four arcs on both levels to within
  0.26 ps, as the table at the end of this section shows (slack on
  falling inputs, which set the port's slack, in ps). On rising inputs it
  leaves 0.14 ps or less. The 0.25 ps left at ``axi_wdata[6]`` is on the
  model's better side and was not traced further.
- Neither the views' SDC nor the wrapper is involved. ``write_timing_model``
  run in the flat session itself, with the hand-off SDC, writes every
  timing table of ``ecs_slow.lib`` unchanged (the file differs only by its
  power pins), where the hand-off flow uses the flow's SDC against the
  mean clock arrival. No reconvergence credit is given on either side
  (0.000 in the path reports), and the endpoint is the same.
- With the paths to the ``bus_wdata`` registers disabled, so that every
  ``axi_wdata[0]`` to ``[19]`` arc ends at ``wdata_held``, six registers
  show the offset (bits 1, 2, 4, 6, 7 and 10) and fourteen do not. Bits 1
  and 2 stay hidden in the hand-off model, since their ports end at
  ``bus_wdata`` registers with less slack. The six share their clock gates
  with unaffected registers. We found no property of the netlist that
  singles them out. For ``axi_wdata[4]``, cutting the register's own
  feedback, the side inputs of its data gates or the reconvergent branch
  through ``AO21`` pin ``A2`` left the offset in place (3.6 to 4.0 ps).
- ``set_clock_transition`` and ``set_assigned_transition`` with the
  propagated slew on the registers' clock pins do not change what the writer
  writes. ``flow/abstract.tcl`` has therefore no handle on it, and the
  writer is left as it is. The error is on the safe side, and the check's
  5 ps allowance on that side stays.
- On the ECO's views only the zero-slew comparison in the table was run.
  The sweep and the other trials were made on the block's views.

===== ================= ======= =============== ======= ============ =================
Level Port              Flat    Flat, zero slew Model   Model - flat Model - zero slew
===== ================= ======= =============== ======= ============ =================
Block ``axi_wdata[4]``  608.071 604.11          604.130 -3.941       +0.02
Block ``axi_wdata[6]``  605.838 601.88          602.130 -3.708       +0.25
Block ``axi_wdata[7]``  605.507 601.68          601.750 -3.757       +0.07
Block ``axi_wdata[10]`` 588.201 584.39          584.390 -3.811       0.00
ECO   ``axi_wdata[4]``  607.841 603.88          603.897 -3.944       +0.02
ECO   ``axi_wdata[6]``  605.609 601.65          601.907 -3.702       +0.26
ECO   ``axi_wdata[7]``  605.274 601.45          601.517 -3.757       +0.07
ECO   ``axi_wdata[10]`` 587.968 584.15          584.157 -3.811       +0.01
===== ================= ======= =============== ======= ============ =================

Four-pipeline derivative
------------------------

``ecs_x4`` serves four pipelines on the same L shape with the ECO's heap
parity. It is two levels: the slice ``ecs_slice`` (one pipeline, 12 macros,
162.0 x 135.0 um), hardened, and the top ``ecs_x4``, which places four
copies of it. The chip takes the top as one hard block. ``make LEVEL=ecs_x4
handoff`` writes its views into ``build/x4/handoff/block`` (GDS with the
slices merged, LEF abstract of the L, Liberty at SS and FF, netlist, SPEF and
an SDC per mode and corner). The slice's own views are in
``build/slice/handoff/block`` and are needed only to rebuild the top.
Figures are from x4-be-7 with slice-be-4 unless another run is named.

Outline and pins
^^^^^^^^^^^^^^^^

The L's box is 522.45 x 348.30 um with the notch from x = 313.47 um and
below y = 174.15 um. Pins keep the block's edges and layers:

=============================== ===== ===========================================
Edge                            Layer Ports
=============================== ===== ===========================================
Notch, vertical                 M4    P0's status and credit, then P1's, upward
                                      from y = 139.7 um
Notch, horizontal               M5    P2's status and credit from x = 315.7 um,
                                      P3's from x = 492.2 um
Left                            M4    ``credit_slot[3:0]``, then ``scan_*``
Top, x 164.5 to 177.9 um        M5    clocks, resets, ``irq`` and AXI4-Lite
=============================== ===== ===========================================

The port budgets are the block's, and ``scan_in`` and ``scan_out`` are 34
bits wide. The hand-off SDC states port delays as numbers against the
routed tree, so it cannot carry the reconvergence credit of a port path
whose launch and reference registers share the tree's trunk. On
``status_ready[1]`` that credit is 51.9 ps at SS: the hand-off SDC reads
+9.8 ps there against +35.0 ps in the flow's final report (``make
LEVEL=ecs_x4 handoff-check``), which errs on the safe side.

Power feed and IR shares
^^^^^^^^^^^^^^^^^^^^^^^^

The top's M7 straps run from edge to edge at the block's pitch of 10.8 um
and over the slices, where each lands on a slice strap of its own net. They
are the supply pins. The chip's M8 straps, every 20 um, feed both levels
where they cross these straps. The 2% static drop per rail is shared out:
the slice takes 1.9% from its feed points and the top 0.1% for its own
cells. The slice reads 1.898% on VDD at sign-off (slice-so-5, R0 copy's feed
points) and at most 1.77% VDD at any copy's alignment at sign-off's power
(``make levels-ir``). The top's own cells read 0.37% on VDD, above their
share (open items).

Clocks and insertion
^^^^^^^^^^^^^^^^^^^^

The top's tree drives the four slice clock pins and its own registers. A
slice's registers are clocked about 170 ps after its clock pin at SS
(slice-so-5), and the top's tree clocks its own registers 100 to 140 ps
after the slice pins, so that both levels' registers sit about equally late
from the die pin. Flat, every register of the derivative is clocked 327 to
377 ps after ``clk`` at SS, with 46.1 ps of skew, and the port registers lie
within 28.5 ps of their mean (``make levels-clock``).

Registers and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~

CONFIG reads 4, the pipeline windows stand at 0x100, 0x200, 0x300 and 0x400,
and HEAP_PARITY_COUNT and IRQ_STATUS bit 3 behave as in the ECO version.
STATUS_PARITY and STROBE_OVERRUN (IRQ_STATUS bits 1 and 2) are set one
``clk`` edge later than in the block, so ``irq`` rises at the same ``aclk``
edge or one ``aclk`` cycle later (interface, Four-pipeline derivative).
Software that only reacts to the interrupt sees no difference.

Estimates and open items
------------------------

- The SRAM macros have typical-only views. Timing through them uses those
  views at every corner, with a 10% derate, so every figure that passes
  through a macro is an estimate. Their power and their IR draw are
  estimates too.
- The GDS holds the SRAM macros as empty cells, because the platform has no
  layout for them. Sign-off's DRC and trace took them as their LEF pins.
- Sign-off's DRC deck ran on a sample of the die's windows (98 of 486).
- The timing models leave out the exceptions given with ``-to`` or
  ``-through`` (the reset bound into the synchronizers and func mode's false
  paths to the scan outputs), so they may be tighter than flat timing there.
  The Liberty check therefore leaves the reset ports out (see Checks of the
  views).
- At FF ``aclk`` may trail ``clk`` by at most 14.3 ps at the block's pins (see
  Clocks), less than the 20 ps planned before layout.
- The hand-off SPEF reads setup 6.7 ps and FF hold 0.6 ps worse than
  sign-off's own extraction (14.5 against 21.2 ps, 11.1 against 11.7 ps).
  In signoff-5 it read FF hold 0.8 ps better, so the difference can go
  either way from one layout to the next.
- The routed utilization is 71.0% on the block (backend-14) and 71.9% on
  the ECO (eco-37) against a 63% target, a listed miss of the floorplan
  checks (see Changes in release 1.1).
- The hand-off SDC covers SS and FF. Sign-off also times the typical corner,
  for which no hand-off SDC or model is written.

ECO
---

The heap parity ECO changes logic only. Its layout keeps the outline, the
notch, every pin and every macro exactly as signed off: sign-off's frozen
check compares ports, pins, pin order, outline and the placement of every
start cell with the block's final DEF, and the ECO's LEF abstract is the
block's, line for line. The integration steps above hold unchanged, and
this section lists what differs.

- HEAP_PARITY_COUNT (0x018) and IRQ_STATUS bit 3 (HEAP_PARITY) count and
  flag parity errors on the leaf words of both heaps, as the interface
  states. They read 0 in the block.
- The ECO adds 61 scan flops, appended to one chain (chain 8 in release
  1.2). The other chains are as in the block.
- Four new clock gates drive the 32 counter flops through eight SLVT clock
  buffers. Each gate hangs on the net that drives the tree's leaf buffer
  nearest to it, one stage above the leaves.
- The port budgets are the block's. The ECO was signed off in release 1.2
  (commit e8fd401, run signoff-12, SIGNOFF PASS, and release-6); the ECO of
  this commit (eco-37) is not signed off, since it misses two listed goals:
  nets_rerouted 3,484 against 2,000 and cells_added 1,536 against 1,500.
  Release 1.2's figures, against the block's in signoff-11:

  ====================================== ============ ============
  Figure                                 Block        ECO
  ====================================== ============ ============
  Setup, func, SS                        +38.0 ps     +26.1 ps
  Hold, func and shift, FF               +12.8 ps     +12.8 ps
  Hold, func and shift, SS               +28.3 ps     +28.4 ps
  Clock-pin slew at TT                   43.7 ps      51.5 ps
  Port-register skew, worst of modes     11.2 ps      13.1 ps
  Port offset at SS, core_clk (own)      10.9 ps      10.1 ps
  Latest core_clk sink at SS (own)       249.4 ps     285.2 ps
  Static IR drop, VSS                    1.86 %       1.86 %
  Power, workload at TT                  139.0 mW     139.2 mW
  Routed cell area                       14,384 um²   14,574 um²
  Utilization over the L                 69.8 %       70.7 %
  Hand-off check, func SS worst port     46.1 ps      46.2 ps
  Hand-off check, func FF worst port     16.2 ps      16.3 ps
  ====================================== ============ ============

  Rows marked "own" are from ``make clock-skew`` and ``make
  eco-clock-skew`` in the release clone; the hand-off rows are the worst
  port path, setup or hold, of ``make handoff-check`` there, with the
  flow's extraction. The latest sinks of the ECO are new flops behind the
  new clock gates, none of them a port register (release 1.1: 277.9 ps
  against the block's 248.5 ps; release 1.0: 325.9 ps against 248.4 ps). The
  worst clock-pin slew of the ECO is at the new ``parity_error[0]`` flop of
  E in pipeline 1.
- The views lie in ``build/handoff/eco`` and are made and checked as the
  block's are (``make handoff``, ``make handoff-check``).
- The ECO's netlist is proven equal to the patched RTL in two steps: its own
  synthesis against the RTL, and the final netlist against that synthesis.

The ECO's routed layout from eco-31, which signoff-12 rebuilt (release 1.2):

.. image:: images/ecs_eco_routed.png
   :width: 600
