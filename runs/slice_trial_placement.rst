Slice trial placement
=====================

The slice is laid out at 162 x 135 um. Its 12 macros stand as the plan
asks: the heap macros flush with the bottom (outer) edge, the flow-table
banks in the logic band with their pins towards the status corner, and the
logic band along the top (inner) edge. The floorplan settings derive the
size from the released block's routed cells per pipeline plus parity.

.. image:: ../doc/images/ecs_slice_placed.png

The picture is slice-pl-3 (run record Slice first full pass), drawn
by ``make LEVEL=ecs_slice picture``, with the floorplan and pins of
slice-pl-2.

================================ ============================================
Column or region                 x (um)
================================ ============================================
E leaf (pins right)              0 to 18.2
channel E                        18.2 to 35.4
E and F level-4 columns          35.4 to 107.9, level-3 stacks above them
channel F                        107.9 to 125.1
F leaf (pins left)               125.1 to 144.8
zone under the status corner     144.8 to 162.0, full height
banks (pins right), y 87 to 129  bank 1 at 92.3, bank 0 at 129.3
================================ ============================================

The macros and their halos take 9,187 um², which leaves 12,683 um² of the
21,870 um² outline. Taps are placed every 25 um of each row piece (447 taps,
3,210 end caps).

Runs
----

slice-pl-1 had the 129 inner-edge pins from x = 21 to 64 um, left of
the logic that they feed. slice-pl-2 centres the row on ``sweep`` at
x = 80 um, over the middle of that logic. Both are the flow's placement with
scan swap and stitching (8 chains of 964 or 965 flops) and timing-driven
repair at SS with ideal clocks.

================================= ================== ==================
Figure                            slice-pl-1         slice-pl-2
================================= ================== ==================
Worst setup slack (ps)            -86.3              -46.9
Total negative setup slack (ps)   -24,523            -5,138
Worst input to register (ps)      -86.3 (reg_addr)   -46.9 (reg_addr)
Worst register to output (ps)     -74.2 (sweep to    -40.7 (sweep to
                                  status_ready)      status_ready)
Worst register to register (ps)   -64.2              -19.2
Standard cells                    47,947             47,442
Cell area, share of area left     7,055 um², 55.6%   7,027 um², 55.4%
SLVT share                        20.7%              21.1%
================================= ================== ==================

The placement is legal (``check_placement``). slice-be-1 took
slice-pl-2 on, and its global route after the clock tree ended
without overflow:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 2098 tracks on 1417 gcell edges, 1417 edges short of tracks.
   [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 2 edges short of tracks.
   [INFO GRT-9011] Tightest area (92.3, 124.3) (94.6, 126.5) um: 119% of what detailed routing can fill; 1.7% of the die is above 100%.

The tightest spot is the pin edge of bank 1. The block's outline-2 read
119% and 1.3% at the same step.

Cause of the setup miss
-----------------------

After the pin move every register-to-register path is within 20 ps, and
what misses comes from five inputs whose logic inside the pipeline is deep:

- ``sweep``, ``enable``, ``quiesce`` and ``rst`` form the pipeline's
  ``runnable`` term, which reaches the flow-table bank ports through about
  25 cells and ``status_ready`` through a few gates. In the block these came
  from registers of global control with the whole period.
- ``reg_addr`` decodes into the tag unit's register writes, whose path to
  ``old_below`` ends in a chain of about ten OA332 cells.
- ``delta_v`` feeds the virtual time adder.

Their input budget is 300 ps and the ``status_ready`` output budget 400 ps,
so ``sweep`` to ``status_ready`` has 851 - 300 - 400 - 25 = 126 ps, less the
clock's on-chip variation once the tree is built. The placed worst slack
misses the 43 ps allowance by 3.9 ps on ``reg_addr[4]`` to
``u_tag.old_below[9]``, a path of 19 cells and no long wire. No layout
setting reaches these paths. They need registers at the slice's edge or
other budgets, which are outside the layout.
