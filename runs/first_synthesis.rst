First synthesis
===============

The whole design (4 pipelines) was synthesized at SS with LVT, RVT and SLVT
cells, registers kept and clock gates inferred (``make synth``).

===================== ============
Figure                synthesis-1
===================== ============
Cells                 130,193
Registers             25,781
Cell area             49,172 um2
SLVT share            11.3 %
Layout estimate       851 ps missed by 344 ps
===================== ============

One pipeline synthesized alone gave 35,815 cells: each heap about 10,000,
the flow state register 10,485, the tag unit 1,743 and the rest under 600
each. About 2,000 cells of the flow state register, and one inverter per flop
in general, come from keeping register polarity with flops that only have an
inverted output.

Sizing decision
---------------

The architecture sets the pipeline count within 2 to 4 to come nearest
80,000 cells. Scaled from the per-pipeline figure, 4 pipelines give 130,193,
3 give about 98,000 and 2 about 66,000, so the rule picks 2. This landing
still carries 4 in the RTL, the bench and the layout, because the floorplan
is drawn for 4. The change to 2 is open and listed in signoff/pending
(``pipeline_count``). The bench already runs at 2, 3 and 4 pipelines.
