Runs
====

One row per run that decided something, newest last. Figures are at SS with
the func constraints; "-" means the stage was not reached.

============ ============== ================ ========== ============== ====== ======== ===== =============== =================================
Run          Commit         Stage reached    WNS (ps)   TNS (ps)       Hold   Overflow DRC   Cell area (um2) Record
============ ============== ================ ========== ============== ====== ======== ===== =============== =================================
synthesis-1  c709335        synthesis        -344 est.  -              -      -        -     49,172          First synthesis
placement-1  c709335 (1)    floorplan        -          -              -      -        -     -               Trial placements
placement-2  c709335 (2)    detailed place   -310.4     -692,378       -      -        -     22,301          Trial placements
placement-3  c709335        detailed place   -288.7     -646,713       -      -        -     22,306          Trial placements
============ ============== ================ ========== ============== ====== ======== ===== =============== =================================

(1) With the pipeline fences, before they were taken out of the floorplan
stage. (2) With the 346 x 230.58 um box, before it was enlarged.

The estimate of synthesis-1 is the synthesis tool's own layout estimate. Hold,
overflow and DRC need the clock tree and routing, which this landing does not
reach.
