Design review
=============

The plan was reviewed twice before design work, each time by working concrete
cases through it against the requirements. Rows R1 to R13 are the faults of
the first review, S1 to S5 the cases of the second review of the plan, and P1
to P3 faults we found while writing the specification, L1 to L3 the
findings of the review of F's level-2 active bits, and T1 to T3 the places
where the RTL of release 1.1 and the documents disagreed on a transfer that
meets a reset, found by driving these cases against the RTL in the
simulator. The specification's
answer to S3 and S5 (parked flows and profile ranks) was reviewed in the same
way, and rows S6 to S14 are the cases we worked through it. Rows P1 to P3 are
not the specification's rules P1 to P3, which this table calls "rule P1" and
so on. The fixes are stated in the Lingcod-ECS specification, and each row
names the testbench run or the run of a flow stage (recorded in runs/) that
covers it.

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
     - A stale root of E now leaves in its first slot as root, discarded at
       or below V and otherwise parked with its start tag saved in the
       flow-table record (rules E1 and P1 to P3). We worked flows 0 to 499
       and A = 500 with ΔV 8, grants in φ = 0 slots and each off message
       applied 5 cycles after its credit. Flow i is parked in the φ = 2 slot
       6 cycles after its credit, E's next root is flow i + 1 in the other
       macro, E never holds more than two short flows, and the window stays
       at B = V0, M = V0 + 8,192. A then gets every strobe but one (S7). With
       even flows only the fix does not act (S6).
     - review (``short_flows_empty_strobes``, goal 0, 1 by hand)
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
     - Keys carry the rank of their profile's increment, and E orders equal
       start tags by rank, then flow. With the other 14 profiles at the reset
       value 64, the fast profile has rank 14 and the slow one 15. We worked
       two rounds with ΔV 8. In round 1 F serves the 500 fast keys
       (V0 + 8,192), then the 500 slow ones, and V is V0 + 8,000 when F runs
       empty. V jumps to V0 + 8,192 and the fast flows take credits 1,001 to
       1,500, leaving V at V0 + 12,192. In round 2 V jumps to V0 + 16,384, the
       500 fast keys leave E ahead of the slow ones, and F serves all 500 fast
       flows (finish V0 + 24,576) before any slow flow (V0 + 32,768), as exact
       WF2Q+ does. V is V0 + 24,384 at the end, so no fast flow becomes
       eligible again within the round. No credit deviates in either round.
     - review (``equal_start_deviation_credits``, goal 0)
   * - S6
     - S3 with flows 0, 2, ..., 998 (one class per ingress chip, as in R3's
       one-bank case). Flow 0 is the stale root and E's next root, flow 2, is
       in the same flow-table macro, so rule P1 forbids the park, and so for
       every later root. Nothing stalls: a stale root that cannot park stays
       the root until V reaches its tag, and the entries behind it are not
       eligible before then. But all 500 stale roots wait at V0 + 8,192 as
       before, and about 250 strobes find no credit.
     - serious
     - Rule P1 should drop its macro condition. When E's next root is in the
       parked flow's macro, the park is still made, the next root's profile
       read moves to the next φ = 1 or 3 edge, and that root neither moves
       nor parks in its first slot. Stale roots of one macro then leave one
       per two slots, which keeps up with one off message per frame. The cost
       is one slot of transfer lag for an active root behind such a park.
       Adopted as rule P1 (displaced profile read).
     - review (stale roots in one macro: a displaced read, two parks); S3 with even flows alone is not run
   * - S7
     - The tail of S3. Flow 499 is credited in slot c, A in c + 4, and 499's
       off message is applied in c + 5. In slot c + 6 the stale 499 is still
       E's root, ahead of A, and F is empty, so rule V2 jumps V to
       V0 + 8,192 and rule E1 discards 499. A moves in c + 8, and the strobe
       of c + 8 finds F empty. With grants in φ = 2 slots and the off message
       7 cycles after the credit, 499 is moved back to F in c + 6 and
       discarded from F in c + 8, with the same empty strobe. Exact WF2Q+
       serves A.
     - minor
     - None within one E operation per slot, because the off message comes
       after the credit. The specification should list it under stale
       eligibility roots (one empty strobe when V jumps onto a stale root),
       and the review run's goal for S3 is then 1. Until then its 0 stays a
       listed miss if the run shows 1.
     - review (``short_flows_empty_strobes``)
   * - S8
     - Flow X (flow 1, increment 8,192) and 100 flows W (even flows, 65,536)
       are backlogged from V = 0, with ΔV 8. X's queue empties after each
       credit, so an off and an on message follow it. After credit 1 (V = 8)
       X's root in E at 8,192 is stale and is parked with T = 8,192. The
       turn-on's late admission loads ``{max(T, V) + inc}`` = 16,384 into F,
       where it is smaller than every W key, so X takes its next credit at
       V of about 40 although its start tag 8,192 is far above V. X takes 6
       such credits (finish tags 16,384 to 57,344) before V reaches 8,192. The requirements give a credit
       only to an eligible flow, and before the change X's entry stayed
       queued in E at 8,192 until V reached it.
     - serious
     - Status path, rule 3: a late admission whose saved tag T is above V
       should insert the start key ``{T, rank, flow}`` into E, not a finish
       key into F. It waits in a register of its own for the next slot in
       which E2 inserts nothing (one of every two slots with strobes 4 cycles
       apart), and ``status_ready`` is low while that register is full. With
       T at or below V the key goes into F as now. The departure "Late
       admission" and Virtual time and profiles change with it. Adopted:
       Status path rule 3 (E admission register), rule E2 and the
       ``status_ready`` rule.
     - review (parked and turned on before V reaches M: the saved tag returns to E)
   * - S9
     - Flows of increment 8,192 are turned on, credited once and turned off,
       one per credit, with ΔV 8. Every park raises M to about V + 8,192, so
       V' never reaches M and the window opened at B stays open. After
       64,512 credits (about 220 us) a new root's tag is 2^19 above B, and
       rule P1 refuses every park for the next 1,024 credits, until V
       reaches M. An S3 burst in that time costs 250 empty strobes again.
       With increments of 2^17 parks are refused for a quarter of the time.
     - serious
     - Two park windows used in turn, with a window bit per flow in the flow
       state register (1,024 flops per pipeline). When a park would take the
       open window past 2^19, it opens the other window at V'. The first
       window has closed by the time the second reaches its limit, because
       its M is at most 2^18 above the second's B and V must pass
       B + 2^18 first. Rule P3 then idles only the flows of the window it
       closes. Not adopted, to keep 2,048 flops out of the frozen outline.
       Instead rule P3 also closes the window once V has moved 2^18 past B,
       so no park is ever refused and rule P1 has no window condition. The
       price is the departure "Forced close": a flow parked with its saved
       tag still above V is then admitted at V, at most once per 2^18 of V's
       movement.
     - review (park window: a forced close, and a flow it made idle admitted at V)
   * - S10
     - Rule P3 compares V' with M, but V4 then adds ΔV, so V can pass M for
       one apply cycle with the window still open. With ΔV 8, B = 0, flow P
       parked with T = 4 (increment 64) and M = 524,287 (allowed by rule P1),
       a slot with V' = 524,286 grants and V becomes 524,294. P's turn-on in
       the next apply cycle finds it parked. ``(T - V) mod 2^20`` is 524,286,
       below 2^19, so ``max(T, V)`` returns 4 and P's key 68 lies 524,226
       below V, outside the range in which the modular order is exact. The
       specification's wrap argument ("V - T stays below 2^19") fails here.
     - serious
     - Rule P3 should test the slot's new V (the result of V4) against M.
       Then V stays below M while the window is open, and ``V - T`` is below
       ``M - B``, so below 2^19. Adopted, together with the forced close of
       S9, which keeps ``V - T`` below 2^18.
     - review (park window), and the block's assertion that V stays below M while the window is open
   * - S11
     - A late admission meets an admission or a move. A parked flow's
       turn-on in frame k loads its key at the end of the φ = 2 slot and
       inserts it into F in the φ = 0 slot of frame k + 1. An idle flow's
       turn-on in frame k + 1 fills the φ = 2 slot, so frame k + 1 has no
       move, while both slots of frame k were free for moves. The admission
       register is empty in every apply cycle. A move that is displaced
       leaves E's root in place (rule E1 removes it only with the move) and
       is made in a later slot.
     - not a fault
     - None needed. F still takes at most one admission per frame on
       average, and no key is lost or doubled.
     - review
   * - S12
     - A park write meets a status message's read-modify-write on one word.
       Park in a φ = 0 slot c: the profile read of edge c - 1 gives the word,
       a message applied in c - 3 writes at edge c and is laid over it, the
       park writes at c + 1, and a message applied in c + 1 reads at c + 2
       and sees the saved tag. Park in a φ = 2 slot c: a message applied in
       c - 1 reads at c, before the park writes at c + 1, and carries the
       saved tag into its own write at c + 2. This holds for the partner
       flow and for the parked flow itself, whose off message is then the
       one applied in c - 1. A late admission reads at a φ = 2 edge after
       every park of its flow. Parks write only at φ = 1 and 3 edges, and
       rule P1 keeps them off the profile read's macro.
     - not a fault
     - None needed. The frame table in Flow table does not list the park
       write, and it should. A record written by the off message after its
       flow was parked shows queued = 1, as the field's definition says,
       which software should not read as a flow in a heap. The frame table
       now lists the park write, and a park clears the record's queued bit.
     - review
   * - S13
     - Ranks and profiles. Two profiles with equal increments get equal
       ranks, since a rank counts strictly smaller increments, so their
       flows tie by flow number, as F orders them. A PROFILE write while the
       pipeline runs changes the ranks from the next cycle, but keys in the
       heaps keep the ranks they carry, so both heaps stay ordered. A status
       message that changes a queued flow's profile also leaves the old rank
       in its key until it next enters F.
     - minor
     - No rule change. The departure on equal start tags names only PROFILE
       writes, and it should also name a status message that changes a
       queued flow's profile. Adopted in the departure.
     - review
   * - S14
     - S5 with the fast flows admitted one credit later, so their start tags
       are V0 + 16,392 against V0 + 16,384. When V reaches V0 + 16,384 the
       500 slow keys are ahead of every fast key in E, and one credit later
       the fast ones are eligible too. The slow flows still move first and
       take about 250 credits that exact WF2Q+ gives to fast flows. Ranks
       help only exact ties.
     - serious
     - None within one move per slot. This is R2's transfer lag, and the
       deviation count reports it. The departure on equal start tags should
       say that ranks order exact ties only, and the review run should add
       this case so that its count is seen. The departure now says so.
     - none (the case is not in the review run)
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
   * - L1
     - Any traffic. Messages are applied only at the end of odd cycles, so
       the change register of F's heap is set only in even cycles, while the
       level-1 stage works in odd ones. The first version laid the change
       over the copied bits of the known-first and fresh children there. That
       logic never fired, and a mutant that drops it cannot be told apart.
     - minor
     - The overlay and the flows it compared are removed. The heap asserts
       that no change is announced in an even cycle.
     - every bench run (the assertion), review
   * - L2
     - A flow is parked, or the park window closes, or a core reset comes,
       while the flow's bit changes with no message. The first text said the
       level-2 bits follow applied messages without saying why these events
       do no harm.
     - minor
     - The specification now states that such events change the bits of
       flows with no entry in F only, and that the bit of an empty entry may
       be stale but is never used, since an empty child becomes valid only
       through a write that is matched as pending.
     - resets, review (stale bits of empty entries seen, never used)
   * - L3
     - The Heaps section listed what the root stage copies without the
       bits, and the RTL comment left out the lookup of a pending write's
       value.
     - minor
     - Both now name them.
     - none needed
   * - T1
     - A core reset in alignment B (edge k+1 on ``aclk``) meets an AXI access
       with its handshake at edge k-1. Its response is formed in cycle k+2
       with the core in reset, and the slave answered OKAY in cycle k+3,
       after the core registers had cleared at edge k+3. A write of DELTA_V,
       CONTROL, PROFILE or FLOW_SELECT answered OKAY no longer held, and a
       W1C of CORE_RESET answered OKAY never acted. The interface answered
       SLVERR for an access during which the core was in reset. The same
       access with both resets, the core's edge one ``clk`` edge after the
       AXI reset's, was answered OKAY as well.
     - serious
     - The AXI slave answers SLVERR also when the core is in reset in the
       response cycle (specification, RTL freeze). OKAY now shows only by
       cycle k+2, while the access still stands.
     - The response check of every access against its handshake edge, in
       reset_crossing (the transfer loop, and the stated-outcome cases of
       both alignments and both resets) and meetings (the CORE_RESET W1C
       with its handshake at k-1, now SLVERR). With the release 1.1 slave
       both runs fail on the handshake at k-1 (OKAY where SLVERR is stated),
       reset_crossing also on the read data there. resets passes with it.
   * - T2
     - An AXI reset meets an access with its handshake at edge k. The
       specification dropped a transaction in flight without a response, but
       the slave answers it in cycle k+2 and lowers the valid at edge k+3. A
       write with its handshake at edge k+1 gets no response and still acts
       in the core.
     - minor
     - The specification (Resets) and the interface (Transfers that meet a
       reset) state both outcomes, and that a response valid is low from
       cycle k+3 whether or not it was taken.
     - reset_crossing: the response and its first cycle for handshakes at
       ``aclk`` edges k-1, k and k+1 with the master holding its valids,
       the registers read back, and the first handshake at m+4; resets:
       the first handshake after each AXI reset.
   * - T3
     - Any register access. The interface gave 4 ``aclk`` cycles from the
       handshake edge to the rise of ``axi_bvalid`` or ``axi_rvalid``; the
       slave takes 4 ``clk`` cycles (2 ``aclk`` cycles). The edge at which a
       write acts was not stated.
     - minor
     - The interface (AXI4-Lite slave) gives the edge of the response and
       of each write: H+2 for core registers, H+4 for IRQ_ENABLE and
       CORE_RESET.
     - The check that every response rises at edge H+4, in every run;
       meetings (the W1C cases on their edges).

