Lingcod-ECS integration notes
=============================

Lingcod-ECS is one flat hard block in ASAP7 on an L-shaped outline. It
routes its signals on M2 to M7, brings its supply out as M7 straps, and
leaves M8 and M9 to the chip. The chip supplies two aligned clocks, two
asynchronous resets, an M8 grid over the block, and the port timing below.
Function, ports and registers are given in the Lingcod-ECS specification and
the Lingcod-ECS interface.

The block was signed off at commit 20cef16 in run signoff-5, and every
figure in these notes is from that run's database unless another run is
named. Figures marked "hand-off check" come from ``make handoff-check`` on
that database, which times the hand-off netlist, SPEF and SDC in fresh
sessions with the flow's parasitics.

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
- The chip may route M8 and M9 over the whole block.

Pins
----

Signal pins stand on M4 on vertical edges and on M5 on horizontal edges.
Each is a shape 0.024 um wide that reaches 0.2 um into the block from the
edge. Within each group the bits are in order, and the exact centre of every
pin is in the abstract. The tables below are generated from the final DEF by
``scripts/pin_table.py`` (``make pin-table RUN=signoff-5``). They list each run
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

- Static drop is 1.85% (12.9 mV) on VSS and 1.81% (12.7 mV) on VDD, against
  a limit of 2% for each rail, both at the level-3 SRAM stacks of pipeline
  0's eligibility heap (signoff-5).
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

Sign-off's power check reads 135.9 mW in func mode at the typical corner,
with the activity of the testbench's workload run (``test=workload``, 25.8 us
of operation, signoff-5).

======================== ==========
Part                     Power (mW)
======================== ==========
Total                    135.9
SRAM macros              104.2
Clock network            9.0
Registers                12.7
Other logic              9.9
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
worst paths between the clocks leave this room (hand-off check):

===================================== ======== ========
Misalignment at the pins              SS       FF
===================================== ======== ========
``aclk`` late, hold from clk to aclk  41.5 ps  16.4 ps
``aclk`` early, hold from aclk to clk 102.0 ps 35.6 ps
Either way, setup                     262.9 ps 552.9 ps
===================================== ======== ========

So at FF ``aclk`` may rise at most 16 ps after its ``clk`` edge at the pins,
beyond the 8 ps of hold uncertainty. The 20 ps in either direction that these
notes planned before layout is not met on the late side.

The tree is built inside the block. The mean clock arrival at the registers
is the block's insertion delay, and the arcs of the timing models include
it (``clk`` to ``credit_valid[0]`` takes about 340 ps at SS).

=========== ======== ======== ========
Clock       SS (ps)  TT (ps)  FF (ps)
=========== ======== ======== ========
``clk``     205.2    159.2    135.2
``aclk``    215.2    165.6    138.3
=========== ======== ======== ========

Register clock skew is 24.5 ps, and the registers on port paths lie within
11.5 ps of their clock's mean arrival, against 42.6 ps allowed. The clock-pin
slew is at most 40.4 ps at the typical corner (all signoff-5).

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
``-max 646.643`` and ``-min 187.244``.

====== ====== ========== ========= ====================================================
Clock  Corner Early (ps) Late (ps) Reference register
====== ====== ========== ========= ====================================================
clk    SS     187.244    221.643   ``u_pipe[0].u_pipeline.u_fheap.root_key[17]$_DFFE_PP_``
aclk   SS     201.257    230.639   ``u_axi.axi_rdata[1]$_DFFE_PP_``
clk    FF     124.176    144.391   ``u_pipe[1].u_pipeline.u_state.queued[806]$_DFFE_PP_``
aclk   FF     130.035    147.125   ``u_axi.wdata_held[4]$_DFFE_PP_``
====== ====== ========== ========= ====================================================

The flow's constraints treat the register outside as one clocked at that
reference register, so an output path gets back the clock tree that its
launching register shares with it as reconvergence credit. Plain numbers have
no such register, so with the hand-off SDC an output path's slack is lower by
that credit, at most 29.4 ps (``axi_rdata[1]`` at SS). Input paths and every
other path time alike. The worst port paths with the hand-off SDC are
(hand-off check):

============================ ============================ ============================
Check                        SS                           FF
============================ ============================ ============================
Input setup (func)           ``status_valid[0]``, 93.1 ps ``status_valid[0]``, 295.9 ps
Input hold (func)            ``axi_rready``, 51.4 ps      ``axi_awaddr[7]``, 16.1 ps
Output setup (func)          ``status_ready[1]``, 57.1 ps ``status_ready[1]``, 234.5 ps
Output hold (func)           ``axi_rresp[0]``, 104.1 ps   ``axi_rresp[0]``, 40.8 ps
Input hold (shift)           ``scan_in[11]``, 42.8 ps     ``scan_in[11]``, 14.4 ps
============================ ============================ ============================

Resets
------

``rst_n`` (core) and ``aresetn`` (AXI) are active low and asynchronous. They
need no timing relation to the clocks and may be asserted alone or together,
in any order. Each reaches only the first stage of a two-flop synchronizer in
its own domain. The constraints bound that path to 851 ps and leave its hold
check to the second stage. The paths meet the bound with 807.2 ps to spare at
SS (hand-off check).

