Four-pipeline top sign-off
==========================

The top ``ecs_x4`` was taken to GDS again on the slice's layout slice-be-4,
whose port budgets and typical view are new, and then through the checks of
the derivative's levels, its own checks and sign-off. x4-be-6 is the first
pass on slice-be-4 with the top's new grid, and x4-be-7 the same with tree
buffers at most 40 um apart. All figures are x4-be-7's unless another run is
named.

Static IR drop of the top
-------------------------

``make levels-ir`` held the top's own cells at 0.43% VDD and 0.46% VSS
against their 0.1% share on x4-be-5 (run record Checks across the
derivative's levels). The drop forms one dome over x 106 to 156 um and y 190
to 212 um, the upper end of the central channel below P1, with the rest of
the top under 0.05%. The grid there is complete:

- Every crossing of an M6 strap with an M7 strap of its net has its via
  (50 a net in x 100 to 160 um, y 170 to 215 um), and so has every crossing
  of M5 with M6.
- Every row's M1 and M2 rails are joined along their whole length, and
  every M5 strap has its M2 to M5 stack on every rail of its net.
- The M7 straps are fed at y = 190 and 210 um, as everywhere else.

The cause is where the current is. In that window the timer's default
activity puts 2.27 mW of the top's 4.26 mW, up to 4.5 uW/um² in a 10 um
square, about the density of the slice's cells. The AXI slave, global
control and the clock tree's middle levels stand there, and the tree's
BUFx12f and BUFx16f buffers draw 20 to 56 uW each. Fed every 1 um along
every M7 strap, the same layout still drops 0.35%, so three quarters of the
drop lies below M7. A single BUFx12f of the tree at the left edge (56 uW),
analysed alone, drops 0.29% through its rails and the M2 to M5 stacks next
to it.

We doubled the M6 straps of the top (every 2.16 um, the block's width of
0.288 um), which halves the M5 runs to M6 and doubles the vias up to M7.
``flow/pdn.tcl`` takes a level's settings from ``GRID_SETTINGS``, and the
block's and the slice's grids are unchanged. The other trials of the top,
all on slice-be-2's views except the last:

============================================ ============= ============= ===============
Trial                                        Top VDD drop  Top VSS drop  Final setup, SS
============================================ ============= ============= ===============
Block's grid (x4-be-5)                       0.43%         0.46%         +51.7 ps
Placement density 0.2 instead of 0.7         0.26%         0.27%         +6.2 ps
M6 every 2.16 um                             0.33%         0.33%         +53.6 ps
M6 every 2.16 um, 0.576 um wide              0.29%         0.29%         +41.4 ps
M6 every 2.16 um, density 0.3                0.26%         0.27%         -33.5 ps
M6 every 2.16 um, M5 0.216 um wide           0.32%         0.30%         +32.6 ps
M6 every 2.16 um, M7 every 5.4 um off the    0.36%         0.35%         -11.2 ps
slices
M5 every 1.08 um, M6 2.16, M7 5.4            router        -             -
                                             violations
Tree buffers BUFx4 to BUFx8 only             0.31%         0.29%         -4.0 ps
(slice-be-4, 60 um)
============================================ ============= ============= ===============

Spreading the cells or widening the straps gains less than it costs in
routing tracks and slack, and M5 every 1.08 um takes the tracks that the
pins need. With the M7 straps added in the channels, a clock buffer of the
strobe ports at the left edge became the worst instance. None of the trials
comes near 0.1%.

================================ =============== =============== ===============
Figure                           slice-be-4,     x4-be-6         x4-be-7
                                 block's grid
================================ =============== =============== ===============
M6 strap pitch                   4.32 um         2.16 um         2.16 um
Tree buffer distance             60 um           60 um           40 um
Top's own drop, VDD              0.49%           0.39%           0.37%
Top's own drop, VSS              0.46%           0.38%           0.36%
Worst instance                   clkbuf_leaf_17  clkbuf_leaf_17  clkbuf_leaf_5
================================ =============== =============== ===============

The drops come from the top's part of ``make levels-ir`` (its feed points,
the specification's power at TT). On x4-be-7 the whole check reads:

.. code-block:: text

   VDD  slice as u_slice[0], workload         12.39   1.770     1.9  u_pipeline.u_eheap.g_level3\[2\].u_sram.u_macro
   VDD  top                                    2.58   0.369     0.1  clkbuf_leaf_5_net1532
   VDD  sum (workload u_slice[0] + top)       14.97   2.139     2.0  -
   VSS  slice as u_slice[0], workload         11.49   1.641     1.9  u_pipeline.u_eheap.g_level3\[0\].u_sram.u_macro
   VSS  top                                    2.51   0.359     0.1  clkbuf_leaf_5_net1532
   VSS  sum (workload u_slice[0] + top)       14.00   2.000     2.0  -

The top's share stays missed by more than three times, and the sum misses
2% on VDD. Only a smaller current at the tree's buffers would close it,
and the clock tree needs its strong buffers over channels of up to 500 um.
The miss stays listed in signoff/pending.

Clock tree on slice-be-4
------------------------

On slice-be-4's views the top's flow with tree buffers at most 60 um apart
(x4-be-6) ended at -39.2 ps of setup at SS. The builder left 335 ps of skew
on core_clk and delayed aclk by about 490 ps (22 BUFx4 in a row) to meet
it, and the crossing from the AXI slave into global control
(``u_axi.bus_valid`` to ``u_global.request_wdata``) failed. The distance is
now 40 um:

=================== ========== ========== ========== ==========
Tree buffer         40 um      60 um      80 um      100 um
distance
=================== ========== ========== ========== ==========
core_clk tree skew  143.3 ps   335.6 ps   228.0 ps   283.5 ps
Final setup, SS     +35.0 ps   -39.2 ps   +30.0 ps   -39.5 ps
Final hold, FF      +14.9 ps   +12.2 ps   +15.0 ps   +8.8 ps
=================== ========== ========== ========== ==========

The results do not move monotonically with the distance, so the setting is
one that worked on these views, and it is to be tried again when the slice
changes.

Checks
------

========================== ============================================================ ======= =========
Target                     Result on x4-be-7 and slice-be-4                             Verdict Run time
========================== ============================================================ ======= =========
``flat-timing``            func setup +6.5 ps at SS (``status_valid[1]`` into P1),      pass    29 s
                           hold +13.9 ps at FF; shift setup +676.1 ps, hold +13.9 ps
``levels-ir``              top 0.37% VDD, 0.36% VSS against 0.1%, sum with the          fail    60 s
                           slice's R0 copy 2.14% VDD against 2%, 2.00% VSS
``levels-slvt``            slice 24.8%, top 19.1%, all 24.7%                            pass    0.4 s
``levels-utilization``     slice 57.3%, top 0.7%, whole derivative 27.1%                pass    11 s
``levels-clock``           core_clk 46.1 ps over 31,098 registers, farthest port        pass    8 s
                           register 28.5 ps from the mean (limit 42.6 ps)
``levels-sources-check``   the committed feed points are those of the layouts           pass    3 s
``equivalence``            synthesized netlist equivalent to the RTL, 4 boxes           pass    3 s
``equivalence-final``      final netlist equivalent, scan_out left out                  pass    4 s
``flat-scan-shift``        34 chains, 31,234 flops walked, 62,468 bits shifted,         pass    6 s
                           no miss
``flat-four-state``        471 samples of the control outputs after reset, none         pass    2 s
                           unknown
``early``                  lock, placement, constrained, exceptions, sdc on the         pass    27 s
                           placed DEF
``x4-layout-check``        L, notch blockages, copies N FS FS FS on strap steps,        pass    91 s
                           M1 to M7, chains 32 (240 flops) and 33 (138), pins, straps
========================== ============================================================ ======= =========

Equivalence, the early run and the layout check run at ``LEVEL=ecs_x4``,
the others at the default level because they read both levels. The flat
netlist (``scripts/flat_netlist.tcl``) is the top's final netlist with each
slice resolved by the slice's final netlist, written as one module, and its
chain list joins each copy's eight chains (renumbered from 8p) and the top's
two. The netlist testbenches take the flat module with
``+define+NETLIST_TOP=ecs_x4``, and the block's own runs still pass.

Every check was seen to fail once on a bad input:

=============================== ================================================== ==========================
Test                            Bad input                                          Outcome
=============================== ================================================== ==========================
``equivalence-test``            synthesized netlist with ``irq`` inverted          NOT-EQUIVALENT, fails
``equivalence-final-test``      final netlist with ``irq`` inverted                NOT-EQUIVALENT, fails
``flat-scan-shift-test``        scan input of chain 9's flop 100 (in u_slice[1])   walk and shift fail
                                left open
``flat-four-state-test``        ``irq`` left undriven                              fails
``x4-layout-check-test``        u_slice[2] in MY, the notch's M3 blockage removed, three misses, fails
                                a flop left out of chain 33
=============================== ================================================== ==========================

Sign-off
--------

x4-so-1 is ``signoff run signoff/ecs_x4.toml --out build/x4/signoff -j 4``
on x4-be-7, with slice-be-4's views and the slice's own sign-off running
beside it. It found four faults of the project and one of sign-off:

- structure: the configuration allowed ``axi_wdata[31:20]`` as unread
  inputs, as the slice's does for ``reg_wdata[31:20]``. At the top they
  reach the slices' pins, so the 12 allowed names matched no finding. The
  allowance is gone.
- lvs, gds/cells: "u_slice[1] (ecs_slice) is not at its place in the GDS"
  for the three MX copies. The DEF reader of the GDS merge had mirrored them
  about their placement points, so they stood 135 um below their boxes. The
  merge now places every copy of a hardened block from its DEF component and
  the block's LEF size, and ``--only lvs`` on the merged layout passes 7 of
  7 items.
- constrained, input_delay/func: "32 inputs have no set_input_delay:
  scan_in[0] ...". The slices' scan inputs had lost their zero delay in func
  after an early run's sdc check (run record Four-pipeline top placement).
  With the zero delay back, ``--only constrained,sdc`` passes constrained
  (19 of 19) and fails sdc: "scan_in[0] ... no [[timing.port]] gives
  input_ns". The locked limits give these ports no budget, and sdc passes
  the top's own scan inputs, whose paths end at scan flops, but not those
  that end at the slices' scan pins. We keep the delays, as the block does,
  and list the sdc item as a fault of sign-off. A rebuild of x4-be-7's flow
  with the new constraints in a separate work tree gave the same final slack
  (+35.0 ps, +14.9 ps) and drop (0.37%, 0.36%).
- ir and power stop on ``power.macro_mw`` of the locked limits:
  "fakeram_256x128 must be a macro of the layout, with a power above zero".
  At the top the SRAMs stand inside the hardened slice, whose ``[[macro]]``
  entries sign-off asks for at both levels, and the limits cannot be
  changed, so both are listed as faults of sign-off. ``make levels-ir``
  stands in for the top's own drop.

x4-so-1 passed lock, design, size, equiv, crossings, gatesim, placement,
grid, macros, routing, electrical, slack (36 of 36), parasitics, corners,
clocks, exceptions, sdc and mutants. Its timing reports read +33.7 ps of
setup at SS and +13.1 ps of hold at FF in func. At 16:22 UTC, 65 minutes
into the run, rtl, antenna, drc, levels, goals, faults, bench and coverage
had not reported, and their verdicts are not part of this record. Among the
mutants, two of the slice's control mutants survived (in ``ecs_heap_node``
and ``ecs_heap``), and the check passed with them.

