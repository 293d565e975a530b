Checks across the derivative's levels
=====================================

The derivative is signed off level by level, so the targets that span both
levels are checked by our own scripts from the final layouts of the slice
and the top (architecture, Four-pipeline derivative, Closing across levels).
Each check is a make target in ``derivative/levels.mk`` and runs at the
default level. All figures below come from the slice's layout of slice-be-2
and the top's layout of x4-be-5, as they stood in ``build/slice/final`` and
``build/x4/final``.

=========================== ============================================================ ========
Target                      Result                                                       Verdict
=========================== ============================================================ ========
``levels-ir``               slice 0.96% VDD, 0.98% VSS (MX copies), top 0.43% VDD,       fail
                            0.46% VSS, sum 1.39% VDD, 1.44% VSS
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
um, 6 points on every strap with 16.7 um unfed at each end, and they drop
more:

.. code-block:: text

   rail level                         drop_mV  drop_% limit_%  worst instance
   VDD  slice as u_slice[0]              5.65   0.807     1.9  _48474_
   VDD  slice as u_slice[1]              6.74   0.963     1.9  rebuffer6381
   VDD  top                              3.01   0.430     0.1  clkbuf_leaf_4_net1540
   VDD  sum (u_slice[1] + top)           9.75   1.393     2.0  -
   VSS  slice as u_slice[0]              5.76   0.823     1.9  rebuffer7190
   VSS  slice as u_slice[1]              6.85   0.979     1.9  rebuffer7190
   VSS  top                              3.21   0.458     0.1  clkbuf_leaf_4_net1540
   VSS  sum (u_slice[1] + top)          10.06   1.437     2.0  -

The analysis runs at the typical corner (0.7 V). The SRAM macros draw the
specification's powers (12.4 mW a slice). The cells draw the power that the
timer gives with its default input activity, because the final netlists
have no workload activity. That is 45.6 mW in the slice, about 2.6 times the
cell power per pipeline of the released block's workload (35.4 mW for two
pipelines, signoff-6), so the slice's figure is a pessimistic estimate. The
top's cells draw 4.3 mW. A slice draws nothing in the top's analysis, since
the chip's M8 crosses its supply pins directly and its own analysis counts
its drop from there.

The slice's share holds with half its margin left. The top's own cells miss
their 0.1% share (0.7 mV) by more than four times. About 12,000 of the top's
instances lie above 0.1%, nearly all in the central channel and the upper
right of the strip (x 100 to 160 um, y 180 to 220 um), where the AXI slave,
global control and the clock root sit. The grid there was not diagnosed
further. Even with the cells' power cut by the same factor of 2.6 the top
would read about 0.17%. The sum per rail stays within 2%. The miss is listed
in signoff/pending.

The slice's sign-off configuration is fed as ``u_slice[1]``, an MX copy,
because sign-off judges one alignment and the MX copies are the worst.
``levels-ir`` fails if another copy ever drops more. ``levels-sources``
writes ``signoff/ecs_slice.sources.toml`` and ``signoff/ecs_x4.sources.toml``
(90 and 653 points a net), and ``levels-sources-check`` fails when the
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
``levels-ir-test``              chip M8 straps every 60 um                         MX copies 4.45% VDD,
                                                                                   R0 copy 2.86%, fails
``levels-sources-check-test``   the R0 copy's feed points for the slice            differs, fails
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

- The powers are estimates. The macros' figures are the specification's,
  and the cells' come from default activity, not from the workload that
  sign-off runs. The slice's figure is pessimistic, and the top's may be
  either way.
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
