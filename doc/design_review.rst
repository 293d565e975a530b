Design review
=============

The plan was reviewed twice before design work, each time by working concrete
cases through it against the requirements. Rows R1 to R13 are the faults of
the first review, S1 to S5 the cases of the second review of the plan, and P1
to P3 faults we found while writing the specification. The fixes are stated in
the Lingcod-ECS specification, and each row names the testbench run or the
milestone run (recorded in runs/) that covers it.

A fault is serious when it gives a wrong schedule, loses a transfer, misses a
target or leaves a floorplan that cannot close, and minor when it only moves a
budget or a placement.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 33 12

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Flow 5 is the only active flow, with an increment of 4ΔV. After its
       first credit both heaps are briefly empty and V is ΔV. The flow then
       waits in E with start tag 4ΔV, and since V moved only with a credit,
       no credit ever came again. A flow admitted again ahead of V hung the
       same way.
     - serious
     - When F offers no active entry, V jumps to the smallest start tag in E,
       and eligibility is judged against that slot's V (rule V2). The
       increment of E's root is read in time for its first slot, so a lone
       flow gets every strobe.
     - review
   * - R2
     - Flows 3 (S 100, F 164) and 7 (S 100, F 104) become eligible in one
       step. Flow 3 has the smaller key and moves to F first, so it is served
       before flow 7, which exact WF2Q+ would have served.
     - serious
     - Kept as a stated transfer lag (specification, Departures from exact
       WF2Q+). The reference model reproduces it and counts the credits that
       exact WF2Q+ would have given to another flow.
     - workload and review (``wf2q_deviation_credits``)
   * - R3
     - Only even flows carry traffic, as with one class or only even classes.
       Every record is then in one flow-table macro, which needed 5 accesses
       per 4 cycles (7 with the read-modify-write of a discard) against 4. The
       pipeline fell to one credit per 5 cycles.
     - serious
     - Active and queued bits live in the flow state register, and the flow
       table has a fixed access frame of at most 4 accesses per macro per 4
       cycles for any set of flows.
     - workload (one-bank phase)
   * - R4
     - Root slots are 2 cycles apart, so retrying a strobe after a stale root
       put the credit at edge 6. Eight flows of one ingress chip with equal
       finish tags are turned off together and meet a run of strobes while
       admissions fill the other slot. Several strobes found no credit
       although active flows were waiting.
     - serious
     - Changed from the plan. The choice among the root and its four level-1
       entries depended on heap shape (S4), so a strobe takes its credit from
       the two smallest keys of F and a hold register H. A slot that frees H
       moves F's smallest active key into it, and every other slot discards
       one stale top entry, in the same operation as any insertion. A strobe
       therefore finds no credit only after a run of stale keys has emptied
       H, a stated departure counted in EMPTY_STROBES. The latency is 4 or 5
       cycles, with a credit register near the pins in every pipeline.
     - review (latency checked on every credit)
   * - R5
     - Flow 9 was last served with a finish tag of 1,100 and is turned on
       again after V has moved 524,390 units. Modulo 2^20 the old tag now
       appears to lie ahead of V, so the flow restarted at 1,100 and waited
       until V came round to it.
     - serious
     - A flow that is not queued is admitted at S = V. No stored tag is ever
       compared with V.
     - review
   * - R6
     - Flow 6 is off and its stale entry is F's root. A turn-on is accepted in
       cycle s, and the slot in cycle s+2 judged the root before the active
       bit was written, discarded it and cleared the queued bit. The flow was
       then active and in no heap, and was never served.
     - serious
     - Status messages are applied in cycles with φ = 1 and slots run in
       cycles with φ = 0 and 2, so the two never share a cycle and act in
       cycle order. A turn-on applied before the slot keeps the entry, and a
       discard made before the apply cycle is followed by a fresh admission.
     - review
   * - R7
     - ``rst_n`` falls 300 ps after an edge. A synchronously reset
       ``status_ready`` was still high at the next edge, and the sender
       counted a message that was lost. An AXI write could enter a register
       bank in reset. After a core reset alone every profile was 0, every
       flow had S = F = 0, and the lowest flows took every credit.
     - serious
     - Readies are flops that fall one edge before the logic enters reset,
       and both resets are now synchronized for assertion too (S2). A core
       reset clears the enable bits and returns DELTA_V and the profiles to
       64. The CORE_RESET bit in the AXI domain records the reset and raises
       ``irq``.
     - resets
   * - R8
     - Both bands of the L are 110 um tall and a leaf macro with its halos
       takes 87 um, so each band holds one row of heap clusters. With P1
       stacked over P0, P1 and P2 needed about 247 um of the top row against
       198 um, and the rows left under 14 um for the AXI group and the port
       registers at the notch.
     - serious
     - The floorplan follows a row budget. P1 has one heap in each band,
       level-4 and flow-table macros may stack, channels beside macros are at
       least 14 um wide, and macros may stand in interior columns. If the
       trial placement does not close, the arrangement changes before RTL
       freeze.
     - trial placement and the floorplan check script
   * - R9
     - The plan counted 1,400 heap flops per pipeline. The true figure is
       2 x (630 entry bits + 468 count bits) = 2,196, which puts the block at
       85,000 to 100,000 cells before buffers, close to the 110,000 that
       sign-off fits in one level.
     - serious
     - Counts corrected, and clock gates replace hold multiplexers. The first
       synthesis counts the cells, and the pipeline count is then set within
       2 to 4 to come nearest 80,000.
     - first synthesis (cell count)
   * - R10
     - The die was built as the full 330 by 220 um box with the notch blocked
       on every layer. The abstract handed to the chip was then a rectangle,
       and the fabric credit formatter could not be placed in the notch.
     - serious
     - The hand-off abstract describes the L, an overlap polygon with
       obstructions only inside it. Our own database blocks the notch on M1
       to M7 only.
     - ``make abstract-check`` on backend-4 (the abstract read back as the L,
       obstructions inside it only); the kit's LEF has no overlap layer, so
       the router drops the polygon on read-back and the check reads it from
       the file
   * - R11
     - The plan gave the block the whole 2% static drop, while the chip's M8,
       M9 and bumps add a drop of their own.
     - minor
     - No change to the limit. The block is one level, so the 2% is its own
       drop measured from the crossings with the chip's M8 straps, at the
       pitch stated in the integration notes (Power grid).
     - signoff-2 (1.85% fed at the M8 crossings every 20 um)
   * - R12
     - The horizontal notch edge is the bottom of P3's arm, so P2's port
       registers would sit inside P3's fence or far from their pins.
     - minor
     - P2's pins are packed next to the inner corner, and its port registers
       get a small fenced region there.
     - trial placement and the floorplan check script
   * - R13
     - The 256x64 macro was taken to have a bit write mask, which would remove
       the read-modify-write of a record.
     - not a fault
     - The macro's views list only ``clk``, ``ce_in``, ``we_in``,
       ``addr_in``, ``wd_in`` and ``rd_out``, so record writes remain
       read-modify-write.
     - none needed
   * - S1
     - Flow A is backlogged and the root of F, and flows X and Y are stale at
       level 1, so the planned rule held ``status_ready`` low. Each credit
       sent A to E, and the other slot moved it straight back because moves
       came before discards and admissions. X and Y never left, A's turn-off
       was never accepted, and A was credited while empty. Without X and Y,
       a newly active flow was never admitted.
     - serious
     - Admission now comes before a move in F's insertion. A stale top entry
       is discarded in every slot together with any insertion, in one replace
       operation. ``status_ready`` depends only on the status register, which
       is emptied in every apply cycle.
     - review
   * - S2
     - A core reset alone falls just before an ``aclk`` edge while
       ``axi_awvalid`` is high. The reset-gated ``axi_awready`` changed inside
       the capture window, so the master and the slave could disagree on the
       transfer. An AXI reset alone could reach the register-bus request near
       an ``aclk`` edge and clear some address bits but not the valid bit, so
       the core wrote the wrong register.
     - serious
     - Each reset is synchronized for assertion and release by two flops in
       its own domain. The readies fall one edge before the logic enters
       reset, and the register-bus request is a flop held for a whole
       ``aclk`` cycle.
     - resets
   * - S3
     - With strobes paused, 500 flows (increment 8,192) and flow A (65,536)
       are turned on. Each of the 500 gets one credit and is turned off, and
       its stale entry waits in E at V0 + 8,192. When A returns to E, F is
       empty and V jumps to V0 + 8,192. The 500 stale roots then leave one per
       slot, and about 250 strobes find no credit while A is backlogged.
     - serious
     - Open. Stale eligibility roots still leave one per slot, and only once
       their tag is at or below V (specification, Departures from exact
       WF2Q+). The bench reports the strobes that find no credit in this case.
     - review (empty strobes of the case)
   * - S4
     - F holds root X (tag 10) and level-1 entries Y (11), C (30), D (40) and
       E (50), with B (12) below Y. Y and then X are turned off. A choice among
       the five visible entries grants C, although B has the smallest active
       finish tag. With B placed at level 1 by another insertion order, B is
       granted, so the result depends on heap shape and the model could not
       follow it.
     - serious
     - A strobe takes its credit from H and the two smallest keys of F, and
       H is loaded only from those two keys, so the choice is a function of
       the key set and the order of operations. The reference model keeps no
       heap shape.
     - review
   * - S5
     - Flows 0 to 499 (increment 16,384) and 500 to 999 (8,192) are turned on
       at V0. Once the slow flows have had one credit and the fast flows two,
       all 1,000 wait in E at V0 + 16,384 and become eligible together. Equal
       start tags leave E in flow order, so the slow flows move first and
       take about 250 credits that the fast flows should have had. This
       repeats every round.
     - serious
     - Open. Equal start tags still leave E in flow order. The reference
       model reproduces the order and the deviation count is reported.
     - review (``wf2q_deviation_credits``)
   * - P1
     - Two strobes reach a pipeline one cycle apart, from a faulty pacer or a
       glitch. The second arrived while the first was pending, merged with
       it, and one credit was lost with no trace.
     - minor
     - The second strobe is dropped and counted in OVERRUNS, and the
       STROBE_OVERRUN interrupt bit is set.
     - parity_empty
   * - P2
     - A pipeline is disabled and enabled again while operations are still
       inside its heaps. A frame restarted at the enable could put its next
       slot one cycle after the last operation, breaking the two-cycle
       spacing of the heap levels.
     - serious
     - The frame counter φ runs freely from the end of the core reset, so
       slot cycles are always an even number of cycles apart.
     - random (a pipeline disabled and enabled again under strobes)
   * - P3
     - The plan counted a flow-table read for each admission. The message
       carries the profile, so admission needs no read.
     - not a fault
     - None needed. The flow table serves only the record and the profile of
       later moves from E to F.
     - none needed

Two cases remain open, S3 and S5. Both are among the departures from exact
WF2Q+ in the specification, and their figures are those of the review run.
