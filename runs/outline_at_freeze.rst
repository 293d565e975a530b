Outline at RTL freeze
=====================

Outline-1 and outline-2 size the L from the routed cell area and take the
retimed two-pipeline netlist (74,646 synthesized cells, 24 macros) through
the whole flow to GDS.

Cause
-----

The last routed run at 288 x 192 um met timing (+32.2 ps setup, +9.7 ps hold
at the fast corner), but its cells took 51.8% of the area left by the macros,
against a target of 63%. The box could not shrink with the old arrangement.
The square held five macro columns, the flow-table banks of both pipelines
among them, and with two channels and a zone of at least 14 um it needed
W >= 286.9 um.

The same run showed two faults of the floorplan stage. The router's final
check kept one marker:

.. code-block:: text

   violation type: Lef58EolKeepOut
           srcs: net:VSS obstruction:
           bbox = (172.8360, 0.0000) - (172.8540, 0.0000) on Layer M2

pdngen had ended every rail beside the notch 18 nm short of the notch's
blockage, and at the bottom edge the rail's end met the blockage's corner.
The abstract check also failed with 54 misses, because pdngen ran each M7
strap from y = -0.009 to H + 0.009 um.

Fix
---

- P1's banks stand at the far end of the arm, flush with the top and right
  edges, and face back along it. P0's banks stand in the zone above the
  strip, next to the inner corner, and face the arm. The square keeps four
  heap columns, so W >= 263.6 um.
- The zone is as wide as the banks' column (19.72 um), and the two channels
  share the rest.
- The top pins start east of P0's banks, and the AXI region spans them.
- After pdngen the rails beside the notch are drawn on to its edge, and the
  M7 straps and supply pins are cut back to the die.
- The floorplan check holds the frozen target on a routed DEF.

Outline-1 was sized from the 288 x 192 um run. Its routed cells (12,965 um²)
gave outline-2, whose utilization is 62.7%.

=============================== ============== =============== ===============
Figure                          288 x 192 um   outline-1       outline-2
=============================== ============== =============== ===============
Box (um)                        288.09 x       270.54 x        269.73 x
                                192.24         180.36          179.82
Area left (um²)                 25,990         20,850          20,618
Utilization, placed             47.1%          58.7%           59.4%
Utilization, routed             51.8% (1)      62.2%           62.7%
Worst setup slack, placed (ps)  +19.8          +16.9           +8.9
Global route overflow           0              0               0
Worst setup slack, final (ps)   +32.2          +20.5           +23.1
Total negative slack, final     0              0               0
Worst hold slack, final (ps)    +9.7           +12.7           +11.4
Router violations               0              0               0
Markers of the final check      1              0               0
Abstract check                  54 misses      not run         pass
=============================== ============== =============== ===============

(1) From the stage report. The other utilizations are the floorplan check's.

Unchecked and open
------------------

- ``make check-floorplan`` now reads the final DEF, since the frozen outline
  is sized for routed cells (59.4% on the placed DEF of outline-2).
- The pipeline fences are off and were not redrawn for the new bank places.
- The IR drop was not analysed at outline-1 or outline-2 with their grid. On
  outline-1's box and grid sign-off's IR check read 2.88% on VDD and 3.09% on
  VSS (20.1 and 21.7 mV at a level-3 macro of P1's E heap), against 2.33% at
  288 x 192 um, which led to the stronger macro grid of backend-4.

backend-4
---------

Backend-4 is outline-2 with two changes made after it. The notch's routing
obstructions are redrawn 0.1 um inside the notch with the layers' spacing
once the grid is drawn, since signoff-1 had found 58 spacing markers between
wires and the flush, zero-spacing obstructions at the inner corner. The macro
grid's M5 straps are 0.216 um wide instead of 0.12, and the core grid's M6
straps stand every 4.32 um instead of 8.64. M6 straps in the macro grid itself
were tried first and put their M7 vias too close to the core grid's (80 cut
spacing violations at detailed routing), so they were dropped. Backend-4
routes with no violation and no final-check marker, at +28.0 ps setup (SS)
and +11.2 ps hold (FF), 62.6% routed utilization.