Sign-off run x4-so-2
--------------------

x4-so-2 ran the whole sign-off with ``--record`` on x4-be-7 and slice-be-4
after the fixes above, with the configuration of commit a7e6384. It ended SIGNOFF FAIL with 23 checks passed,
ir, power and sdc open on their ``tool:`` rows, and three failures:

.. code-block:: text

   FAIL  drc     fail rule/M4.W.3: 11675 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... stock blocks have none
   FAIL  levels  fail ecs_slice: no run of its own has judged this GDS
   FAIL  goals   fail bench_credit_interval_cycles: 4.001 (at most 4)

- drc: every marker lies on the M4 enclosure of an M4-M5 via array
  (``VIA_via4_5_216_96_2_1_250_58``) that the grid drops on the SRAMs' M4
  rails inside each slice, in all four copies (P0 3,076, P1 2,345, P2
  3,232, P3 3,022). The same vias stand in the slice's layout and 19,065 of
  them in the released block's. The slice's and the block's sign-off DRC pass
  them, because the deck takes the SRAMs as black boxes with their LEF pins
  there; at the top the SRAMs stand inside the hardened slice and the deck
  judges their area. Listed as a fault of the sign-off command, with the
  slice's own DRC (slice-so-5) standing in.
- levels: the slice's recorded run (slice-so-5) had been written to another
  folder than the configuration looked in. The configuration now names the
  slice's report (``build/slice/signoff/report.json``, where ``make
  signoff`` writes it), and the levels check alone then passed.
