Checks across the derivative's levels
=====================================

The derivative is signed off level by level, so the targets that span both
levels are checked by our own scripts from the final layouts of the slice
and the top (specification and physical plan, Four-pipeline derivative, slice and top).
Each check is a make target in ``derivative/levels.mk`` and runs at the
default level. All figures below come from the slice's layout of slice-be-2
and the top's layout of x4-be-5, as they stood in ``build/slice/final`` and
``build/x4/final``.

=========================== ============================================================ ========
Target                      Result                                                       Verdict
=========================== ============================================================ ========
``levels-ir``               slice 1.77% VDD, 1.65% VSS (R0 copy, workload power), top    fail
                            0.43% VDD, 0.46% VSS, sum 2.20% VDD, 2.11% VSS
``levels-slvt``             slice 31.4%, top 19.1%, four slices and top 31.2%            pass
``levels-utilization``      slice 59.1% (held to 63%), top 0.7%, whole derivative 27.9%  pass
``levels-clock``            core_clk skew over all registers 49.6 ps, farthest port      pass
                            register 26.3 ps from the mean (limit 42.6 ps)
``levels-sources-check``    the committed feed-point files are those of these layouts    pass
=========================== ============================================================ ========

Static IR drop
--------------

The chip's M8 straps run every 20 um in the top's frame, the first 10 um
above the bottom edge (integration notes, Power grid). ``power_sources.py
--copy`` maps them into the slice's frame for each copy. The R0 copy
``u_slice[0]`` at y = 0 is fed at 10, 30 ... 130 um, 7 points on every M7
strap. The three MX copies at y = 213.264 um are fed at 18.264 ... 118.264
um, 6 points on every strap with 16.7 um unfed at each end.

Every copy is analysed at the typical corner (0.7 V) under two power models:

- Workload: each instance draws what the slice's own sign-off run on
  slice-be-2's layout gave it (its power table, 56.3 mW, of which 16.5 mW in
  the cells and 3.3 mW in each SRAM), as sign-off's IR check draws it. That
  run had not finished when the table was read.
- Specification: the SRAMs draw the specification's figures (12.4 mW a
  slice), and the cells the power that the timer gives with its default
  input activity (45.6 mW), because the final netlists carry no workload
  activity.

The top is analysed under the specification's model only (4.3 mW in its
cells), since it has no sign-off run yet. A slice draws nothing in the
top's analysis, because the chip's M8 crosses its supply pins directly and
its own analysis counts its drop from there.

.. code-block:: text

   rail level                              drop_mV  drop_% limit_%  worst instance
   VDD  slice as u_slice[0], specification     5.65   0.807     1.9  _48474_
   VDD  slice as u_slice[0], workload         12.41   1.773     1.9  u_pipeline.u_eheap.g_level3\[2\].u_sram.u_macro
   VDD  slice as u_slice[1], specification     6.74   0.963     1.9  rebuffer6381
   VDD  slice as u_slice[1], workload         10.81   1.544     1.9  u_pipeline.u_eheap.g_level3\[2\].u_sram.u_macro
   VDD  top                                    3.01   0.430     0.1  clkbuf_leaf_4_net1540
   VDD  sum (workload u_slice[0] + top)       15.42   2.203     2.0  -
   VSS  slice as u_slice[0], specification     5.76   0.823     1.9  rebuffer7190
   VSS  slice as u_slice[0], workload         11.54   1.648     1.9  u_pipeline.u_eheap.g_level3\[0\].u_sram.u_macro
   VSS  slice as u_slice[1], specification     6.85   0.979     1.9  rebuffer7190
   VSS  slice as u_slice[1], workload          9.60   1.371     1.9  u_pipeline.u_eheap.g_level3\[0\].u_sram.u_macro
   VSS  top                                    3.21   0.458     0.1  clkbuf_leaf_4_net1540
   VSS  sum (workload u_slice[0] + top)       14.74   2.106     2.0  -

``u_slice[2]`` and ``u_slice[3]`` read as ``u_slice[1]``. The slice holds
its 1.9% share at every copy under both models. Which copy is worst depends
on the model. At the workload's power the level-3 SRAM stacks dominate
(their pins at y = 55.2 and 77.8 um), and the MX copies' M8 straps at 58.3
and 78.3 um pass nearly over them while the R0 copy's stand at 50, 70 and
90 um, so the R0 copy drops more. Under the specification's model the cells
dominate, and the MX copies' unfed strap ends make them the worse ones.

