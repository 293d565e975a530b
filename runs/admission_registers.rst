Admission registers
===================

The admission register and the E admission register of a pipeline could be
loaded again before the slot that empties them. A disable acting between a
late admission (end of a ``φ`` = 2 cycle) and the ``φ`` = 0 slot, followed by
an enable at a ``φ`` = 1 edge, let the next message be applied into the full
admission register. A granted slot after such an enable, or strobes 2 or 3
cycles apart, kept the E admission register full into the next late
admission. In each case one flow's key was lost, and the flow stayed queued
with no entry and was never credited again. With the strobes taken in the
``φ`` = 0 slots a stream of parked turn-ons also slowed the status port to
one message every 6 cycles, because ``status_ready`` waited on the E
admission register. The faults showed the same way in ``ecs`` at 2, 3 and 4
pipelines, in the heap parity ECO and in ``ecs_x4``.

Mend
----

Commit 431bcba changes three RTL units (specification, Status path and
Strobe path):

- The status register applies its message only when the admission register
  is empty and the E admission register holds at most one key. Otherwise
  the message waits for the next apply cycle. ``status_ready`` depends on
  the status register alone.
- The E admission register holds two keys, oldest first, and gives the
  oldest to E in each slot without a grant. A late admission is made also
  when its ``φ`` = 2 cycle is not runnable.
- A strobe less than 4 cycles after the last one taken is dropped and
  counted in OVERRUNS, so two slots in a row never both grant.

Two assertions were added (no late admission meets two held keys, a taken
strobe never meets a pending one). The comment that held the old claim, that
the enable bit cannot change fast enough, is gone.

Bench
-----

The reference model follows the new rules, and four cases of the bench
check the faults (test plan, Admission register cases). They run at the end
of ``meetings`` and alone as ``+test=disable_admission``,
``disable_e_admission``, ``fast_strobes`` and ``parked_stream``. On the RTL
before the mend (b71286a) each exits with status 1 in both simulators:

.. code-block:: text

   disable_admission    assertion admit |-> !admission_full (ecs_pipeline) at the edge ending cycle a+16
   disable_e_admission  ERROR cycle 768: pipeline 0: status_ready 0, expected 1, then the e_admit assertion (ecs_slot_ctrl)
   fast_strobes         credit valid 1 data e04, expected no credit, then the e_admit assertion
   parked_stream        BENCH FAIL after 20 status_ready errors (24 messages 5.870 cycles apart)

With the credit and ready comparisons switched off in a scratch copy, the
checks of the cases themselves fail there too (``flow 3 has 1 credits after
200 cycles, expected 2``; STROBE_OVERRUN reads 0; flow 19 lost at strobes 3
apart; 24 messages 5.870 cycles apart). Three hand-worked cases of
``review`` and ``model_check`` used strobes 2 or 3 cycles apart, which the
new rule drops; they were worked again with strobes 4 cycles apart.

On the mended RTL every bench run passes in Verilator and in the four-state
simulator (random starts 1 to 3), and so do the ECO's and the derivative's
14 runs, the unit benches (with a new pipeline case, ``two_keys``) and both
planted faults. The workload's figures are unchanged (credit and status
intervals 4.000, latency 5, 296 deviations). At four pipelines the
deviations rose from 470 to 776 (share 0.0196 to 0.0323, not traced). The
hold of a message while the E admission register holds two keys is reached
only by the unit case: through the ports it needs enable changes less than 4
cycles apart, which CONTROL writes cannot make.

Block layout
------------

The block was laid out again from synthesis at the frozen outline, pins and
macro places. The first run (backend-12, commit 431bcba, the flow
unchanged) placed at -273.5 ps against the -43 ps allowed. Global placement
had put each pipeline's flow state (2 x 1,024 active and queued registers)
beside the other pipeline's ports and flow tables, so the message
register's lookups and writes crossed the die twice:

.. code-block:: text

   -273.5 u_pipe[1].u_pipeline.u_status.message[3] to u_pipe[1].u_pipeline.u_state.active[9]
   -260.0 u_pipe[0].u_pipeline.u_status.message[0] to u_pipe[0].u_pipeline.u_table.u_bank1.u_macro

