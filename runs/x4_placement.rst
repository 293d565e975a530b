Four-pipeline top placement
===========================

The top's placement stage fixes the four slices on the L (physical plan,
Four-pipeline top), places the top's own cells in the channels and the strip,
swaps and stitches its two scan chains, repairs, and ends with a global
route of the placed database on M2 to M7 (clock nets on M5 to M7), without
layer adjustment. Once the placements held, the clock tree, routing, fill
and GDS stages ran on the top as a trial. Every run took the slice's views
from the slice's build of the moment: its floorplan abstract first, then the
views of its first routed layout (slice-be-1), then those of slice-be-2.

Placement
---------

x4-pl-1 placed the top against the slice's floorplan abstract, which
has no timing model, so only the top's own paths were timed. x4-pl-2
was the same flow with the slice's first timing model (slice-be-1). The paths from the
strip and the left edge to the far slices then failed by up to 274 ps:

.. code-block:: text

   Startpoint: u_global.delta_v[11]$_SDFFE_PP0P_
   Endpoint: u_slice[3] (rising edge-triggered flip-flop clocked by core_clk)
        1   30.7   89.2   69.0  233.4 v rebuffer1024/Y (BUFx3_ASAP7_75t_SL)
        1   67.8  193.8   95.4  328.8 v rebuffer896/Y (BUFx3_ASAP7_75t_SL)
                  391.7  123.2  452.0 v u_slice[3]/delta_v[11] (ecs_slice)
                                -114.7   slack (VIOLATED)

Setup repair had taken buffers out of these nets again. ``rebuffer1024``
stood at x = 272 um and ``rebuffer896`` back at x = 139 um, which drove
306 um of wire alone to P3's pin at x = 445 um. The strobe of P3 fared the
same, and its register's output also fed the next scan flop 300 um away.
Across wire limits of 100 to 300 um for the design-rule repair, placed slack
swung between -880 and +6 ps. The top's placement script
(``flow/x4/place.tcl``) therefore buffers wires every 150 um at most, keeps
those buffers through setup repair and repairs the design rules once more
after it (x4-pl-3). With buffer removal kept off, wire limits from
100 to 200 um gave placed slack between +3.5 and +8.3 ps and no slew miss.

============================== ============== ============== ============== ==============
Figure                         x4-pl-1        x4-pl-2        x4-pl-3        x4-pl-4
============================== ============== ============== ============== ==============
Slice timing                   none           slice-be-1     slice-be-1     slice-be-2
Placement repair               block's        block's        top's          top's, clock
                                                                            root buffers
Worst setup slack, placed      +137.6 ps      -274.2 ps      +8.3 ps        +7.2 ps
Total negative slack, placed   0              -1,613.9 ps    0              0
Worst setup slack, global      +141.4 ps      -114.7 ps      -8.8 ps        +7.8 ps
route wires
Worst hold slack, global       +20.7 ps       +19.5 ps       +19.5 ps       +19.6 ps
route wires
Global route overflow          0              not recorded   0              0
Own cells placed               1,894          2,613          2,745          2,756
Own cell area placed           -              -              347 um², 0.64% 349 um², 0.64%
============================== ============== ============== ============== ==============

Utilization is the top's own cells over the L less the slices and their
halos (54,496 um²). Global routing overflowed at first on about 2,400 gcell
edges and ended without overflow after one extra pass, in every run. Its
tightest spot in x4-pl-3 lies under P3's inner edge, at 96% of what
detailed routing can fill, and no gcell is above 100%.

Routing to GDS
--------------

x4-be-1 took x4-pl-1 through the clock tree into routing, and
the router stopped before its first pass:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice\[2\]/status_data[0] (ecs_slice).
   93 pins have none (ecs_slice/credit_data[0] FS: 3, ...)

These were the M4 status and credit pins of the three MX copies. The outline
stage had aligned the upper copies with the M4 layer's LEF offset (3 nm)
instead of the track grid's origin (12 nm), so in MX their pins fell 6 nm off
the top's tracks. Aligned with the track grid (y = 213.264 um), every pin has
an access point and the router finished without violations.

x4-be-3 ran the whole flow with the slice's first timing model (slice-be-1) and the
block's clock-tree settings. The tree put its root in the middle of the
sinks and drove it from the clock pin on the top edge, and its long nets
spread the top's registers from 168 to 685 ps:

.. code-block:: text

   [INFO CTS-0901]  Latency 168.2 - 684.6 ps, skew 516.3 ps, largest slew at a register 62.1 ps, wire 2374 um

Its final setup was -114.2 ps. Two changes followed, both on the placed
database of x4-pl-4 (x4-pl-3's flow on the slice's views of
slice-be-2):