The top's own cells miss their 0.1% share (0.7 mV) by more than four times,
and with the slice's worst drop the sum misses 2% on both rails. About
12,000 of the top's instances lie above 0.1%, nearly all in the central
channel and the upper right of the strip (x 100 to 160 um, y 180 to 220
um), where the AXI slave, global control and the clock root sit. The grid
there has the flat block's M5, M6 and M7 straps. It was not diagnosed
further. The top's figure rests on the default activity, which gave the
slice's cells 2.8 times the workload's power, and even cut by that factor
the top would read about 0.16%. The miss is listed in signoff/pending.

The slice's sign-off configuration is fed as ``u_slice[0]``, the R0 copy,
because sign-off judges one alignment at its own power, and at that power
the R0 copy is the worst. ``levels-ir`` fails if another copy ever drops
more under the workload's power. ``levels-sources`` writes
``signoff/ecs_slice.sources.toml`` and ``signoff/ecs_x4.sources.toml`` (105
and 653 points a net), and ``levels-sources-check`` fails when the
committed files differ from those of the current layouts.

Clock across levels
-------------------

The flat derivative is read as the flat timing reads it (top netlist, four
slice netlists and their parasitics) at SS in func mode.

================ ========= ======= ======== ======= ======
core_clk         Pins      Min ps  Mean ps  Max ps  Spread
================ ========= ======= ======== ======= ======
top registers    242       327.3   344.7    354.7   27.3
u_slice[0] regs  7,714     337.2   349.9    361.5   24.3
u_slice[1] regs  7,714     352.8   365.4    377.0   24.2
u_slice[2] regs  7,714     329.8   342.5    354.1   24.3
u_slice[3] regs  7,714     344.4   357.1    368.6   24.3
all registers    31,098    327.3   353.6    377.0   49.6
SRAM clock pins  48        309.5   349.7    384.5   75.0
================ ========= ======= ======== ======= ======

The copies' mean insertion delays differ by 22.9 ps, which is half the skew
over all registers. The 127 core port registers lie at most 26.3 ps from the
mean (``credit_data[27]``'s register in P2's credit port), and the 133 AXI
port registers at most 7.1 ps from theirs (limit 85.1 ps).

Tests on bad inputs
-------------------

Every check was seen to fail once:

=============================== ================================================== ==========================
Test                            Bad input                                          Outcome
=============================== ================================================== ==========================
``levels-ir-test``              chip M8 straps every 60 um                         slice 2.86 to 4.45% VDD,
                                                                                   fails at every copy
``levels-sources-check-test``   an MX copy's feed points for the slice             differs, fails
``levels-slvt-test``            ``tests/cases/slvt_over_limit.v`` (40% SLVT) as    fails at that level
                                the top, then as the slice
``levels-utilization-test``     the slice's die cut to 110 um, no pending row,     slice 79.3%, fails
                                then a row at 70%                                  twice, and passes as a
                                                                                   listed miss with a row
                                                                                   at 90%
``levels-clock-test``           80 ps on the clock wire of one P2 credit port      53.6 ps from the mean,
                                register (``tests/cases/late_port_register.sdc``)  fails
=============================== ================================================== ==========================

What is not checked
-------------------

- The workload model needs the slice's sign-off power table
  (``build/slice/signoff/power/instances.tsv``), and ``levels-ir`` fails
  while it is missing or older than the slice's layout. Sign-off empties it
  at the start of every run.
- The top has no workload power yet, and its figure rests on the default
  activity. The sum adds the slice's workload figure to the top's
  specification figure.
- The slice's drop is analysed on its own grid. In the derivative the top's
  M7 straps lie on the slice's strap pins, which shares the current between
  two straps and is not modelled. The slices' current through the top's
  straps is left out of the top's figure.
- The analysis reports that a few pins of the level-3 SRAMs have metal that
  no wire joins to a source, and takes those pins as joined to their nearest
  metal.
- The clock check runs at SS in func mode only. Port registers are found
  from one path per endpoint from the inputs and the worst path to each
  output, as in the block's skew check. A register reached from a port only
  over a path that is not the worst to its output is not counted.
- The clock bad input is a delay added in the constraints, not a changed
  netlist.
- Utilization counts standard cells without taps, fill and decaps. The top's
  area is the L less the slices' outlines, without their halos.
