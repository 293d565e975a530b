Lingcod-ECS integration notes
=============================

Lingcod-ECS is one flat hard block on an L-shaped outline. It routes its
signals on M1 to M7, brings its supply out as M7 straps, and leaves M8 and M9
to the chip grid. The chip supplies two aligned clocks, two asynchronous
resets, a grid on M8 over the block, and the port timing below. Function,
ports and registers are given in the Lingcod-ECS specification and the
Lingcod-ECS interface.

No layout exists yet. Every physical figure in this note is planned, and the
hand-off views of the routed run replace it.

Outline and layers
------------------

The outline is a bounding box of width W and height H in the ratio 3:2, with
its lower-right corner (0.4W by 0.5H) cut away. The fabric credit formatter is
placed in that notch. The two-pipeline floorplan uses a box of 288 by 192 um,
so the notch is about 115 by 96 um. RTL freeze fixes the size from the
routed cell area.

- The hand-off abstract describes the L itself as an overlap polygon. Its
  obstructions cover M1 to M7 inside the L only, so the notch is free on
  every layer.
- Our own database is the bounding box with the notch blocked on M1 to M7.
  That blockage serves our placement and routing and is not part of the
  abstract.
- The chip may route M8 and M9 over the whole block.

Pins
----

Signal pins stand on M4 on vertical edges and on M5 on horizontal edges.
Within each group the pipelines are in order. The exact positions come with
the abstract.

============================= ===== ========================================
Edge                          Layer Ports
============================= ===== ========================================
Left                          M4    ``credit_slot``, ``scan_en``,
                                    ``scan_in``, ``scan_out``
Top                           M5    AXI4-Lite, ``irq``, ``clk``, ``aclk``,
                                    ``rst_n``, ``aresetn``
Notch, vertical (x = 0.6W)    M4    status and credit ports of P0 (from the
                                    bottom), then P1
Notch, horizontal (y = 0.5H)  M5    status and credit ports of P2 (next to
                                    the inner corner), then P3
============================= ===== ========================================

The egress pacer may send each pipeline at most one strobe every 4 cycles. A
faster strobe is dropped and counted. A credit follows its strobe by 4 or 5
cycles (specification, Credit latency).

Clocks
------

``clk`` (851 ps) and ``aclk`` (1,702 ps) come from one source. At the pins,
every rising edge of ``aclk`` coincides with every second rising edge of
``clk``. Which ``clk`` edges carry an ``aclk`` edge is free, and the block
takes no phase signal. Both clocks must run during a reset.

We time the two as synchronous clocks with no synchronizers between them, so
their alignment at the pins is a budget. At every corner each rising edge of
``aclk`` must lie within 20 ps of its ``clk`` edge at the pins. That costs
the paths between the domains about 2% of the 851 ps at setup, and at hold it
is met by a few delay buffers on those paths. The constraints will carry the
20 ps as uncertainty between the two clocks (planned).

In shift mode both pins carry the 100 MHz scan clock, driven in phase.

Port budgets
------------

The block's share is the period less the external delay. The minimum external
delay is 0 on every port. Budgets count from the mean clock arrival at the
block's port registers, and the block's clock insertion delay comes with its
timing model. The setup uncertainty (25 ps) and hold uncertainty (8 ps) come
out of the block's own share.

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
budgets. Every port goes directly to or from a flop placed near its pin.

Resets
------

``rst_n`` (core) and ``aresetn`` (AXI) are active low and asynchronous. They
need no timing relation to the clocks and may be asserted alone or together,
in any order. Each is synchronized for assertion and release by two flops in
its own domain.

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

Power grid
----------

The grid runs from the M1 and M2 followpins up to vertical straps on M7,
which are the block's VDD and VSS pins. The chip's M8 straps run horizontally
across them, and a via connects each crossing of two straps of one net.

We assume that the chip grid has VDD and VSS straps on M8 every 20 um over
the whole L, the macros included. Every M7 strap is then fed every 20 um
along its length, so no point of it lies more than 10 um from a feed. A finer
pitch gains little, since the drop then lies mostly below M7. A coarser one
moves drop into our M7 straps, which the block could only reduce by taking
signal tracks on M7.

IR analysis feeds the grid at those crossings. The static drop limit of 2% per
rail (12.6 mV at 0.63 V) is the block's own drop from the crossings down to
the cells and macros. The drop of the chip's M8, M9 and bumps adds to it and
is the chip's to budget. A coarser M8 pitch voids our IR figure, which must
then be run again. For IR analysis the macros draw 2.0 mW per 256x128 or
64x256, 1.0 mW per 256x64 and 0.4 mW per 32x46, so 49.6 mW in the planned
size.

Scan
----

The block has full scan with 32 chains between ``scan_in[i]`` and
``scan_out[i]`` on the left edge. In ``shift`` mode ``scan_en`` is 1, both
clock pins carry 100 MHz, every clock gate passes its clock, and the chains
shift with the port budgets above. Capture runs in functional mode with
``scan_en`` at 0, which the chip must also hold in normal operation.

- Each chain stays in one clock domain and holds at most about 1,000 flops
  (planned). The lengths come with the netlist.
- The kit's scan flop has only an inverted output, so a chain may invert.
- The reset synchronizers are not in the chains. The tester must hold
  ``rst_n`` and ``aresetn`` high through scan tests, or the logic stays in
  reset through capture.

Delivery
--------

So far the specification, the interface, the design review and these notes
exist. The RTL, constraints, floorplan, power grid and scan chains are not
built yet.

- The hand-off views come at the routed stage: GDS, the LEF abstract of
  the L, Liberty timing models at the slow and fast corners, the netlist, SPEF
  and SDC. The abstract is read back in a fresh session of the router to
  check its outline and obstructions, and the IR run uses sources at the M8
  crossings.
- Outline and pin positions freeze at RTL freeze.
- Timing through the SRAM macros rests on typical-only macro views, so every
  such figure is an estimate.
- The late parity ECO on the leaf heap words keeps the outline, pins and macro
  placement. Its counter (HEAP_PARITY_COUNT) and interrupt bit (HEAP_PARITY)
  are reserved now and read 0.