Rows L1 to L3 are the findings of a review of F's level-2 active bits
(specification, Heaps), made before the change was merged by a reviewer with
no part in it, given the requirements, the specification and the change. The
reviewer also ran the old and the new heap side by side in the top bench
(nine runs, seeds 1 to 3) and in a heap bench of its own, and found no
difference in any output or level-1 bit.

S3 and S5 are answered in the specification. The review of that answer found
five serious faults. S6, S8 and S10 are fixed in the rules, S9 is answered by
the forced close, which is a stated departure, and S14 stays a departure
(transfer lag). The residual empty strobe of S7 stays listed. The cases marked
"none" are worked by hand only, and their figures come from no run. The
review run of signoff-6 gives 0 for the short flows of S3, so the tail of S7
cost no strobe there.

Four-pipeline derivative
------------------------

The derivative's plan (specification and physical plan, Four-pipeline
derivative) was reviewed once against the requirements and the released
block, by working cases through it for all three classes of fault. Rows D1 to
D5 are its findings. The covering runs are named in runs/. A row whose run has
not been made yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 33 12

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The first plan put four slices 2 by 2 in a rectangle, with P2's and
       P3's status, credit and credit-slot pins on the right edge. The
       requirements' L has the fabric credit formatter in the notch, status
       and credit on the notch's inner edges in pipeline order, credit slots
       on the left and AXI on the top. The formatter had no notch, and P3's
       strobe crossed about 390 um.
     - serious
     - The derivative keeps the L and its pin edges: P1, P2 and P3 mirrored
       (MX) across the upper band, P0 in the lower band against the notch,
       the top's logic in the lower-left strip. The strip's share of the L
       is stated as the cost of identical copies.
     - trial placements x4-pl-3 and x4-pl-4 (legal, global route without
       overflow) with the picture of the placed top, and ``make LEVEL=ecs_x4
       pin-order-check`` on the floorplan and the final layout
   * - D2
     - With copies mirrored in x (MY, R180) a slice's VSS strap lands
       1.344 um from the top's VSS strap, since VSS lies 0.672 um left of
       VDD, so one supply of every mirrored copy is open. The strap grid and
       the M5 pin grid cannot both be kept.
     - serious
     - Only R0 and MX are used, so the M7 straps keep their x positions and
       nets. Copies sit at x offsets in whole 10.8 um steps, and at y
       offsets that keep M4 pins on the top's tracks in both orientations.
     - LVS and grid of ``ecs_x4`` in its sign-off runs (x4-so-1 after the
       GDS merge fix, x4-so-2), and ``make LEVEL=ecs_x4 strap-check``
   * - D3
     - A 1.8% share for the slice fails on its inherited grid, since the
       flat block read 1.86% on VSS and 1.82% on VDD at the level-3 stacks.
       An MX copy sees the M8 feed points at other heights than the R0 copy.
       A 0.2% share for the top protected nothing, since the chip's M8 feeds
       the slices directly.
     - serious
     - The drop is shared 1.9% to the slice and 0.1% to the top, the slice's
       grid gets margin at the level-3 stacks, and the slice's drop is
       analysed at each copy's alignment to the M8 feed points.
     - sign-off ir of the slice (slice-so-5, 1.898% on VDD at the R0
       copy's feed points) and ``make levels-ir``, which holds every copy
       within 1.9% and lists the top's 0.37% and the sum's 2.14% as misses;
       sign-off ir of the top stops on a fault of the command (pending)
   * - D4
     - Making ``ecs_pipeline`` the slice's top, with scan ports and parity
       added in the block's RTL, stops the ECO's RTL patch from applying and
       leaves ``ecs`` with unconnected ports, so a sign-off of the released
       levels fails.
     - serious
     - The block's RTL stays as released. The derivative is built from a
       copy patched with the ECO's RTL patch, and the slice is a new wrapper
       ``ecs_slice`` with its own level name and the scan ports.
     - a clean-clone sign-off of ``ecs`` and its ECO at the derivative's
       commit: not run yet; CI rebuilds both levels from the untouched
       sources and runs their function checks
   * - D5
     - ``overrun_event`` is decoded from the top's strobe register through
       the whole slice to the interrupt logic at the top, and
       ``status_ready`` runs from the top's reset and enable registers
       through the slice to the die pin, so both span both channels and the
       slice with no budget.
     - minor
     - Both events are registered in the slice, and the interrupt's later
       cycle is stated in the interface. ``status_ready`` keeps the
       ingress's gate on its flops (a flop of its own would miss the quiesce
       cycle), is gated by the reset next to the die pin, and the path
       through the slice has a budget of its own (specification, Slice
       boundary).
     - the derivative's bench (meetings: the interrupt's edge for both
       causes; resets: ``status_ready`` at each reset edge) and flat timing
       flat-2; ``status_ready`` keeps the ingress's gate, a departure from
       this fix (specification, Slice boundary)