The changes were judged at placement, one cause at a time:

============ ============================================================= ========== ================================
Trial        Change                                                        Placed WNS Result
============ ============================================================= ========== ================================
backend-12   none                                                          -273.5 ps  flow states swapped
place-a      fences for both flow states                                   -226.1 ps  a P1 decode inverter in the
                                                                                      AXI slave's fence, 47 um away
place-b      the fenced registers vote for their pipeline                  -74.1 ps   same inverter
place-c      shared logic follows the pipeline, not the AXI slave          -74.5 ps   heap compare chains; repair
                                                                                      stopped by its price of area
backend-13   repair price (tools), repair after legalization               -9.8 ps    global route 1,461% at the
                                                                                      notch's inner corner (GRT-0116)
backend-14   P1's flow state fenced alone                                  -5.7 ps    final +14.2 ps, hold +13.4 ps
============ ============================================================= ========== ================================

- P0's fence in the zone below the strip, between the F leaf and the notch,
  held its 2,048 registers at 50% but left the global route thousands of
  nets short of tracks at the inner corner. With P1's fence alone, P1's
  flow state stays in the arm above its port box and P0's is placed between
  its heaps and the strip.
- 368 cells that a pipeline shares with the AXI slave had been voted into
  the slave's fence at the top edge. They now follow the pipeline.
- The setup repair at placement stopped at -71.5 ps by its own price of
  area (rows taken back), and legalization then moved repaired cells by up
  to 112 um. The block's placement now starts with a higher price
  (``tools/repair_price.tcl``) and is repaired once more after
  legalization, which moves nothing the second time.
- The scan reorder after the tree found chain 2 empty, because the repair
  had put a clock inverter (CKINVDCx20) on ``scan_in[2]``. It now follows
  clock inverters.

backend-14 (commit 3fd720c): placed -5.7 ps, clock tree +2.4 ps, global
route without overflow, final +14.2 ps at SS and +13.4 ps hold at FF,
98,586 cells.

ECO
---

The ECO on backend-14 ended -27.1 ps at SS in its final report (eco-32),
every failing path starting at one of P1's F leaf-entry flops, where the
parity check adds a load and the start layout had 10 to 25 ps in hand.

============ ======================================================== ============= ======================
Run          Change                                                   Final setup   Note
============ ======================================================== ============= ======================
eco-32       none                                                     -27.1 ps      1,537 cells added
eco-33       new loads within 5 um of the driver stay on the net      -17.6 ps
eco-34       start logic under 15 ps may change threshold voltage     -2.1 ps       43 cells changed
eco-35       the same at 30 ps                                        -11.4 ps      30 cells, other branches
eco-36       threshold repair on the final wires instead              -44.2 ps      22,248 cells changed
eco-37       eco-34 again (commit 14a2ff0)                            -2.1 ps       sign-off +6.8 ps
============ ======================================================== ============= ======================

- ``leaf_entries[114]``'s output gained a parity inverter 1.6 um away, and
  its isolation buffer was legalized 7.8 um from the flop, which cost its
  paths 29 ps (``ECO_ISOLATE_REACH``).
- The threshold pass keeps every footprint and place. Registers, clock tree
  cells and hold buffers keep their cells. eco-35 and eco-36 are not kept.
- A subset sign-off run on eco-37 (``--only slack,parasitics,corners``) read
  setup +6.83 ps and hold +9.43 ps.

Sign-off
--------

Both layouts were signed off in the project folder with ``--record``, one
run at a time beside other work (signoff-13 took 68 minutes, signoff-14 63):