- A BUFx16f beside each clock pin drives the wire to the tree's root. Without
  it the root's input had 555 ps of slew, against 320, and the top's
  registers about 300 ps more latency (x4-be-4).
- Tree buffers stand at most 60 um apart (``CTS_BUFFER_DISTANCE``).

============================== ========== ========== ========== ========== ==========
Tree buffer distance           stock      60 um      80 um      100 um     120 um
============================== ========== ========== ========== ========== ==========
Setup after the tree, SS       -130.7 ps  +5.7 ps    -65.4 ps   -51.6 ps   -47.4 ps
Total negative slack           -5,444.8   0          -3,187.4   -830.6     -502.3
Skew of core_clk (tree's own)  338.7 ps   160.7 ps   239.4 ps   226.4 ps   250.4 ps
Largest slew at a register     68.3 ps    60.7 ps    68.5 ps    74.5 ps    85.3 ps
Final setup, SS                -          +51.7 ps   +38.5 ps   +37.8 ps   -
Final hold, FF                 -          +14.9 ps   +15.2 ps   +15.2 ps   -
============================== ========== ========== ========== ========== ==========

The tree's own skew counts the slices' clock pins with their insertion delay.
At 60 um the mean latencies of the top's register groups, measured on the
extracted final layout at SS, lie within 22 ps, and the slices' clock pins
100 to 140 ps before them, which is about the slice model's insertion delay
(99 to 159 ps):

============================== =============
Sinks (x4-be-5, SS)            Mean latency
============================== =============
AXI slave (aclk)               384.2 ps
global control, reset          348.8 ps
synchronizers
credit port registers P0 to P3 327.5 to 332.5 ps
strobe registers               342.8 ps
slice clock pins P0 to P3      204.9 to 224.4 ps
============================== =============

The project's clock-skew check passes on the tree of x4-be-5: core_clk
has 28.2 ps of skew at SS over its 242 registers, and its port registers
stand within 17.8 ps of the mean, against 42.6 ps.

============================== ============ ============ ============ ============ ============
Figure                         x4-be-1      x4-be-2      x4-be-3      x4-be-4      x4-be-5
============================== ============ ============ ============ ============ ============
Slice timing                   none         none         slice-be-1   slice-be-2   slice-be-2
Clock root buffers, distance   no, stock    no, stock    no, stock    no, 80 um    yes, 60 um
Stage reached                  detailed     final        final        final        GDS
                               route
Router violations              not routed   0            0            0            0
Worst setup slack, SS          -            -            -114.2 ps    +33.6 ps     +51.7 ps
Worst hold slack, FF           -            -            +9.8 ps      +2.7 ps      +14.9 ps
Electrical misses              -            -            -            2 (clock     0
                                                                      root slew)
Own cells, final               -            -            5,308        -            3,196
============================== ============ ============ ============ ============ ============

x4-be-2 repeated x4-be-1 with the upper copies on the M4 tracks.
The stages of x4-be-5 took 1.4 s (synthesis), 1.8 s (floorplan), 5.6 s
(placement), 10.0 s (clock tree), 10.9 s (routing), 5.3 s (fill and final
views) and 1 min 54 s (GDS merge) on 4 threads, with 1.5 GB of memory at
most.

Unchecked and open
------------------

- The slice's layout was still changing. Every timing figure of the top
  rests on the slice's timing models of the run named, and x4-pl-1,
  x4-be-1 and x4-be-2 on no model at all.
- A whole sign-off run of the top was not made. The early run on x4-pl-4
  stops on the configuration: the slice's ``[[macro]]`` gives slow and fast
  Liberty views, and sign-off asks for a typical one too ("a macro's lib
  has no entry for TT, typical or typical"), which the slice's flow does not
  write. In a trial configuration outside the repository that named the
  slow view as the typical one, lock, placement, constrained and exceptions
  passed. The sdc check failed on the functional input delay of
  ``scan_in[0..31]``, for which the limits give no budget, and those ports
  now take no delay in func (commit 7d01945). It also failed on the slices'
  5% derate "with a typical view only", which follows from that trial's
  views and was not judged further.
- DRC and LVS of the merged layout were not run. The merge first added the
  slice's GDS to the cell layouts, which drew the standard cells that both
  hold twice (INVx1 with 102 shapes for 51). The slice's cells now replace
  those of the same name.
- IR drop of the top, flat timing across the levels, equivalence, the scan
  shift and the four-state reset runs of the top were not run.
- The global-route figures of x4-pl-2 were overwritten before they
  were read, so its overflow is not recorded.
