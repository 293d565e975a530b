Clock tree, routing and hand-off views
======================================

backend-1 takes the two-pipeline placement (placement-7, 78,570 cells and 24
macros on the 288 x 192 um box) through the clock tree, timing repair,
global and detailed routing, fill, GDS and the hand-off views. The stages are
``flow/cts.tcl``, ``flow/route.tcl``, ``flow/finish.tcl`` and
``flow/abstract.tcl``, each run in ``flow/backend_session.tcl`` by the rules
of ``flow/backend.mk`` (``make cts route final gds abstract``). The scripts
were first brought up on the four-pipeline placement of placement-3
(150,508 cells), whose figures are given where they decided something.
Figures are at SS for setup and at FF for hold, with the func constraints,
on six threads.

============================ ========== ========== ========== ==========
Figure                       Placement  Tree       Routed     Final
============================ ========== ========== ========== ==========
Worst setup slack (ps)       -51.9      +4.1       -18.6 (1)  +11.0
Total negative setup (ps)    -9,413     0          -          0
Worst hold slack, FF (ps)    -          +10.0      +3.5 (1)   +11.6
Standard cells               78,570     83,301     -          84,857
Global route overflow        -          -          0          -
Router violations            -          -          0          -
Antenna violations           -          -          0          -
Wall time                    -          1:23       0:35       0:09
Peak memory (GB)             -          2.1        2.4        1.6
============================ ========== ========== ========== ==========

(1) On the global routes, before the repair of that stage. The final column
is timed on the extracted wires of the routed layout.

The GDS merge took 1:17 (0.65 GB), and each timing view 7 s (1.0 GB), so
the stages after placement take under five minutes in all at P = 2. A
rerun after changes to comments alone rebuilt the clock tree stage to the
same database, so the content stamps left every later stage in place.

Clock tree
----------

``clk`` enters on the top edge and drives 12,899 sinks through 882 clock
gates, ``aclk`` 116 registers of the AXI slave. The tree builder balances
the gated branches with the free ones. Its trunks are estimated with M5's
resistance and routed on M5 to M7.

- The 24 SRAM clock pins are taken off before the tree is built and hung on
  the nearest ungated leaf net afterwards, at most 28 um from the pin.
- The ``aclk`` tree came out far earlier than the ``clk`` tree (85 against
  214 ps at P = 2, 120 against 266 ps at P = 4). Seven BUFx4 at the
  ``aclk`` pin bring the registers that exchange data between the clocks
  within 1.4 ps of each other. Before this step, the first hold repair at
  P = 4 began at -148.9 ps on ``u_global.request_wdata[7]``.
- SLVT clock buffers cut the insertion at P = 4 from 415 to 265 ps, against
  RVT, and setup after repair from -124.1 to -103.9 ps.

``make clock-skew`` (``scripts/clock_skew.tcl``) measures each register's
latency, midway between early and late:

====== ======== ====== ======== ========= ======== ====== ============ ==========
Corner Clock    Sinks  Min (ps) Mean (ps) Max (ps) Ports  Offset (ps)  Limit (ps)
====== ======== ====== ======== ========= ======== ====== ============ ==========
slow   core_clk 12,923 187.6    213.9     264.1    65     9.4          42.6
fast   core_clk 12,923 125.4    140.2     168.7    65     7.3          42.6
slow   axi_clk  116    215.5    217.6     219.6    109    2.0          85.1
fast   axi_clk  116    137.8    139.6     140.9    109    1.8          85.1
====== ======== ====== ======== ========= ======== ====== ============ ==========

The offset is the largest distance of a port register from the mean of its
clock. The limit is 5% of the period or 30 ps, whichever is more.

The spread over all registers (76.5 ps at SS) is larger than the builder's
own figure of 20.1 ps because it counts the clock gates' branches and the
derates. The port registers lie well within the bound.

``scan_en`` has the buffer tree of the scan stitch, but both modes hold it
constant, so design rule repair had passed it by. At P = 4 that left twelve
buffers of the tree with input slews of 334 to 454 ps against 320 ps. The
clock tree stage now lifts the case analysis for one round of design rule
repair, and the electrical report of the final stage is empty.

Routing
-------

The first global route overflowed by 10,170 tracks on 3,667 gcell edges and
ended without overflow after two extra iterations. The tightest gcell,
(36.5, 67.3) um, is filled to 119%, and 0.2% of the die is above 100%, so no
layer adjustment was set. Detailed routing ended with no violation in 12 s.

In the first pass, which repaired only hold on the global routes, setup after
routing was -2.1 ps. Setup repair at that stage, with a margin of 10 ps,
added 1,088 buffers and brought it to +11.0 ps. A hold margin of 10 ps there
had left -0.9 ps at P = 4 after extraction, so the margin is 15 ps.

The kit's technology LEF states no antenna rules and has no diode, so the
antenna count is zero by construction.

Views
-----

``flow/abstract.tcl`` writes the abstract from the router's abstract, whose
obstructions cover every used layer over the whole box, with the
obstructions rewritten to cover the L alone and the L given as an overlap
polygon. Liberty views are written in one session a corner from the func
constraints without ``set_driving_cell``. The clock-to-output of
``credit_valid`` is 317 ps at SS and 187 ps at FF. The SPEF of the final
extraction is ``build/pd/final/ecs_final.spef``.

Open items
----------

- The abstract check (``make abstract-check``) fails with 54 misses. Each
  M7 supply strap, which is a supply pin, runs from y = -0.009 to
  192.249 um, 9 nm past the bottom and top edges of the die. The straps
  come from the floorplan's power grid, and the abstract shows them as they
  are in the layout.
- The router's checker (``drt::check_drc`` in the final stage) leaves one
  marker, Lef58EolKeepOut on M2, where the VSS rail of the bottom row ends
  at x = 172.836 um, 18 nm short of the notch blockage at 172.854 um. The
  router does not count it (DRT-9916), but sign-off's routing check may.
- The kit's technology LEF has no overlap layer, so the router and OpenROAD
  read the abstract with ODB-0176 and keep only its obstructions. The check
  reads the polygon from the file.
- The FF view of the RVT SIMPLE library is a newer release (250407) whose
  XOR2 and XNOR2 arcs are non-unate, against unate arcs at SS. The timer
  passes these arcs by at the fast corner (STA-1122), so hold through RVT
  XOR2x1, XOR2x2, XNOR2x1 and XNOR2x2 cells is not timed there.
- Setup repair after the tree rebuilt 1,591 cones of logic. The routed
  netlist has not been proved equal to the RTL, and sign-off has not been
  run on this layout.
- Clock slew was aimed at 60 ps at SS and is not yet measured at the
  typical corner, where sign-off's clocks check holds it to 60 ps.