.. code-block:: text

   signoff-13  SIGNOFF PASS ecs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-14  SIGNOFF OPEN ecs_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   signoff-13 setup/func/SS 0.025879 ns (at least 0), u_pipe[1].u_pipeline.u_fheap.u_level4.u_macro/rd_out[135] to u_pipe[1].u_pipeline.u_fheap.op4_key[6]$_DFFE_PP_/D
   signoff-13 hold/func/FF 0.012625 ns (at least 0), u_pipe[1].u_pipeline.u_table.store_partner[3]$_DFFE_PP_/QN to u_pipe[1].u_pipeline.u_table.flow_record[4]$_SDFFE_PP0P_/SI
   signoff-14 setup/func/SS 0.00683 ns (at least 0), u_pipe[1].u_pipeline.u_fheap.u_leaf.u_macro/rd_out[38] to u_pipe[1].u_pipeline.u_fheap.parity_error[1]$_SDFF_PP0_/D
   signoff-14 hold/func/FF 0.009428 ns (at least 0), u_pipe[0].u_pipeline.u_slot.e_admission_key_held[25]$_DFFE_PP_/QN to u_pipe[0].u_pipeline.u_slot.admission_key[16]
   signoff-14 goals cells_added 1536 (at most 1500), nets_rerouted 3484 (at most 2000)
   signoff-13, signoff-14 mutants control 19 of 20 caught; 91 survived: u_pipe[1].u_pipeline.u_status.held_off stuck at 0

==================================== ============ ============ ============ ============
Figure                               Block 1.2    signoff-13   ECO 1.2      signoff-14
==================================== ============ ============ ============ ============
Setup, func, SS                      +38.0 ps     +25.9 ps     +26.1 ps     +6.8 ps
Hold, func and shift, FF             +12.8 ps     +12.6 ps     +12.8 ps     +9.4 ps
Hold, shift, SS                      +28.3 ps     +27.4 ps     +28.4 ps     +29.0 ps
Clock-pin slew, TT                   43.7 ps      43.6 ps      51.5 ps      46.7 ps
IR drop                              1.86 %       1.87 %       1.86 %       1.87 %
Cells routed                         95,735       98,586       97,147       100,122
Routed utilization (own check)       69.8 %       71.0 %       70.7 %       71.9 %
ECO cells added, nets rerouted       -            -            1,412, 3,203 1,536, 3,484
Power, workload, TT                  139.0 mW     140.3 mW     139.2 mW     140.5 mW
==================================== ============ ============ ============ ============

The hand-off check's clock crossings give the alignment room that the
integration notes state (Clocks). The notes had given 14.7 ps from release
1.0's check, while the trees have changed since (mean ``aclk`` minus ``clk``
arrival at FF -1.7, +9.2 and +1.0 ps in releases 1.0 to 1.2):

.. code-block:: text

   block  func fast  crossing core_clk to axi_clk hold: worst 14.257 ps
   block  func fast  crossing axi_clk to core_clk hold: worst 43.212 ps
   ECO    func fast  crossing core_clk to axi_clk hold: worst 15.186 ps
   ECO    func fast  crossing axi_clk to core_clk hold: worst 42.271 ps
   ecs_x4 func fast  crossing core_clk to axi_clk hold: worst 42.844 ps (x4-be-8)

Every own script of both levels passed in the project folder: floorplan
(utilization listed up to 71% and 72%), SLVT share, final slack (the ECO's
listed), scan walk and shift, four-state reset, the hand-off check of both
views and the Liberty check. The ECO's two-step equivalence and the
rerouted-net count by cause were run by sign-off and by ``make
eco-net-count``'s script; the block's and the ECO's CI parts run the rest.

The mutant that survived on both levels (91) removed pipeline 1's hold,
and the admission cases ran on pipeline 0 only. They now run on every
pipeline (commit 68f4955): a copy of the RTL without that hold on pipeline 1
passes ``meetings`` with the old bench and fails it with the new one, and
sign-off's mutant check on the block with the new bench (mutants-1) reads:

.. code-block:: text

   mutants-1  all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   mutants-1  control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

``meetings`` now takes 0.94 s in Verilator on the block (0.53 s before) and
2.6 s at four pipelines. signoff-13 and signoff-14 ran the bench before this
change.

Not done: no clean-clone ``make signoff`` and no
``--release`` run were made, since the ECO is open on its goals; the
derivative's levels were laid out again and checked but not signed off.
