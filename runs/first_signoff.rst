First full sign-off
===================

signoff-1 is the first ``signoff run signoff/ecs.toml`` with every check, in
both modes, on the first routed layout (backend-1: placement-8 taken through
the clock tree, routing, fill and the GDS merge, with the flow of commit
d982489). It took 43 minutes at ``-j 4``.

.. code-block:: text

   SIGNOFF FAIL ecs (not signed off): 21 passed; failed: structure, crossings,
   routing, ir, slack, clocks, record; open: goals; not applicable: frozen,
   antenna, rebuilt, levels, faults

Passed: lock, design, size, coverage (100% of lines and branches), bench,
mutants (28 of 30, 20 of 20), placement, grid, equiv, rtl, gatesim, lvs,
power, parasitics, electrical, corners, macros, exceptions, constrained, sdc
and drc (0 violations). Setup and hold pass in func at SS, TT and FF (setup
+39.6 ps at SS, hold +9.1 ps at FF).

Misses, causes and fixes
------------------------

============ ============================================= ===============================================
Check        Report line                                   Cause and fix
============ ============================================= ===============================================
structure    20 unread inputs: axi_araddr[1:0],            The interface ignores the byte-address bits and
             axi_awaddr[1:0], axi_wdata[31:20], axi_wstrb  the write strobes, and no register field reaches
                                                           bit 20. Listed under ``[[allow]]`` with reasons.
crossings    related_clocks holds lists of two or more     The configuration named the ports, not the SDC
             clocks; the clocks are axi_clk, core_clk, ... clocks. Now core_clk with axi_clk, and scan_clk
                                                           with scan_aclk.
slack        hold/shift/SS -47.8 ps, scan_in[11] to the    Only shift mode times the scan inputs, and the
             first flop of its chain; 8 endpoints          flow repaired hold in func alone. The tree stage
                                                           now repairs hold with scan_en high.
clocks       slew/func/TT 111.8 ps (at most 60),           Leaf clusters of up to 50 sinks. The tree now
             338 of 13,833 clock pins over                 keeps leaves to 20 sinks within 25 um.
routing      58 spacing and end-of-line markers between    The notch's routing obstructions were made with
             wires and the notch obstruction at the inner  zero spacing, so the router ran wires along them.
             corner (x 172.82 to 172.85 um)
ir           drop 2.22% on VDD and 2.33% on VSS (limit     The three 32x46 macros of each level-3 stack
             2%), 16.3 mV at a level-3 macro of P1's E     reach the M7 straps through few vias.
record       runs/signoff.csv has no row                   Runs with ``--record`` from now on.
goals        bench_credit_interval_cycles 4.008            Listed in signoff/pending (a stated departure).
============ ============================================= ===============================================

The port-register offset, which passed here at 42.1 ps against 42.6, is now
balanced by the tree stage (16.7 ps at the tree in backend-3, which ran on a
trial floorplan of 270.5 x 180.4 um).

Figures
-------

======================== ==============
Figure                   signoff-1
======================== ==============
Synthesized cells        74,622
Placed and routed cells  89,178
Cell area                13,072 um²
Die                      288.09 x 192.24 um
Utilization              51.8 %
Wire length              654,177 um
Power (workload)         134.3 mW, of which macros 104.2
Clock latency            219 ps (axi_clk, SS)
IR drop                  2.33 % (16.3 mV)
======================== ==============