- goals: the workload's credit interval of 4.001 (one strobe of 3,000 on
  pipeline 0 found stale keys, test plan), listed in signoff/pending.

Its figures were recorded in runs/signoff.csv, so ``handoff-check`` of the
top has a record to compare with.

Sign-off run x4-so-3
--------------------

x4-so-3 ran the whole sign-off again with ``--record`` at commit 50401ec,
on the same layouts, with the levels check reading the slice's recorded run
and the new pending rows:

.. code-block:: text

   OPEN  drc     fail rule/M4.W.3: 11675 of 'M4 vertical width may not be an even integer multiple ...' [open: tool: ...]
   PASS  levels  1 of 1 items passed
   OPEN  goals   fail bench_credit_interval_cycles: 4.001 (at most 4) [open: ...]
   SIGNOFF OPEN ecs_x4 (not signed off): 24 passed; open: power, ir, drc, sdc, goals

Setup at SS is +33.7 ps and hold at FF +13.1 ps in both modes, port-register
skew 12.8 ps and clock-pin slew 25.4 ps, as in x4-so-2; the recorded
figures in runs/signoff.csv did not change. Mutants 30 of 30 and 18 of 20,
coverage 100% of lines and branches.

Not checked and open
--------------------

- The top's own IR drop misses its 0.1% share, and the sum with the slice's
  R0 copy misses 2% on VDD (listed in signoff/pending). The top's power is
  the timer's default activity, as in ``levels-ir``.
- ir, power and the sdc item of the slices' scan inputs are listed as
  faults of sign-off. Neither the top's sign-off IR figure nor its power
  figure exists.
- x4-so-1 was not recorded. x4-so-2 was (above), and ``handoff-check``
  compares the hand-off views against its record.
- x4-so-1 ran on the GDS from before the merge fix and on the constraints
  from before the scan inputs' delay; lvs and constrained were run again
  alone on the fixed files. The layout in the build folder is x4-be-7's,
  built with the previous constraints.
- The clock-tree distance was chosen from four runs on one set of slice
  views, and the results do not move monotonically with it.
- The early sign-off run has no bad-input test, since its checks are
  sign-off's own.
- The flat testbenches use the derivative's SRAM models and the kit's RVT
  cell models for every threshold, as the block's do.
