ECO rerouted nets
=================

The heap parity ECO holds the block's wired nets as fixed shapes while the
router runs, and frees some of them to the router. Release 1.1 freed every
wired net whose global-route guides passed within 1 um of a new cell, and
signed off with 3,722 nets rerouted against the bound of 4,000 (signoff-10).
How many of those were start nets that the ECO does not touch had not been
counted. This record counts them and gives the change of the route stage
that frees only the nets that new pins need.

Counting the rerouted nets
--------------------------

``make eco-net-count`` sorts the nets whose wires differ between the start
layout (the block's final DEF) and the ECO's final DEF, and the new nets
with wires, into four groups:

- new nets, absent from the start layout;
- start nets with a new or moved pin, whose pin list changed or one of
  whose cells changed master or place;
- start nets named by a router fault, which the third detailed-route call
  frees (the stage now lists them in ``route_fault_nets.txt``);
- untouched start nets, the rest.

The script checks the stage's lists of new cells and new nets against both
layouts, and reads sign-off's own figure from the frozen check of a
sign-off run on the same two layouts (matched by their checksums in the
run's inputs). It fails unless its total equals that figure. ``make
eco-net-count-test`` shows it failing on a report that counted one net
more, on a report of another final layout and on a new-cell list that names
a start cell (here on eco-25):

.. code-block:: text

   FAIL eco net count: 3160 rerouted nets counted, sign-off counted 3161
   FAIL eco net count: build/eco/net_count_test/report_other_layout.json was made
     from another build/eco/final/ecs_final.def
   FAIL eco net count: 1 names of build/eco/net_count_test/new_cells_with_start_cell.txt
     are not new cells of the final layout, such as _084366_
   PASS eco-net-count-test: the count failed on all three bad inputs

Release 1.1 was rebuilt in a copy of its build folder with the stage of
4203884, which only adds the list of fault nets (run eco-24). Only the
ECO's stages ran again, and its final DEF is the same file as release
1.1's, byte for byte, so signoff-10's figure applies to it:

.. code-block:: text

   rerouted nets 3722
   new nets with wires 1410
   start nets with a new or moved pin 1173
   start nets named by a router fault 1
   untouched start nets rerouted 1138
   start nets with the same wires 97557
   wired start nets gone 0
   sign-off nets_rerouted 3722

So 1,138 of the 3,722 were untouched start nets that the router moved after
they were freed. The first routing session freed 26,080 wired nets and the
second 2,124.

Change
------

The route stage now frees a wired net only if it has a pin on a new cell,
or M2 wire or a V1 via over a new cell's signal pin. Held there, a wire
would leave the pin no access, as every wired net held did on eco-15
(``DRT-0073``). New nets and start nets with changed pins have lost their
wires in the edit and are routed anyway. The third call still frees the
nets that the second call's faults name.

====== ================================================= ====================================
Run    Stage                                             Result
====== ================================================= ====================================
eco-24 release 1.1, fault nets listed                    as release 1.1, the same final DEF
eco-25 freed: nets on new cells or over new pins          router clean after the third call
eco-26 eco-25, but a pin with two free M2 tracks frees   ``DRT-0073`` on 10 full adder SN
       nothing                                           pins, the stage stopped
====== ================================================= ====================================

On eco-25 the first session freed 1,446 nets and the second 33. The first
and second calls of the first session each ended with about 40 faults, all
on M2 at new pins (end-of-line keep-out and spacing, corner spacing, one
short), which the router reports as pins hemmed in. The third call freed
the 33 nets that they name and ended with none. eco-26 held also the wires
over any new pin that kept two M2 tracks free beside them (452 nets freed
over 1,044 pins), and the router found no access point for ten SN pins of
new full adders (``FAx1``), whose M1 shape is not a plain strip. eco-26 was
built in a build folder of its own, with the same patch as eco-25.

Results
-------

``make eco`` on eco-25 reran only the ECO's route, final and GDS stages.
``signoff run signoff/ecs_eco.toml --only
frozen,goals,routing,drc,slack,electrical --out build/signoff-eco-nets -j
4`` then took 25.5 minutes and passed frozen (5 of 5), routing (6 of 6),
drc (3 of 3), slack (36 of 36) and electrical (13 of 13):

.. code-block:: text

   frozen placement pass 0 changes
   goals cells_added pass 1402 (at most 1500)
   goals nets_rerouted pass 3160 (at most 4000)
   routing opens pass 0 of 101625 signal nets open
   setup/func/SS pass 0.017437 ns (at least 0), u_pipe[0].u_pipeline.u_fheap.leaf_entries[41]$_SDFFE_PP0P_/QN
     to u_pipe[0].u_pipeline.u_fheap.u_level4.u_macro/wd_in[160]
   hold/func/FF pass 0.012053 ns (at least 0), u_pipe[1].u_pipeline.u_fheap.g_flag.l1_flag_taken$_DFF_P_/QN
     to u_pipe[1].u_pipeline.u_fheap.node2_resident[10]$_DFFE_PP_/SI
   slew/func/SS pass 0 pins over; worst rebuffer13819/A 0.3156 ns (at most 0.32)

The run ended SIGNOFF FAIL on goals alone, whose three bench figures and
die area this subset does not measure, as on eco-14 and eco-16. ``make
eco-net-count`` with that run's report, after the committed stage had
rebuilt the same final DEF:

.. code-block:: text

   rerouted nets 3160
   new nets with wires 1415
   start nets with a new or moved pin 1173
   start nets named by a router fault 16
   untouched start nets rerouted 556
   start nets with the same wires 98124
   wired start nets gone 0
   largest wire growth of an untouched start net 45.35 um (_027395_)
   sign-off nets_rerouted 3160

=========================================== ======================= =======================
Figure                                      Release 1.1 (eco-24)    eco-25
=========================================== ======================= =======================
Nets rerouted (sign-off, bound 4,000)       3,722                   3,160
Of them, new nets                           1,410                   1,415
Start nets with a new or moved pin          1,173                   1,173
Start nets named by a router fault          1                       16
Untouched start nets                        1,138                   556
Wired nets freed, first and second session  26,080 and 2,124        1,446 and 33
Cells added (sign-off, bound 1,500)         1,397                   1,402
Start nets with new loads behind a buffer   2                       7
Setup, func, SS (sign-off)                  +22.6 ps                +17.4 ps
Hold, func and shift, FF (sign-off)         +12.0 ps                +12.1 ps
Worst slew at SS (sign-off, limit 320 ps)   304.1 ps                315.6 ps
Setup at SS, hold at FF (stage's own)       +10.6 ps, +12.6 ps      +9.7 ps, +12.6 ps
Router faults left by calls 1, 2 and 3      1, 1, 0                 42, 40, 0
Router faults, antenna, unrouted at the end 0, 0, 0                 0, 0, 0
Sign-off routing and DRC deck               0 and 0                 0 and 0
Detailed route, wall, two sessions          13.5 s and 4.9 s        25.6 s and 5.6 s
Route stage, wall                           63 s                    104 s
=========================================== ======================= =======================

Release 1.1's sign-off figures are signoff-10's. The stage's own figures
come from the final summary and the route logs. The route stage's wall time
runs from the edit to the second routed database. On eco-25 the repair
before routing, which did not change, also took 16 s longer than on eco-24,
so part of the 41 s is the machine's load.

Setup at SS fell by 5.2 ps. The worst path of eco-25 was 29.0 ps on
signoff-10, and every net on it has the same pins and wires in both
layouts but ``_002318_``, the launching flop's output, which gained a new
load in both and is 0.4 um shorter on eco-25. Sign-off's extraction at SS
gives that net 7.78 fF of wire against 6.88 fF, and ``_039835_``, a net of
the path with the same wires in both layouts, 3.27 fF against 2.58 fF. So
the loss is coupling: the new wires now run beside held wires that the
router can no longer move aside.

The ECO's own scripts passed on eco-25: the floorplan check (70.9%
routed, listed up to 72%), the final slack check (setup +9.7 ps, hold
+12.6 ps), the clock skew (port offset 10.7 ps at SS, limit 42.6 ps), both
steps of the equivalence proof (EQUIVALENT), the scan shift (32 chains,
31,468 bits, no mismatch) and the four-state reset run.

Not checked, and weaknesses
---------------------------

- eco-25 had no whole sign-off. Sign-off's bench, equivalence, LVS,
  clocks, power and IR drop checks were not run on it, nor the SLVT
  share and abstract scripts, and the goals of the bench figures and die
  area were not measured by the subset. The
  ECO's row of ``runs/signoff.csv`` holds release 1.1's figures, and the
  next release run compares against it, so a record run is needed first.
- 556 untouched start nets are still moved. Each was freed because its M2
  wire lay over a new pin. One of them, ``_027395_``, grew from 49.3 to
  94.7 um, and its load ``rebuffer13819/A`` reads 315.6 ps of slew at SS
  against the limit of 320 ps. Release 1.1 had two such detours of more
  than 20 um (``net14129``, 63.3 to 100.0 um, and ``_007229_``). The stage
  does not look at the wires that the router moved.
- The first and second detailed-route calls no longer reach zero, and the
  third call now carries the route (33 nets freed, 16 of them untouched
  start nets). A layout whose third call leaves a fault fails the stage.
- A freed net over a pin is freed whole, where only its M2 over the pin
  blocks. eco-26 shows that a simple count of free tracks does not tell
  which pins need it.
- Sign-off's DRC deck ran on 98 of the die's 486 windows, as in its other
  runs, so the DRC figure rests on a sample.
- The rerouted-net bound stays at 4,000, set from eco-16.