=========== ====== ================= ========================================
Pin         Domain Minimum low       Alone, it
=========== ====== ================= ========================================
``rst_n``   clk    4 ``clk`` cycles  clears the pipelines, counters and
                                     enable bits, returns DELTA_V and the
                                     profiles to 64, then clears the
                                     memories in 256 cycles
``aresetn`` aclk   4 ``aclk`` cycles drops the AXI transaction in flight and
                                     leaves scheduling untouched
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
0 to 30  ``clk``  13,781  444 or 445
31       ``aclk`` 114     114
======== ======== ======= ========================

- The order of each chain is written by the stitch (``scan_chains.txt`` of
  the placement stage), and the shift simulation of the final netlist walks
  every chain against it (signoff-5).
- The kit's scan flop has only an inverted output, so a chain may invert.
- The four reset synchronizer flops are not in the chains. The tester must
  hold ``rst_n`` and ``aresetn`` high through scan tests, or the logic stays
  in reset through capture.

Checks of the views
-------------------

======= ============================================================ =========================
View    Check and result                                             Run
======= ============================================================ =========================
GDS     sign-off's DRC deck, 258 rules, no violation, run on 98 of   signoff-5
        the die's 486 windows; the router's check of the whole
        layout, no violation
GDS     sign-off's trace of metal and vias to the cells' pins: no    signoff-5
        open or short in 91,817 nets, every one of 242 ports
        labelled; the kit has no LVS deck, so no device was
        extracted
LEF     read back in a fresh session: outline and notch as above,    signoff-5, hand-off check
        290 pin shapes, obstructions of 38,802.3 um² on each layer,
        which is the L; equal byte for byte to the views of
        signoff-5
Liberty written one corner a session; equal byte for byte to the     signoff-5, hand-off check
        views of signoff-5; not compared with flat timing
Netlist sign-off proved it equal to the synthesized netlist (13,899   signoff-5
        registers, 70 outputs); the shift of all 32 chains, 27,790
        bits, and the four-state reset simulation pass
SPEF    every driver with a load annotated (522 drivers without      hand-off check
        parasitics drive nothing: 34 adder carry outputs and 488
        unread SRAM read bits); worst setup 23.7 ps and FF hold 11.7
        ps with it, where sign-off's own extraction gives 33.3 and
        10.9 ps
SDC     timed against the flow's SDC in fresh sessions, below        hand-off check
======= ============================================================ =========================

``make handoff-check`` times the hand-off netlist and SPEF in one session for
each mode and corner, once with the hand-off SDC and once with the flow's own
SDC. It fails on a missing or unreadable SDC, on a port that only one of the
two constrains, on worst slack or a path between the clocks that moves by
more than 2 ps, on a port path that moves by more than 0.5 ps once the
reconvergence credit is taken off the flow's figure, and on a loaded driver
without parasitics. ``make handoff-check-test`` shows it failing on an SDC
without the ``credit_slot`` setup delay, on one that ends inside a command
and on a missing one.

===== ====== ===== ======== ======== ============ ==========
Mode  Corner Check Hand-off Flow SDC Final report Sign-off
===== ====== ===== ======== ======== ============ ==========
func  SS     setup 23.7 ps  23.7 ps  23.7 ps      33.3 ps
func  SS     hold  21.9 ps  21.9 ps  21.9 ps      22.4 ps
func  FF     setup 234.5 ps 244.5 ps -            256.7 ps
func  FF     hold  11.7 ps  11.7 ps  11.7 ps      10.9 ps
shift SS     setup 807.2 ps 807.2 ps -            807.4 ps
shift SS     hold  21.9 ps  21.9 ps  -            22.4 ps
shift FF     setup 831.3 ps 831.3 ps -            831.1 ps
shift FF     hold  11.7 ps  11.7 ps  -            10.9 ps
===== ====== ===== ======== ======== ============ ==========

The worst setup at FF is an output path, which loses its reconvergence
credit with the hand-off SDC (see Port budgets). Sign-off extracts its own
parasitics, so its figures differ from ours with either SDC. It reads setup
9.6 ps better and FF hold 0.8 ps worse than the flow's SPEF.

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
  No check compares the models with flat timing of the block.
- At FF ``aclk`` may trail ``clk`` by at most 16 ps at the pins (see Clocks),
  less than the 20 ps planned before layout.
- The hand-off SPEF reads FF hold 0.8 ps better than sign-off's own
  extraction (11.7 against 10.9 ps), so timing at the chip with it should
  keep that much hold margin inside the block.
- The hand-off SDC covers SS and FF. Sign-off also times the typical corner,
  for which no hand-off SDC or model is written.

ECO
---

The late parity ECO on the leaf heap words keeps the outline, the pins and
the macro placement. Its counter (HEAP_PARITY_COUNT) and interrupt bit
(HEAP_PARITY) are reserved now and read 0. Its views will come from the ECO
stage, built by the same target into ``build/handoff/eco``, and its figures
will be given here once that stage has run and signed off.
