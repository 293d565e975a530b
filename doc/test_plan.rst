Lingcod-ECS test plan
=====================

The block is verified by one self-checking testbench (``ecs_tb``) that sees the
block at its ports, and at the pins of its SRAM macros through their models, and by a reference model written from the
Lingcod-ECS specification and the Lingcod-ECS interface. The bench drives
every input half a cycle away from the active edge, drives random values on
every status and AXI payload whose valid is low, samples every output in the
middle of its cycle, and steps one model per pipeline in each ``clk``
cycle. Each model predicts every credit (cycle, flow and sequence number),
``status_ready`` in every cycle and the counters, so a run fails on the first
credit that differs from the specification's slot rules.

Reference model
---------------

The model (``ecs_model``) is one pipeline at the level of the slot rules. F
and E are sorted key sets with no heap shape, since the specification makes
the heaps' outside behaviour a function of their key sets. The model keeps
the hold register H, the flow state with the parked flows, V, the park
window (B and M), the status register, the admission register and the E
admission register (two keys, oldest first) with the late admissions of
parked flows, the pending strobe and the cycle of the last strobe taken, the
flow-table records with their write at the next φ = 0 edge, and the profile
read after each slot. A message waits in the status register while the
admission register is full or the E admission register holds two keys.
Keys carry the rank of their profile, and E orders equal start tags by it.
The ranks are recomputed from the profile increments at the end of every
cycle, so a profile change reaches them from the next cycle. A park writes
its saved tag into the record at the edge that ends its slot, and a message
record still on its way to the macro carries it, so the record that software
reads stays exact. Its inputs are the frame phase, whether the pipeline is
runnable, the strobe register and the status handshake of each cycle.

At each grant the model also finds the flow that exact WF2Q+ would serve: the
active flow with the smallest finish tag among F, H and the eligible part of
E, with the slot's V'. A late admission whose saved tag is above V enters E
through the E admission register, so it joins this choice once V reaches its
start tag, like any other key of E. A grant to another flow counts as one deviation, and a grant with no
eligible flow at all counts as none, since exact WF2Q+ would then raise V
and serve the same flow. The model flags any state that the slot rules
exclude (an admission into a full admission register, a third key for the
E admission register, a taken strobe that meets a pending one, a park window
wider than 2^19) and any heap whose tags spread over 2^18, which would put
the stimulus outside the specified range. The held key counts as part of F
in that check.

The model also counts the strobes that found no credit while at least one
flow of the pipeline was active and queued. Parked flows are not queued, so
they do not count. Every run prints the sum over its pipelines as
``backlogged_empty_strobes``.

The ``model_check`` run tests the model alone against cases worked by hand
from the specification: the admission and credit timing with latencies 4 and
5, the eligible pair of finding R2, two stale keys below a held key, a held
key discarded while F's root is stale so that l is granted, a turn-on
applied before and after a discard, two strobes dropped 1 and 2 cycles after
a taken one, and a profile change reaching a move only from the first
profile read after its write edge.

Checks on every run
-------------------

- Every credit equals the model's prediction, and ``credit_data`` is 0 while
  ``credit_valid`` is low.
- ``status_ready`` equals the model in every cycle. A CONTROL write changes
  the pipelines' enable bits at edge H+2 of its handshake H, unless a core
  reset answers it SLVERR, so the first cycle with the new bits is taken
  from the AXI handshake and not from ``status_ready``. A message that is
  still in the status register at an enable keeps ``status_ready`` low, so
  the port alone would not show the edge.
- Each credit's sequence number follows the last one, counting from 0 after a
  core reset.
- Each credit goes to a flow that was active in its slot cycle, by the apply
  timing of the messages the bench sent. The apply cycle is the model's,
  since a full admission register puts a message off by a frame.
- Each credit follows a strobe sampled 4 or 5 edges before the edge at which
  the receiver samples it.
- A credit that the model predicts for cycle k+2 of a core reset must come
  out in that cycle, since the core registers clear at edge k+3, and no
  other credit comes out from there to the end of the sweep. The ``resets``
  run meets two such credits.
- No port accepts a transfer while the logic behind it is in reset:
  ``status_ready`` is low from cycle k+1 of a core reset through the sweep,
  and the AXI readies are low while either domain is in reset and during the
  sweep. Response valids and ``irq`` are low while the AXI slave is in reset.
- No control output is unknown once the reset has acted.
- Every AXI access is answered once, with the response that the interface
  (Transfers that meet a reset) states for its handshake edge H: SLVERR
  when H is edge k-1 of a core reset or later, up to the last handshake
  before the sweep, and OKAY otherwise. The response valid must rise at
  edge H+4, and an SLVERR read returns 0.
- Every read returns the register's value. A counter read must lie between
  the model's values at the address and the data handshakes, and a VTIME read
  must equal a value that V held between them. A read answered OKAY after
  a core reset has cleared the core registers must return the value that
  edge H+1 loaded, taken from the bench's register mirror at the handshake
  or, for a counter, between the model's values at the handshake and at
  the reset. A write answered OKAY after that point keeps only its effect on
  IRQ_ENABLE, and one answered during an AXI reset only its core effect.
- Quiet phases end with an exact read of CREDITS, EMPTY_STROBES,
  PARITY_DROPS and OVERRUNS of every pipeline.
- The flow-table and heap macros keep to their access frame (specification,
  Flow table and Heaps), checked at every ``clk`` edge by ``ecs_access_frame``.
  Each macro model keeps the enable, write enable and address of the last
  edge, so the bench reads them without a path into the block. A flow-table
  macro writes at φ = 0 only the record of the message applied in the last
  φ = 1, reads at φ = 2 only the word of the message applied in the φ = 1
  before, and at the edges that end a slot reads the word of a queued flow
  (Readings of the specification) or writes the record of the slot's park.
  A software read of the FLOW_SELECT flow's word may take a φ = 0 or φ = 2
  edge that the status access leaves free, or any edge while the pipeline is
  not runnable. The record write,
  the message read, the park write and a read for a new root of E must be
  there. A heap level reads at most once and writes at most once in any two
  edges, and its three level-3 macros share one access. A write needs its
  enable everywhere, and the clearing sweep only writes zeros and reaches
  every word of every macro. The check rests from cycle k+1 of a core reset,
  where the model still runs the pipelines, to the sweep.

The plusarg ``+model_only`` is a development aid for the time when the RTL
lags a change of the slot rules. The model's credits then stand in for the
block's, and the comparisons of credits, ``status_ready``, counters, VTIME
and flow records with the block are skipped. The run ends with MODEL PASS
or MODEL FAIL and never with BENCH PASS. No CI run and no sign-off check
uses it.

Runs
----

The bench takes ``+test=NAME`` and ``+seed=N``. Every run has a watchdog and
ends with BENCH PASS or BENCH FAIL. The findings are the rows of the design
review.

.. list-table::
   :header-rows: 1
   :widths: 18 52 12 18

   * - Run
     - Covers
     - Findings
     - Figures
   * - ``+test=workload``
     - Every pipeline at full rate: a strobe every 4 cycles, status valid held
       high, 400 flows kept on by random turn-ons and turn-offs, DELTA_V 16
       and increments 1,024 to 131,072. First with all flows, then after a
       core reset with even flows only, so every record is in one flow-table
       macro. Each phase measures 12,000 cycles after a ramp of 2,500. This
       run gives the activity for power.
     - R2, R3
     - ``credit_interval_cycles``, ``status_interval_cycles``,
       ``credit_latency_cycles``, ``wf2q_deviation_credits``,
       ``wf2q_deviation_share``
   * - ``+test=random +seed=1``, ``+seed=2``
     - Random DELTA_V and profiles, six segments of random traffic (flow sets
       of 8, 64 or 1,024 flows, even flows, gaps, bad parity, flows turned
       off after a credit), strobe gaps of 4 to 16 cycles, counter and VTIME
       reads under traffic, pipelines disabled and enabled again under
       strobes, flow records at the end.
     - P2
     - ``credit_latency_cycles``
   * - ``+test=full_heaps +seed=1``
     - Every pipeline at once, with DELTA_V 101 and increments of 103,424
       to 131,072, so that the weights of all 1,024 flows sum to at most 1.
       1,000 flows are turned on in random order under strobes 16 to 48
       cycles apart, which fills F. A strobe every 4 cycles then moves the
       served flows into E, and random turn-ons and turn-offs follow for
       14,000 cycles. The run fails unless F held 800 entries and E 900 at
       some time, which puts entries into the leaf words of both heaps.
       Every flow is then turned off and the heaps empty by discards alone.
       The flow records read back show every record bit at 0 and at 1 in
       each half of each flow-table macro, V having passed 2^19.
     -
     - ``credit_latency_cycles``
   * - ``+test=review``
     - Five scenes, each after a core reset. A lone flow at full, quarter and
       1/1024 weight takes every strobe, two flows share 4 to 1, and a flow
       turned on again ahead of V is served. A backlogged flow with two stale
       entries behind it, and a new flow admitted. The key-order case of S4,
       and two stale keys below a held key. The pair of R2 with two strobe
       phases. A turn-on applied 7, 5, 3 and 1
       cycles before and after the slot that would discard its stale entry.
       Eight stale entries of one ingress chip under strobes and admissions,
       first with the eight exposed at the top of F as they turn off, then
       hidden below three active keys. Flow 9 turned on after V moved 2^19
       and 2^20 with DELTA_V 65,535. The short flows of S3 and the equal
       start tags of S5. The cases of the hold register and of parked flows
       (below), the last of them with every flow but one parked in both
       pipelines.
     - R1, R2, R4, R5, R6, S1, S3, S4, S5
     - ``eligible_pair_deviation_credits``, ``stale_run_empty_strobes``,
       ``deep_stale_run_empty_strobes``, ``short_flows_empty_strobes``,
       ``equal_start_deviation_credits``
   * - ``+test=resets``
     - Each reset alone in mid-traffic with status valid held high, an access
       in flight, and a status message, strobe, AXI read and AXI write in the
       first cycle after the reset ends; both resets together; each at its
       minimum length (4 ``clk`` and 4 ``aclk`` cycles), alone and together.
       After each core reset the bench checks CORE_RESET and restores
       DELTA_V, the profiles and CONTROL. The first handshake after each
       reset must fall at edge m+261 or m+262 of a core reset (later of the
       two with both), and at ``aclk`` edge m+4 of an AXI reset. A last
       phase gives eight core resets of 4 cycles on pipeline 0 with status
       valid held high and a live flow: cycle k in each frame phase with a
       strobe sampled at edge k-1, and strobes at k-2 and at k in two
       phases each. The status handshakes must fall on the edges of the
       interface's table (last message applied, message discarded), the
       strobe must give its credit or none as stated, CREDITS,
       EMPTY_STROBES and OVERRUNS read 0 after the sweep, a strobe before
       the CONTROL write is ignored, and the first message is taken at edge
       H+3 of that write.
     - R7, S2
     - ``credit_latency_cycles``
   * - ``+test=reset_crossing``
     - A register write and a register read with a core reset, then an AXI
       reset, first sampled in each ``clk`` cycle of the transfer, falling
       both mid-cycle and just before the edge. The response follows from H
       as above, and PROFILE[15] then holds the reset value after a core
       reset unless the write was taken after the sweep. After an AXI reset
       the write stands when both halves were taken, an access taken by
       ``aclk`` edge k is answered OKAY from H+4 and one taken at k+1 gets
       no response. A last phase works the interface's tables case by case
       with resets of minimum length: a PROFILE write, a PROFILE read and
       an IRQ_ENABLE write with the handshake at each edge from k-5 to k+5
       of a core reset (alignment A at even offsets, B at odd), a write with
       its address or its data alone taken at the last handshake, the three
       accesses at ``aclk`` edges k-1, k and k+1 of an AXI reset with the
       master holding its valids, two half-taken writes, and four cases of
       both resets, one ending last and then the other. Each case checks
       the handshake edge, the response and the edge it shows from, the
       read data, PROFILE[15], PROFILE[0], IRQ_ENABLE and CORE_RESET read
       back, and the first handshake after the resets.
     - R7, S2
     -
   * - ``+test=regs``
     - Reset values of every register, RW, RO and W1C behaviour, unmapped
       addresses, ignored low address bits and write strobes, address and
       data channels in either order, a read beside a write, held responses,
       PIPE_STATUS, and FLOW_SELECT with FLOW_RECORD for records in both
       halves of a word.
     -
     - ``credit_latency_cycles``
   * - ``+test=parity_empty``
     - Every bit of a status message flipped once and bad parity at random
       (PARITY_DROPS, STATUS_PARITY), strobes with no flow and with stale
       flows only (EMPTY_STROBES), strobes 1 to 3 cycles apart, of which
       those less than 4 cycles after the last one taken are dropped
       (OVERRUNS, STROBE_OVERRUN), the overrun bit set again while it is
       cleared, the interrupt enables, and a disabled pipeline that ignores
       strobes and messages until it is enabled under them.
     - P1
     - ``credit_latency_cycles``
   * - ``+test=model_check``
     - The model alone against the hand-worked cases above.
     -
     -
   * - ``+test=meetings``
     - A W1C write of each IRQ_STATUS bit on the edge of a new event and one
       cycle away from it, the ``irq`` delay of each cause, a FLOW_SELECT
       read under status messages at full rate, and the four admission
       register cases (below).
     -
     - ``credit_latency_cycles``

``tests/unit/run_bench.sh`` builds the bench in Verilator under build/tb/ and
runs these eleven, printing each run's time and figures. The admission
register cases also run one at a time as ``+test=disable_admission``,
``+test=disable_e_admission``, ``+test=fast_strobes`` and
``+test=parked_stream``, which are in no list, since sign-off takes at most
twelve runs and the ECO's list already holds twelve. With
``--four-state SEED`` it runs them in the four-state simulator instead, with
the block starting from random flop and memory contents.

How a run is judged
-------------------

A run passes when the simulator exits with status 0, the log holds one
verdict line and it reads BENCH PASS, and no line starts with ERROR. A run
with an error prints BENCH FAIL and ends with ``$fatal``, so both
simulators exit with status 1. A watchdog ends a run in the same way. A
failed assertion stops Verilator at once with status 1 and no verdict, while
the four-state simulator runs on, prints the bench's verdict and exits with
status 1. A run still going after 600 s of wall time (``BENCH_TIMEOUT``) is
stopped and fails. ``tests/unit/run_bench.sh``, ``make bench``, ``make
bench-four-state``, ``make bench-fault-test`` and ``make eco-bench`` judge
each run by both its exit status and its verdict line.

The assertions of the block and the bench are off from time 0 until both
resets have reached every register, which is after edge k+3 of the first
core reset and ``aclk`` edge k+3 of the first AXI reset (``clk`` edge 7 at
power-up). Without this gate, ``regs`` from random start 1 failed the rank
assertions of both tag units and the park-window assertion of pipeline 0 at
the first edge, in a run that otherwise passed. The bench's own checks
need no gate, since they start at the first core reset.

``make ci`` runs the bench twice more:

- ``make bench-four-state`` runs ``regs`` and ``workload`` in the four-state
  simulator from a random start of the block (seed 1).
- ``make bench-fault-test`` plants a fault in a copy of the credit port in
  the build folder, which flips bit 0 of every credit's sequence number, and
  runs ``regs`` in both simulators. It passes only when each run exits
  non-zero and prints BENCH FAIL.

With the planted fault both simulators stopped ``regs`` at cycle 8,163 after
20 errors, the first at cycle 8,147 (credit data 401 where flow 1 with
sequence 0 was due), and exited with status 1. With an edit that changes
only a comment of the credit port, the run passed and the target failed
(``planted fault missed: exit status 0``). A wall-clock limit of 0.2 s
stopped ``workload`` with no verdict, and ``run_bench.sh`` failed it as a
time-out. A copy of the bench with a watchdog of 2,000 cycles ended ``regs``
with BENCH FAIL and status 1. A copy of the tag unit with its rank assertion
inverted failed that assertion 17,408 times in the four-state simulator,
from ``clk`` edge 17 on, so the assertions are on again after power-up. That
run printed BENCH PASS and exited with status 1, and is failed by its exit
status.

All eleven runs, and the four admission register cases run alone, pass in
the four-state simulator from random starts 1, 2 and 3
(``tests/unit/run_bench.sh --four-state N``). At 2 threads the runs took
0.22 s (``model_check``) to 2.4 s (``review``) each and 13.0 to 14.1 s
together. Twelve of them print the same figures and totals as in Verilator
(random start 1). ``resets`` prints the same figures with 1,755 credits
against 1,751, and ``random`` with seeds 1 and 2 takes other paths (seed 1
gives 3,383 credits and 156 backlogged empty strobes against 2,724 and 33).
The bench before the gate took the same path in ``random`` with seed 1, so
the gate did not cause it. The cause was not traced. The figures of this
plan are Verilator's.
``make bench`` runs ``workload`` in the four-state simulator from an unknown
start, and passes.

Hold register cases
-------------------

The review run checks the hold register in directed cases with DELTA_V 1.
Each case runs on a pipeline of its own, after a core reset or after the
case before it has drained F, E and H. It waits until every message is
applied before its strobes, so the first flow turned on is held. The
expected credits and EMPTY_STROBES counts were worked by hand from the slot
rules, slot by slot. The bench requires exactly these credits, and reads
EMPTY_STROBES from the block before and after the strobes. Tags are given in
parentheses, relative to V at the first turn-on.

.. list-table::
   :header-rows: 1
   :widths: 34 40 16 10

   * - Case
     - Stimulus
     - Credits
     - Empty strobes
   * - Held key turned off, grant from r
     - 60 (5) held over 61 (8) and 62 (9). 60 is turned off in the apply
       cycle before a strobe and on again 4 cycles later. H1 discards it and
       clears its queued bit, r is granted, and the turn-on admits 60 afresh
       at V + 5 = 6, below the newly held 62.
     - 61, 60, 62
     - 0
   * - Held key turned off, grant from l
     - 63 (8) held over 64 (5), 65 (6), 66 (7) and 67 (9). 66 is turned off
       early, and stays in F behind the active 64 and 65. 65 is turned off
       in the apply cycle before a strobe, which grants 64 from r, and the
       next slot discards 65. 63 is turned off in the apply cycle before the
       second strobe, so h and r (66) are stale and l (67) is granted.
     - 64, 67
     - 0
   * - Held key turned off and on again
     - 80 (2) held over 82 (10) and 81 (11). After 80's grant 82 is held,
       then turned off and on again at the full message rate. The slot cycle
       between the two apply cycles discards it, so it is admitted again at
       V + 10 = 11 and follows 81.
     - 80, 81, 82
     - 0
   * - Keys admitted and moved below the held key
     - 93 (3) held, 94 (1) admitted below it. 94 is granted as r, moves back
       at 2, still below h, and is granted again before 93.
     - 94, 94, 93, 94
     - 0
   * - Held key over a smaller second key
     - 95 (10) held, 96 (4) and 97 (6) admitted below it. 96 is turned off in
       the apply cycle before the strobe, so r is stale and l is active and
       smaller than h. h is granted, which the model also counts as one
       deviation from exact WF2Q+.
     - 95, 97
     - 0
   * - Stale run of R4
     - The stimulus of finding R4. A1 (5) is held, and each of the eight
       flows of chip 5 (12) leaves F in the slot after its turn-off, before
       the strobes start. A1 and A2 are parked in E after their credits, so
       C (30) reaches the root at once and moves to F in the slot after the
       admission of 100, ahead of 101.
     - 200, 201, 48, 100, 48, 101, 102, 103
     - 0
   * - Stale run below three active keys
     - The same flows with A3 (8) added, so the eight stay hidden below A1
       held and A2 and A3 in F. A1, A2 and A3 are turned off after their
       credits. The run reaches the top together and empties H, so the
       fourth and fifth strobes find no credit, and C (30) is then held from
       l past the last stale root.
     - 200, 201, 202, 48
     - 2

Two cases had strobes 2 cycles apart, so that every slot granted: the grant
from l and the two stale keys below a held key (``model_check`` and
``review``). A strobe less than 4 cycles after the last one taken is now
dropped, so no two slots in a row grant. The grant from l was worked again
by hand with strobes 4 cycles apart, and the two stale keys give the same
credits with strobes 4 cycles apart. The first admission case of
``model_check`` takes its strobes 5 cycles apart (latencies 5 and 4) for the
same reason.

Parked flow cases
-----------------

The review run checks the rules of stale E roots (E1, P1 to P3) in a scene
of its own with DELTA_V 1, increments 10 (profile 1), 15 (profile 2) and 2
(profile 3), one case per pipeline after a core reset, and in a run on
pipeline 0 alone. Each case compares the block with the model credit for
credit, and also checks the model's own state, which was worked by hand
from the rules. Tags are relative to V at the first turn-on. Between cases
a spare flow is served until P3 closes the park window, so that no flow
stays parked into the next case.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Case
     - Stimulus and checks
     - Credits
   * - Turned off and on at once above V
     - P (2) and Q (3) at 10, K (8) at 15. P and Q are served, and P is
       turned off and on again at the full message rate while its E entry
       (10) is the root above V = 2. P is parked, and its late admission
       brings the saved tag 10 back into E. K, P and Q then follow in the
       order that P would have had without the pause. Had P started at V,
       it would come before K.
     - 2, 3, 8, 2, 3
   * - Parked and turned on before V reaches M
     - P (2) and Q (3) at 10, K (11) at 2. P is turned off after its first
       credit and parked at 10 (B 2, M 10), then turned on again at V 6. The
       late key is the saved tag 10 in E, and the model must still hold the
       window open at that time. P waits in E until V reaches 10, so it is
       not served before K's later credits. The credit list was taken from
       the model after the late admission into E was adopted; it was not
       worked by hand.
     - 11, 2, 11, 3, 11, 11, 11, 11, 2, 11, 3, 11
   * - Consecutive stale roots in one macro
     - P (2) and R (4) at 10 are served and turned off, with K (8) at 15 in
       H. P's park writes macro 0 at the edge where R's profile read was
       due, so that read moves one slot and R parks a slot later (P1). The
       model must count two parks and a displaced read.
     - 2, 4, 8, 8, 8, 8
   * - Consecutive stale roots in two macros
     - The same with R = 5. P and then R are parked, with no displaced
       read.
     - 2, 5, 8, 8, 8, 8
   * - Park window
     - DELTA_V 16,384, flow 1 at 32,768 and even flows from 100 at 131,072.
       Each even flow is turned on after the last one's credit and off after
       its own, and is parked about 65,536 above V, raising M while B stays.
       V moves 2^18 past B before it reaches M, and P3 must close the window
       with at least one parked flow still ahead of V (a forced close). That
       flow's turn-on must be an ordinary admission at V. Then flow 1 alone
       runs until V has moved another 2^19, and flow 100, parked first, must
       be idle, admitted at V and served within 40 cycles.
     - compared with the model
   * - Every flow parked
     - DELTA_V 16, flow 0 at 4,096 and every other flow at 131,072, in both
       pipelines after a core reset. Flow 1 opens the window and flow 2,
       parked at B + 98,304, holds it open while flow 0 moves V. At
       B + 180,224 flow 0 is turned off and flows 1 and 3 to 1,023 are
       turned on at one V. 1,021 strobes serve them in flow order, and each
       is turned off after its credit and parked about 131,000 above V. Flow
       1,023, last in F, keeps F offering an active entry until the other
       stale roots are parked, because a stale root is discarded, not parked,
       when V2 can jump to it. It is served and parked once flow 0 is on
       again, and flow 2 is parked a second time. Flow 0 then moves V 2^18
       past B, and the forced close must make all 1,023 flows idle with their
       saved tags still above V. Every flow is then turned on at one V and
       must be served once. A flow that P3 left parked would wait in E at its
       saved tag, about 45,000 above V, so the credit comparison fails at its
       turn. Flow 0 drives V and is never parked, so its own parked state is
       not checked.
     - compared with the model

The wrap rule on the other side, a flow whose parked state ended before its
turn-on, is the second half of the park window case. Scene three (flow 9 after V moved 2^19 and
2^20) still runs as before.

Meetings cases
--------------

The ``meetings`` run aligns a W1C write of IRQ_STATUS with an event on the
same bit at an exact edge. A write whose address and data handshakes end at
edge h clears the core causes at edge h+2, the edge at which a read there is
sampled, and CORE_RESET at ``aclk`` edge h+4, where ``axi_bvalid`` rises. A
parity drop sets STATUS_PARITY at the edge that ends its apply cycle, and an
overrun sets STROBE_OVERRUN at the edge that ends the cycle of the dropped
strobe. The bench checks from the handshake and event cycles that each case
hit its edges, records ``irq`` in every ``aclk`` cycle, and requires ``irq``
at ``aclk`` edge s to equal the enabled bit as it stood after edge s-1 for a
core cause and after ``aclk`` edge s-2 for CORE_RESET. It reads IRQ_STATUS
before and after each case. Only the bit under test is enabled.

Frames start at odd edges after power-up, so core events then end on
``aclk`` edges and can meet the write. The first core reset of the run is
released at an even edge, after which core events end on even edges, one
cycle from any write.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Stimulus
     - Expected
   * - ``irq`` delay, core causes
     - One parity drop, then one overrun, with their bits set at an ``aclk``
       edge and again, after the first core reset, at an even edge.
     - ``irq`` rises at the first ``aclk`` edge after the bit is set, two
       and then one ``clk`` edge later.
   * - ``irq`` delay, CORE_RESET
     - A core reset first sampled at an odd edge k.
     - The bit is set at ``aclk`` edge k+4 and ``irq`` rises at k+6.
   * - W1C and event on one edge
     - STATUS_PARITY and STROBE_OVERRUN with the bit set before, and
       STROBE_OVERRUN with it clear before, each event in cycle h+1.
     - The bit stays set and ``irq`` does not fall.
   * - Event one cycle before the W1C
     - Each core cause, event in cycle h, bit set at edge h+1.
     - The write clears the bit. With the bit clear before, ``irq`` is high
       for exactly one ``aclk`` cycle, from edge h+2.
   * - Event one cycle after the W1C
     - Each core cause, event in cycle h+2.
     - The bit is set after the write.
   * - CORE_RESET W1C and reset on one edge
     - The bit set, a core reset first sampled at edge h+1, so that the first
       ``aclk`` cycle in reset ends at h+4. The handshake is at edge k-1 of
       alignment B.
     - The write is answered SLVERR, the bit stays set and ``irq`` does not
       fall.
   * - CORE_RESET W1C one ``aclk`` cycle before the reset
     - The same with the reset first sampled at edge h+3.
     - The write is answered OKAY and clears the bit, so ``irq`` is low for
       exactly one ``aclk`` cycle, from edge h+6.
   * - FLOW_SELECT under full-rate messages
     - Flow 2 turned on with profile 5. Status valid held high on turn-ons
       and turn-offs of flows 0, 4, 8 and so on, which lie in flow 2's macro
       (flow 0 shares its word), with a strobe every 4 cycles. FLOW_SELECT
       is written with 2 and FLOW_RECORD read for 400 cycles, then the
       messages stop.
     - The done bit stays low while a message is applied in every frame, and
       the record equals the model's once a frame goes without one.

Admission register cases
------------------------

A late admission loads the admission register or the E admission register at
the end of the φ = 2 cycle after its apply cycle, also when that cycle is not
runnable. Four cases load one of them where the slot that would empty it
does not come, each after a core reset of its own. Each case runs on every
pipeline in turn, as many as CONFIG reads, so that a fault in the hold of any
one pipeline fails it. The first two release that reset at an even edge, so
that φ = 1 cycles start at ``aclk`` edges and a CONTROL write, which acts at
edge H+2, can enable the pipeline at the first edge of an apply cycle. Every
case is compared with the model credit for credit and checks the counters at
its end. It also requires a credit for each flow that it turns on again, so a
lost key fails the case even where the model would lose it too.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Case (``+test=``)
     - Stimulus
     - Expected
   * - ``disable_admission``
     - DELTA_V 8,192, increments 65,536 (profile 0) and 131,072 (profile
       1). A (3, profile 0) and C (11) are served once, turned off and
       parked at 65,536 and 131,072, with flows 512 to 556 keeping F
       grantable. Ten more credits take V to 98,304, past A's saved tag and
       below C's. A's turn-on is applied in cycle a, and its late admission
       loads the admission register at the end of a+1. The turn-on of the
       idle flow B (600) is accepted at edge a+2. CONTROL writes with their
       handshakes at edges a and a+14 disable the pipeline from edge a+2 and
       enable it from edge a+16.
     - B waits in the status register in cycle a+16 behind A's key, which
       slot a+17 moves into F. A and B are credited.
   * - ``disable_e_admission``
     - DELTA_V 1, both increments 131,072. Flows 3, 11, 19 and 27 are
       parked at 131,072 behind twelve busy flows. A (3) is turned on in
       cycle a, so its key enters the E admission register at the end of
       a+1, B (11) is accepted at edge a+2, and the pipeline is disabled from
       edge a+2 to edge a+16 as above, with a strobe sampled at edge a+16.
     - B is applied in a+16 and slot a+17 grants, so the E admission
       register then holds A's and B's keys. Both are credited once V jumps
       to 131,072.
   * - ``fast_strobes``
     - Six flows (3 to 43) parked at 131,072 behind forty busy flows.
       Strobes every 2 cycles, and after a core reset every 3 cycles, while
       four of the parked flows are turned on back to back with
       ``status_valid`` held high.
     - Strobes less than 4 cycles after the last one taken are dropped and
       counted in OVERRUNS and STROBE_OVERRUN, four late admissions are
       made, and each of the four flows is credited.
   * - ``parked_stream``
     - Twenty-four flows (3 to 187) parked at 131,072 behind forty busy
       flows. A strobe every 4 cycles, taken in the φ = 0 slots, and after a
       core reset in the φ = 2 slots. The 24 flows are turned on back to
       back with ``status_valid`` held high.
     - The 24 messages at most 4.0 cycles apart on average, every credit
       from a slot of the chosen phase, and each of the 24 flows credited.

``meetings`` plays the four cases after its own, and ``+test=NAME`` plays
one alone. On the mended RTL they pass in both simulators. In Verilator
(built as ``run_bench.sh`` builds it) each took 100 to 340 ms alone on the
block's two pipelines, and ``meetings`` 0.94 s with them, against 0.53 s
with the cases on pipeline 0 only (medians of five or seven runs of each
build on one host).

With the RTL before the mend (commit b71286a) every case failed in both
simulators, with exit status 1. In the four-state simulator each printed
BENCH FAIL after 20 errors, the first of them:

=========================== ====================================================================
Case                        First error before the mend (four-state simulator, random start 1)
=========================== ====================================================================
``disable_admission``       cycle a+17: flow-table read of word 150 (flow 600) at the φ = 2
                            edge, which the frame does not hold; then the block's assertion
                            ``admit |-> !admission_full`` and ``status_ready`` 1 where 0 is
                            expected
``disable_e_admission``     cycle a+17: ``status_ready`` 0, expected 1; then the block's
                            assertion on ``e_admit`` in ``ecs_slot_ctrl``
``fast_strobes``            ``credit valid 1 data e04, expected no credit``, at the first
                            strobe 2 cycles after a taken one
``parked_stream``           ``status_ready`` 0, expected 1, in the cycles after each late
                            admission, while the E admission register was full
=========================== ====================================================================

In Verilator a failed assertion of the block stops the run with no verdict
line. ``disable_admission`` stopped at ``admit |-> !admission_full``
(``ecs_pipeline``) at the edge that ends cycle a+16, ``disable_e_admission``
at the ``e_admit`` assertion of ``ecs_slot_ctrl`` one cycle after the
``status_ready`` error above, and ``fast_strobes`` at the same assertion
after ten errors on credits and ``status_ready``. ``parked_stream`` ended
with BENCH FAIL after 20 ``status_ready`` errors, and ``meetings`` stopped
at the first assertion in its first admission case.

With a copy of the bench that does not compare credits or ``status_ready``
(not kept), the case checks themselves failed on that RTL:
``disable_admission`` and ``disable_e_admission`` with ``flow 3 has 1
credits after 200 cycles, expected 2`` (400 cycles in the second),
``fast_strobes`` with STROBE_OVERRUN read 0 and flow 3 never credited again
at strobes 2 cycles apart, and flow 19 at strobes 3 cycles apart, and
``parked_stream`` with ``24 messages accepted, 5.870 cycles apart`` for
strobes in the φ = 0 slots. In the φ = 2 slots the old RTL also gave 3.957
cycles, so only the φ = 0 half of that case tells the two apart.

Checks seen to fail
-------------------

Each new check was run against a copy of the RTL or the bench with a fault
put in, which was not kept. Some copies held faults in unrelated parts
together.

============================================== ============================================================
Change                                         Checks that failed (run)
============================================== ============================================================
A W1C write wins over an event on one edge,    The three W1C cases on one edge and the CORE_RESET W1C on the
in both domains                                reset's edge (``meetings``)
W1C writes never clear (core and AXI)          The event one cycle before the W1C, bit clear after
                                               (``meetings``)
CORE_RESET W1C never clears                    The CORE_RESET W1C one ``aclk`` cycle before the reset (``meetings``)
``irq`` one ``aclk`` cycle late                Every ``irq`` delay case of both domains and every W1C case
                                               that moves ``irq`` (``meetings``); ``regs``, ``resets`` and
                                               ``parity_empty`` passed
The credit port cleared while a core reset is  The credit in cycle k+2, twice (``resets``)
pending
FLOW_RECORD taken from the other half of the   The record after the messages stop (``meetings``)
word
FLOW_SELECT of flow 3 instead of 2 (bench)     The done bit stays low: done 12 cycles after FLOW_SELECT
                                               (``meetings``)
``ce`` of flow-table macro 1 of pipeline 1      The access frame, at the first edge after the sweep (cycle
stuck at 1                                     274), in all eleven runs
The AXI slave of release 1.1 (no SLVERR when   Every handshake at k-1 of alignment B: 16 errors in
the core is in reset in the response cycle)    ``reset_crossing`` (response OKAY where SLVERR is stated, read
                                               data 0x777 where 0 is stated, IRQ_ENABLE 6 where 1 is stated,
                                               and the case of both resets), 2 in ``meetings`` (the
                                               CORE_RESET W1C); ``resets`` passed
IRQ_ENABLE not cleared by the AXI reset        IRQ_ENABLE read back after the AXI reset cases at ``aclk``
                                               edges k-1 and k and after the both-resets case, 6 errors
                                               (``reset_crossing``); ``resets`` and ``meetings`` passed
============================================== ============================================================

Figures
-------

These are the figures of the runs above with the RTL of this revision, at
two pipelines, from the quick Verilator build of the bench (every run
compares the block with the model and passes).

================================== ======== ====== ==============================
Figure                             Value    Goal   Run
================================== ======== ====== ==============================
credit_interval_cycles             4.000    4.0    test=workload (seed 1)
status_interval_cycles             4.000    4.0    test=workload (seed 1)
credit_latency_cycles              5        5      every run with credits
wf2q_deviation_credits             296             test=workload (seed 1)
wf2q_deviation_share               0.0247          test=workload (seed 1)
eligible_pair_deviation_credits    1               test=review (seed 1)
stale_run_empty_strobes            0               test=review (seed 1)
deep_stale_run_empty_strobes       2               test=review (seed 1)
short_flows_empty_strobes          0        0      test=review (seed 1)
equal_start_deviation_credits      0        0      test=review (seed 1)
================================== ======== ====== ==============================

Seed 1 is the default of the runs that name no seed. Before the parking and
rank change the workload gave 475 deviations, and the review run 250 empty
strobes for the short flows and 250 deviations for the equal start tags.

``backlogged_empty_strobes`` counts the strobes that found no credit while
a flow of the pipeline was active and queued:

======================== ===== =====================================================
Run                      Count Cause
======================== ===== =====================================================
workload                 4     outside the measured phases (their credit interval is
                               4.000 over 3,000 strobes); not traced further
review                   8     2 in the deep stale run, a stated departure; 4
                               added by the every-flow park case; the other 2 not
                               traced
random seed 1            33    not traced
random seed 2            84    not traced
full_heaps seed 1        2     not traced
resets                   9     not traced
parity_empty             2     not traced
model_check, regs,       0
reset_crossing, meetings
======================== ===== =====================================================

With the admission-register mend the random runs and ``parity_empty`` took
other paths, since ``status_ready`` no longer waits on the E admission
register and strobes less than 4 cycles after a taken one are dropped. Before
it they counted 42 and 111 (``random``, seeds 1 and 2) and 4
(``parity_empty``). The other figures of both tables did not change.

The random runs turn flows off and on, disable and enable pipelines and
reset the core under traffic. Which departure of the specification each of
their strobes comes from has not been traced, so these counts are listed,
not explained.

``credit_interval_cycles`` meets its goal. With the hold register no strobe
of the workload found no credit. The same run lost 6 of 3,000 strobes on
pipeline 0 with the RTL before the hold register, which took credits from
the two smallest keys of F alone. The figure still depends on the traffic. A
strobe finds no credit once a run of stale keys at the top of F has emptied
H, which the specification states as a departure, and the stale run below
three active keys shows it with 2 strobes lost. Flows that turn off right
after a credit also leave their stale entries in E, where they are discarded
one per slot, and a DELTA_V that puts the weights of the active flows well
below 1 makes V jump often. Both lose more strobes than the workload's
random turn-offs.

Checks seen to fail
-------------------

Each check added for the parked flows was run once against a scratch copy
of the model with one rule changed, none of them committed. The first four
rows were run on the first version of the rules (review run,
``+model_only``), the last three on the amended rules against the block
(review run, the block's credits compared).

================================== =================================================
Change to the model                Checks that failed
================================== =================================================
late admission at V, not max(T, V) late key of both turn-on cases, credits of the
                                   case turned off and on at once
no P3                              spare flow leaves parked flows (every case)
P3 that does not end parked states flow 100 still parked, and admitted late
no park at all (earlier rules)     park counts, parked turn-on, window refusal,
                                   stale run of R4 credits; short flows figure 250
no displaced profile read (P1)     credit comparison (20 errors, first at cycle
                                   22,001 on pipeline 0)
no forced close (P3, 2^18 past B)  park window case: V never moved 2^18 past B with
                                   the window open
late admission into F when T is    ``status_ready`` comparison at cycle 20,477, then
above V                            credits (20 errors)
================================== =================================================

Two checks were not seen to fail on a model change: the credit list of the
two stale-root cases, and the credit of flow 100 within 40 cycles after the
window closed.

Mutants
-------

The sign-off mutants check draws 30 mutants over all modules and 20 in
control logic. With the ten runs above and the RTL with the hold register it
caught 28 of 30 and 20 of 20 in signoff-4, and set one aside as a change of
a RAM's idle pins. The draw is the same as before the hold register, and the
same two survive. The function checks of sign-off on the revision with the
``meetings`` run (design, bench, coverage and mutants) gave the same 28 of
30 and 20 of 20 and the same survivors, with 100% of lines and branches
covered. Neither survivor can be caught at the ports.

- ``ce`` of flow-table macro 1 of pipeline 1 stuck at 1. The macro then reads
  in every cycle, but every reader of its data (the profile of E's root, the
  partner record of a status write and the software read) takes it in the
  cycle right after its own read, which the extra reads do not touch. ``we``
  is only high together with ``ce``, so no write is added.
  The access-frame check (Checks on every run) now catches it from the
  macro's pins.
- Bit 2 of the level-3 word order register of E in pipeline 0 inverted at its
  output. The register holds through a multiplexer, so the inverted bit is
  fed back and the stored value flips in every cycle without an operation.
  The register is loaded and read only in cycles two apart, where the two
  inversions cancel. A copy of the RTL with this change passes all ten runs.

The draw at four pipelines left five other survivors. Four of them are
caught by ``full_heaps``, each tested on a copy of the RTL with the change in
every pipeline: the flow-table write data bit 13 of macro 1 stuck at 0, E's
level-4 stage entering the wrong leaf of a carry (``room[0]`` stuck at 0),
E's level-3 stage sending a carry on as a hole (``~child_valid[room]`` stuck
at 1), and E's leaf order written into the wrong level-4 slot. The fifth,
``count[3]`` stuck at 1 in the leaf-level choice of room in F, changes the
result only when a carry reaches a level-4 entry whose first three leaves are
full and the fourth empty. A push always enters the subtree with the fewest
entries, so this needs every sibling subtree on its path as full, which is
1,109 entries or more. A heap holds at most 1,024, so no input reaches it.

The draw with ``--seed 2`` caught 27 of 30 and 18 of 20 with the runs before
the random AXI payloads were added, and left five survivors. With the
eleven runs of this revision it catches 27 of 30 and 19 of 20, proves one of
each draw equivalent, and sets one aside. Four survive.

- Two more changes to the choice of room in F (the level-4 choice between
  leaves 2 and 3, and bit 5 of a level-2 count). A push still enters a
  subtree with room, so only the shape of the heap changes, and the heap's
  outside behaviour depends on its key set alone.
- The store-pending flag of the flow table cleared at φ = 1 instead of φ = 3.
  The flag is only read at φ = 3, and a message at φ = 1 sets it again.
- F's ``root_valid`` inverted in pipeline 0 (the control draw). No port
  sequence tells it apart, as the steps below show.

The held AXI write address loaded in every cycle, a survivor before, is now
caught by ``regs``.

The inverted ``root_valid`` is an inverter on the register's output, so every
reader, the register's own hold path included, sees the inverse of the
stored bit.

1. A core reset stores 0, so the readers see F's root as valid while F is
   empty. The frame counter is also cleared by the reset.
2. Without an operation the register loads what its readers see, so the
   stored bit flips in every cycle. Until F's first operation the seen bit
   is therefore 1 in every even cycle (φ = 0 and 2) and 0 in every odd one.
3. Nothing acts on F's root before the pipeline's first slot after the
   reset, because slots need the pipeline runnable, and the sweep and the
   cleared enable bit keep it from running. That slot is an even cycle and
   sees a valid root, whose key is left over from before the reset. No
   message has been applied yet, since a message is accepted only in a
   runnable cycle and applied at the next φ = 1 cycle, after that slot. So
   the key's flow is inactive, H and the admission register are empty, and
   ``l`` is not valid.
4. The slot discards that stale root (rule F1, item 3). The discard clears a
   queued bit that the reset already cleared, and the removal from an empty
   heap loads ``l``'s valid bit, 0, into the register. Grant, empty-strobe
   count, V and E are those of an empty F, since a stale root is not
   grantable. The readers now see 1 in the odd cycle after the slot.
5. From then on the seen bit equals F's true root valid in every even cycle
   and its inverse in every odd cycle. In an even cycle the readers see the
   true value, so an operation stores the inverse of the true next value,
   and in the odd cycle that follows, which has no operation, the register
   loads what it sees and so inverts it back. This does not depend on
   whether the pipeline is enabled.
6. Every F operation is issued in a slot cycle, and the other readers of
   the bit (``grantable`` for V2 and for E's eligibility) act only in slot
   cycles. So every output equals that of the unchanged RTL in every cycle,
   until the next core reset starts again at step 1.

A copy of the RTL with this change in F of both pipelines passes all eleven
runs, with the bench's variables starting at zeros, ones and random values.
The pipeline's own assertion that F's root holds through the odd cycle
fails on that copy, but sign-off reads the RTL without assertions, and its
proof of equivalence did not finish. The mutant stays a listed survivor.

The default draw on the revision with parked flows left one more control
survivor, mutant 106: the idle term of the flow state (``park_close &&
!queued``) stuck at 0 in one bit of the active vector of pipeline 0, flow 267
in the mutated netlist. A close of the park window then leaves flow 267
parked, and no park case parked that flow. The every-flow case (Parked flow
cases) catches it without naming the flow. With sign-off's mutated build of
this bench and mutant 106 on, the review run fails at the credit due to flow
267 (cycle 35,577), where the block serves flow 268 first, and the other ten
runs pass. With no mutant on, all eleven pass. The sign-off mutants check on
this bench then catches 29 of 30 and 20 of 20 (mutant 106 by ``review``). The
one survivor of the full draw is the ``ce`` of flow-table macro 1 of pipeline
1 stuck at 1, described above, and one more mutant was set aside as a change
of a RAM's idle pins.

With the access-frame check the same function checks (output folder
``signoff-function``, lock, design, bench, coverage and mutants) catch 30 of
30 and 20 of 20. Mutant 18, the ``ce`` of flow-table macro 1 of pipeline 1
stuck at 1, is caught, and sign-off names ``model_check`` as the run that
caught it. A copy of the RTL with that change fails all eleven runs of the
bench, each at the first edge after the sweep (cycle 274), where the macro
reads while the frame leaves it idle. Mutant 5 (address bit 1 of F's leaf macro of pipeline 1 inverted
at every access) is set aside, and sign-off notes 5 mutants set aside and
redrawn in all. Lines (753 of 753) and branches (494 of 494) stay at 100%.

With the reset checks of release 1.2 in as well (commit e8fd401), the same
function checks caught 30 of 30 and 20 of 20 on the block, and 30 of 30 and
20 of 20 on the ECO's patched sources (``make eco-function``), with 100% of
lines and branches covered on both (753 and 494 on the block, 786 and 502 on
the ECO). No mutant survives on either level.

The mutants check on the patched RTL of the heap parity ECO left a survivor
in E's heap of pipeline 1: the reset value of ``leaf_read`` inverted, so the
flag is 1 in the first cycle out of a core reset although no leaf read was
made. The check then judges whatever word the leaf macro still shows on its
read data. That word came from the last read before the reset, which always
had good parity in the runs, so nothing was counted. The ``heap_parity`` run
now ends with a core reset in which every leaf macro model puts a word with
one failing entry on its read data in cycle k+4 (a held word, placed without
a read and counted by no one). The bench checks that the word is still there
in cycle m+2, that ``irq`` stays low and that HEAP_PARITY_COUNT and bit 3
read 0. It then fills F again, flips one parity bit in each pipeline and
expects a count of 2 and ``irq`` high. In eco-bench on the mutated copy, with
the reset value changed in the module and so in all four heaps, seed 1 fails
at the IRQ_STATUS read of the restore after that reset and then at the new
step (HEAP_PARITY_COUNT read 4, expected 0, ``irq`` 1), and ends with BENCH
FAIL. The unchanged copy passes all 14 eco-bench runs.

Heap parity ECO
---------------

The ECO version's bench is a patch to this bench, to the leaf macro model and
to the reference model, applied with the RTL patch to a copy of the sources
(``make eco-src``). ``make eco-bench`` builds that copy in Verilator and runs
the eleven runs above and ``+test=heap_parity`` with seeds 1, 2 and 3. The
rules checked are those of the specification (Heap parity (ECO version)).
A leaf entry holds the tag and flow of its key (30 bits), and its rank is in
the level-4 word, so the parity covers tag, flow and valid bit and no rank.

The leaf macro model takes faults from the bench through a package. The
bench posts a fault for a macro, and the macro flips the stored bits at its
next read of a word that suits the fault, so the fault is always read. A
macro finds its pipeline and heap from its own instance path, so the bench
does not reach into the block. From the bits it flipped since the last write
of each word, the macro counts the failing entries of every read that the
next edge does not overwrite by a write of the same word (the bypass). The
bench adds these counts to the model's counter for that pipeline and sets
its expected HEAP_PARITY bit.

- Every read of HEAP_PARITY_COUNT must lie between the model's counts at the
  address and the data handshakes, and IRQ_STATUS bit 3 must be set or clear
  as the counts and W1C writes before the read require. In quiet phases both
  are read exactly.
- While only parity bits are flipped, every credit is still checked against
  the model. After a key or valid bit is flipped, credits, CREDITS,
  EMPTY_STROBES and VTIME go unchecked until the next core reset.
- Every run ends with a read of HEAP_PARITY_COUNT and IRQ_STATUS. Without
  faults both must read 0. The eleven runs keep their stimulus and their
  figures, since no read is added before that end.

The ``heap_parity`` run uses the weights of ``full_heaps``. Its faults, at
seed 1 and two pipelines:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Stage
     - Faults, in each pipeline
     - Result
   * - 1,000 turn-ons, F above 700 entries
     - F: one parity bit; parity bits of two entries of one word; one parity
       bit in a word that the bypass replaces
     - HEAP_PARITY_COUNT 6 of 6, bit 3 set, ``irq`` high; the bypassed faults
       count nothing
   * - Strobes every 4 cycles, F and E above 400
     - F and E: one parity bit each, all four macros at one edge
     - counts from two pipelines and from both heaps of one pipeline in one
       cycle
   * - E above 700 entries
     - E: one parity bit in a bypassed word; parity bits of two entries
     - 14 of 14 after quiesce, every credit as predicted; W1C of bit 3 reads
       0 and lowers ``irq``
   * - Schedule open
     - E: one tag bit of a key; the valid bit of an empty entry; a tag bit and
       the parity bit of one entry
     - 18 of 18, bit 3 set; the double flip counts nothing
   * - Core reset, then traffic
     - none
     - count 0, bit 3 clear, credits checked again, no count
   * - Core reset with held words, then 1,000 turn-ons
     - all four macros: a failing word on the read data through the reset;
       then F: one parity bit
     - count 0, bit 3 clear and ``irq`` low after the reset; 2 of 2 and
       ``irq`` high after the flips

Seeds 2 and 3 read 6, 16 and 20 at the three checks before the core reset,
and 0 after it.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check was run once against a scratch change of the patched copy,
selected by a plusarg in one build, and failed as listed. None of these
changes is kept. The rows for the spare bits, the valid bit, the ranks and
the W1C were run again once the patches carried ranked keys. The other rows
are from the revision before the ranks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Scratch change
     - Run
     - Failure
   * - RTL checks words that the bypass replaces
     - ``heap_parity``
     - HEAP_PARITY_COUNT read 10, expected 6
   * - RTL writes the spare bits as 0
     - ``workload``, ``random`` (seed 2), ``full_heaps``
     - HEAP_PARITY_COUNT read 211, 217 and 16,489, expected 0
   * - RTL parity leaves out the valid bit
     - ``heap_parity``
     - read 16, expected 18
   * - RTL parity written over the whole key, rank included
     - ``workload``, ``random`` (seed 2), ``full_heaps``, ``heap_parity``
     - read 58, 90, 10,844 and 87, expected 0, 0, 0 and 6
   * - Counter adds 1 per cycle instead of the sum
     - ``heap_parity``
     - read 3, expected 6
   * - W1C does not clear bit 3
     - ``heap_parity``
     - IRQ_STATUS read 8 after the W1C
   * - Bit 3 not routed to ``irq``
     - ``heap_parity``
     - ``irq`` 0, expected 1
   * - RTL drops a failing entry from the heap
     - ``heap_parity``
     - credit to another flow than the model's
   * - Faults posted at once applied one by one
     - ``heap_parity``
     - no cycle with counts from two pipelines or both heaps
   * - Faults given 2 cycles to meet a read
     - ``heap_parity``
     - no read of a suitable word in F
   * - A leaf macro's path not recognised
     - ``heap_parity``
     - leaf macro has no pipeline and heap of its own
   * - Macro model counts an entry with two flipped bits
     - ``heap_parity``
     - read 18, expected 20

Not covered
~~~~~~~~~~~

- With the spare bits written 0, ``random`` with seed 1, ``review``,
  ``resets``, ``reset_crossing``, ``regs``, ``parity_empty``,
  ``model_check`` and ``meetings`` still pass: their heaps never put entries
  into the leaf words, so their closing read of 0 tests nothing there.
- A count and a read of HEAP_PARITY_COUNT at one edge are not aligned by the
  bench. Reads are checked against the window of the access.
- A W1C of bit 3 is expected to lose against a count at its clearing edge,
  by the rule that the ``meetings`` run checks for bits 1 and 2, but no run
  puts a count on that edge.
- No run flips a rank bit. The ranks sit in the level-4 word, outside the
  parity.
- The counter's wrap at 2^32, a valid bit that drops from 1 to 0 (not
  detected by the rules), flips of flow bits, key and valid faults in F, and
  four pipelines (at most 8 counts per pipeline and cycle, 32 in all) are
  not run.
- A first version of the ECO bench read the count in every quiet phase. The
  extra reads moved the random stream of the workload's even-flows phase,
  which then gave a credit interval of 4.034 on pipeline 0, with 25 strobes
  that found no key in F or H at all. The goal's margin depends on the
  stimulus. The ECO bench therefore keeps the stimulus of the eleven runs, and
  their figures are those of the table above.

Four-pipeline derivative
------------------------

``ecs_x4`` is checked by the ECO version's bench, patched once more for four
pipelines (``derivative/x4_bench.patch``). ``make derivative-src`` applies
the patch after the ECO's patches to the derivative's copy of the sources,
so the model, the leaf macro model and the runs are the ECO's. The patch
sets four pipelines, instantiates ``ecs_x4`` as the DUT with its 34 scan
chains held at 0, finds each macro's pipeline by the slice copy in its
instance path (``u_slice``), and expects IRQ_STATUS bits 1 and 2 one
``clk`` cycle later than in the flat block. The bench still sees the block
at its ports and at its macro pins only.

Every run drives all four pipelines and checks each against its own model,
as it does two on the flat block. The shared random stream is drawn for
four pipelines, so the stimulus of a seed differs from the flat block's and
the figures below can not be compared one to one with those at two
pipelines. The runs change as follows.

- ``parity_empty`` gives its four roles (parity drops, overruns, empty
  strobes, a disabled pipeline) to the four pipelines in one pass, where the
  flat block needs two passes with a core reset between them.
- ``review`` plays each scene on the four pipelines at once.
- ``regs`` also sweeps the 64 words of the window at 0x500, above the fourth
  pipeline, as unmapped.
- ``resets`` counts, for each pipeline, the core resets in which
  ``status_ready`` was high in cycle k and low in cycle k+1, and those in
  which it was low at edge m+2. The run fails unless every pipeline saw at
  least one of each. The bench also compares ``status_ready`` with the
  model in every cycle, as before. In the seed-1 run every pipeline saw 13
  releases, and pipeline 0 saw 4 falls and the others 10.
- ``meetings`` adds two cases in which an event sets its bit one edge before
  the W1C write's clearing edge, and measures the ``irq`` delay of both
  causes on every pipeline after the first core reset.
- ``heap_parity`` puts its faults into the leaf macros of all four
  pipelines. At seed 1 HEAP_PARITY_COUNT read 12 after the first faults in
  F, 28 and 36 before the core reset, and 0 and 4 after it, and 7 cycles
  had counts from two pipelines.

The access-frame check also covers the core reset at four pipelines. From
cycle ``k+3`` to cycle ``m+1`` every core register holds its reset value, so
no heap operation, message or sweep is in flight, and every macro must show
no access. The flat block's bench leaves these edges unchecked.

Interrupt timing
~~~~~~~~~~~~~~~~

A parity drop or overrun in cycle n sets its bit at edge n+2, where the flat
block sets it at n+1. A W1C write with its handshake at edge h clears at
edge h+2, and an event that sets its bit on that edge wins. ``meetings``
places events in cycles h-1, h, h+1 and h+2. The event in cycle h-1 sets
the bit at h+1, so the write clears it, and the run fails if the bit rises
at h+2 or later. The event in cycle h sets it on the clearing edge, where it
stays set, and the run fails if the bit rises at the flat block's edge h+1.
Each case reads IRQ_STATUS after the write and traces ``irq`` at every
``aclk`` edge.

``irq`` is sampled on ``aclk``, so the one-cycle lag shows on the pin only
for an event in an odd cycle. Before the first core reset the events fall
in even cycles and the pin can not tell the two timings apart. After it they
fall in odd cycles, where ``meetings`` checks the ``irq`` delay of both
causes on each pipeline. The leaf parity bit 3 keeps the ECO's timing and,
as in the ECO's bench, its edge is not checked exactly.

Make targets and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``make x4-bench`` builds the patched bench in Verilator under
  build/x4/bench and runs the ECO's fourteen runs (``heap_parity`` with
  seeds 1, 2 and 3), judged as ``eco-bench`` judges them.
- ``make x4-bench-four-state`` runs ``regs`` and ``workload`` in the
  four-state simulator from a random two-state start of ``ecs_x4``.
- ``make x4-bench-fault-test`` builds a copy of ``ecs_slice`` whose event
  registers are made combinational, so the interrupt rises at the flat
  block's cycle, and passes only when ``meetings`` fails in both simulators
  (exit status non-zero and BENCH FAIL).
- ``signoff/ecs_x4.json`` and ``signoff/ecs_slice.json`` are written from
  the ECO's description by ``scripts/derivative_design_json.py`` (``make
  derivative-design-json``), and ``make derivative-design-json-check``
  fails when the committed files differ from its output. Both levels run
  the ECO's twelve sign-off runs. The slice is tested where it stands in
  the top's bench (instance ``dut.u_slice[0]``), with the rest of the top's
  RTL among the bench files, and sign-off tests all four copies. Its only
  clock is ``clk`` and its reset is ``rst``, active high and synchronous.

Results
~~~~~~~

All fourteen runs of ``make x4-bench`` pass on the RTL with the
admission-register mend, in 32.2 s together (the twelve sign-off runs
28.1 s, with other builds on the machine), and both runs of ``make
x4-bench-four-state`` pass. The figures at four pipelines, from that ``make
x4-bench``:

================================== ======== ====== ==============================
Figure                             Value    Goal   Run
================================== ======== ====== ==============================
credit_interval_cycles             4.001    4.0    test=workload (seed 1)
status_interval_cycles             4.000    4.0    test=workload (seed 1)
credit_latency_cycles              5        5      every run with credits
wf2q_deviation_credits             776             test=workload (seed 1)
wf2q_deviation_share               0.0323          test=workload (seed 1)
eligible_pair_deviation_credits    1               test=review (seed 1)
stale_run_empty_strobes            0               test=review (seed 1)
deep_stale_run_empty_strobes       2               test=review (seed 1)
short_flows_empty_strobes          0        0      test=review (seed 1)
equal_start_deviation_credits      0        0      test=review (seed 1)
================================== ======== ====== ==============================

The credit interval misses its goal. In the ordinary-flows phase of the
workload pipeline 0 gave 2,999 credits for 3,000 strobes: one strobe found
no credit behind stale keys at the top of F, a departure that the
specification states and that the model predicted for that cycle. The
other seven pipeline phases gave 4.000. ``backlogged_empty_strobes`` reads
8 in ``workload``, 8 in ``review``, 4 in ``full_heaps``, 127 and 147 in
``random`` (seeds 1 and 2), 12 in ``resets``, 3 in ``parity_empty``, 4 in
``regs`` and 10 in ``heap_parity`` (seed 1), none of them traced further.
Before the mend this section read 470 deviations (share 0.0196) and 9, 132,
169, 5 and 16 for the counts that moved. The ``workload`` run of ``ecs_x4``
in the four-state simulator also gives 470 with the sources of commit
b71286a and 776 with the mend and this bench, so the change comes with the
mend. Which credits moved was not traced. At two pipelines the workload's
figures did not move.

Sign-off's function checks (``--only lock,design,bench,mutants,coverage``
with ``-j 4``):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Level
     - Bench
     - Lines, branches
     - Mutants, all
     - Mutants, control
   * - ``ecs_x4``
     - 12 of 12 runs pass, 97 s of runs
     - 793 of 793, 504 of 504
     - 30 of 30
     - 18 of 20
   * - ``ecs_slice``
     - 12 of 12 runs pass, 86 s of runs
     - 605 of 605, 410 of 410
     - 29 of 30 (1 more proved equivalent)
     - 20 of 20

These are the runs with the reset check in the access frame. The top's run
took 16 min 40 s (bench 226 s, coverage 230 s, mutants 999 s) and the
slice's about 9 min (bench 254 s, coverage 260 s, mutants 542 s), with
other jobs on the machine. Sign-off's own build runs the twelve runs in 86
to 97 s, well over its budget of 40 s, where the flat ECO's took 29 s.
``full_heaps`` alone takes about 32 s there. Before the reset check both
levels gave the same mutant scores, except 19 of 20 in control logic at
the slice.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

- Before the lag was put into the bench, the patched bench expected the
  flat block's timing. On ``ecs_x4`` the ``meetings`` run failed with 10
  errors (the ``irq`` delay of both causes after the core reset, and
  IRQ_STATUS after W1C writes with events in cycles h and h+2). Every other
  run passed, so only ``meetings`` checks the edge.
- ``make x4-bench-fault-test`` (event registers made combinational): in
  both simulators ``meetings`` failed on the ``irq`` delay of both causes
  on all four pipelines and on the W1C cases with the event in cycles h
  and h+2 (16 errors each), and passed the cases with the event in cycle
  h-1, as expected.
- The reset check of the access frame caught sign-off's slice mutant that
  inverts the reset value of F's level-2 sift flag (``ecs_heap``,
  ``op2_sift``), which had survived. In every cycle of a core reset the flag
  is then set, so F's level-4 macro reads word 48 in all four copies, and
  ``model_check`` failed from cycle 4 of the power-up reset. The proof of
  sign-off had not decided this mutant.
- The ``status_ready`` counts of ``resets`` and the slice names in the macro
  paths were not seen to fail on a bad input.

Not covered
~~~~~~~~~~~

- Three mutants survive. The bench does not reach the case that each
  needs, although the inputs to reach it exist. We counted the cycles in
  which each change would alter a decision with a build of the bench that
  binds counters to the heap nodes (RTL unchanged, not kept), over the twelve
  sign-off runs of seed 1.

  * ``ecs_x4``, E's level-2 decision in pipeline 1 (``ecs_heap_node``,
    ``known_valid`` stuck at 1 in ``~known_valid`` of ``u_node3``). It
    differs only when a key sifts into a level-2 position whose one valid
    child is the level-3 entry still in flight from the operation before,
    and the key is below that entry. That happened once in pipeline 0
    (``random`` seed 1) and once in pipeline 3 (``workload``), and never in
    pipeline 1, whose share of the random stream differs at four pipelines.
  * ``ecs_x4``, F's leaf valid bits in pipeline 1 reloaded from the leaf
    read data in cycles without a level-4 operation (``ecs_heap``,
    ``op4_active`` stuck at 1 for ``leaf_word_valid``). The reload changed
    a held valid bit in the cycle before a leaf write 59 times in
    ``workload``, 7 in ``heap_parity``, 3 in ``full_heaps`` and once in
    ``review`` on pipeline 1, and every run still passed with the mutant.
    Why the written bits reach no output was not traced.
  * ``ecs_slice``, the start-tag compare of E's level-3 stage with the
    level-4 entry in flight, with bit 18 of the tag stuck at 1 in the
    inequality (``u_node4.below_fresh``). It needs two equal tags at that
    depth with bit 18 clear and the key's rank and flow below those of the
    entry in flight. No run of any pipeline reached it.

  A trial phase with every flow at an equal weight (F holding 699 keys
  under a push and a pop in every frame, then E holding 1,023 with one flow
  eligible per credit) did not catch the first two, so it was not kept.
- The top gates ``status_ready`` with the core quiesce next to the pin, and
  the slice's ready already falls with it. No port behaviour tells the two
  gates apart, so a fault in either alone is not seen.
- The scan ports are held at 0, and the slice's chains are tied until
  stitching.
- ``irq`` shows the lag of bits 1 and 2 in one frame alignment only.
- The credit interval depends on the stimulus, as on the flat block, and
  the workload's random stream at four pipelines gives one lost strobe.

Unit benches
------------

Three benches in ``tests/unit`` drive one unit at its own ports, where the
top-level bench can not reach it. Each script builds its bench in Verilator
and in the four-state simulator, judges the verdict line of every run and
ends with a verdict line of its own (``heap unit test: PASS`` and so on).

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Bench (script)
     - Checks
     - Runs
   * - ``heap_tb`` (``run_heap.sh``)
     - ``ecs_heap`` against a model of its key set: the root in every cycle,
       the level-1 minimum in every even cycle, the next root of each
       operation and the zero words left by the clearing sweep. Pushes, pops,
       pops of the level-1 minimum and both replaces come 2 to 248 cycles
       apart, in fills to near 1,024 entries, small heaps, churn at a random
       size and core resets. The heap runs in F's form, where the active bit
       of the level-1 minimum is also checked against a flag vector that
       changes at the end of odd cycles, and in E's form, ordered by tag,
       rank and flow.
     - Seeds 1 to 8 at 300,000 operations in Verilator from random register
       and memory contents, and seeds 1 to 4 at 300,000 in the four-state
       simulator, in each form.
   * - ``pipeline_tb`` (``run_pipeline.sh``)
     - ``ecs_pipeline`` with the top's reset, sweep and frame counter rebuilt
       in the bench, compared in every cycle with the reference model: every
       credit (flow and sequence number, one cycle before the block's credit
       port), ``status_ready``, the parity and overrun events, the register
       reads and the flow records. Tests ``lone``, ``weights``, ``stale``,
       ``parity``, ``overrun``, ``one_bank``, ``registers``, ``enable``,
       ``two_keys``, ``wrap``, ``random`` and ``random_wide``. ``two_keys``
       drives the enable input low for single cycles, so that two late
       admissions fill the E admission register with no slot between them
       and a message must wait at the next apply cycle.
     - Seed 1, and seeds 1 to 3 of the two random tests, in both simulators.
   * - ``top_smoke_tb`` (``run_top_smoke.sh``)
     - ``ecs`` at four pipelines: the AXI slave and register bus, the
       reset values, the reset sequencing against ``rst_n`` (quiesce, reset,
       sweep, frame counter), SLVERR in a core reset and CORE_RESET.
     - One run in Verilator, one in the four-state simulator from unknown
       flops, and three from random start states (seeds 1 to 3).

``make unit`` runs the pipeline and top smoke benches as listed and the heap
bench at seeds 1 and 2 with 20,000 operations in Verilator and seed 1 with
5,000 in the four-state simulator, in each form. It fails on a script's exit
status or a missing verdict line, and is the first prerequisite of
``make ci``. On this revision all three scripts pass at their full runs (the
heap script's 24 runs took 2 min 56 s), and ``make unit`` took 2 min 4 s
with the benches' build folders empty. The RTL's concurrent assertions are
held off in the top smoke bench from time 0 until both resets have been
seen asserted at a ``clk`` edge. Before that the reset term of a
``disable iff`` is still unknown, or random from a random start, so the
assertions would judge registers that no reset has reached.

Release 1.1 failures
~~~~~~~~~~~~~~~~~~~~

The three benches failed at release 1.1, as at release 1.0, and no target
ran them. The failures were traced on the release 1.1 RTL from the heap
bench's seed 1 at 20,000 operations in both simulators, the 30 pipeline runs
and the top smoke script. All three lay in the benches, which had fallen
behind the specification. No fault of a unit was found.

- Heap, every seed. The bench drove 30-bit keys ``{tag, flow}`` into the
  34-bit key port ``{tag, rank, flow}`` (specification, Terms), so the heap
  took the bench's tag shifted right by four bits, with its low four bits as
  the rank. Seed 1 first failed in cycle 436, where the heap's next root
  differed from the model's.
- Pipeline, ``stale``, ``wrap``, ``random`` and ``random_wide``. The bench's
  own model had no H, no parked flows, no E admission register and no rank
  order, and it ordered its 30-bit keys with the package's 34-bit key order,
  which drops the low four tag bits. Run on the old bench's exact stimulus,
  the reference model gave every credit of the block in all four tests,
  while the old model failed at the credits below (seed 1, pipeline cycles).

  =============== ===== ======== ========= ====================================
  Test            Cycle Block    Old model Rule the old model missed
  =============== ===== ======== ========= ====================================
  ``stale``       410   flow 7   flow 1    H (Slot rules, G1, H1, F1): the
                                           block granted flow 8 from H, so F
                                           discarded flow 1's stale key in
                                           that slot. The old model granted 8
                                           from F, kept the key, and a turn-on
                                           made it active again.
  ``wrap``        304   flow 2   flow 1    Rank order of E (Terms): flows 2
                                           and 1 had equal start tags, and
                                           flow 2, with the smaller increment,
                                           leaves E first.
  ``random``      854   flow 16  flow 14   Tags 0x026B0 and 0x026BC compared
                                           without their low four bits.
  ``random_wide`` 1160  flow 597 flow 170  Tags 0x0D764 and 0x0D766 compared
                                           without their low four bits.
  =============== ===== ======== ========= ====================================

  The pipeline bench now steps the reference model instead. The ``stale``
  test's check that some strobe found both top keys of F stale no longer
  held, since H keeps an active key in front of them. The specification
  (Departures from exact WF2Q+, Stale top entries) allows such a strobe only
  once a run of stale keys at the top of F has emptied H, so the test gained
  that case: eight stale keys below three active ones, one held, turned off
  under strobes every 4 cycles. It gives 2 such strobes, as the review run
  does.
- Top smoke, four-state run. The tag unit's rank assertion failed at the
  first two ``clk`` edges (426 and 1,278 ps) in every pipeline, before the
  core reset was asserted, and the simulator exited 1. From random start
  states other assertions fail at the first edge in the same way (the
  pipeline's at seed 1, the slot control's window assertion at seed 2).

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each was run once on a scratch copy, not kept.

=============================================== ==========================================
Change                                          Result
=============================================== ==========================================
F's l1 active bit taken without the change of   ``heap_tb`` F form, seed 1 at 5,000
the cycle before                                operations: 207 mismatches of the flag,
                                                the first in cycle 336
E ordered without ranks (the RTL's own define)  ``heap_tb`` E form, seed 1 at 5,000
                                                operations: 6,614 mismatches from cycle
                                                298
E ordered without ranks (the same define)       ``pipeline_tb`` ``wrap``: flow 1 instead
                                                of flow 2 in cycle 304
H granted ahead of a smaller active r           ``pipeline_tb``: ``stale``, ``random`` and
                                                ``random_wide`` fail from cycles 316 and
                                                314; ``lone`` and ``weights`` pass
Rank of profile 3 forced to 15 after the first  ``top_smoke_tb`` four-state run from
reset                                           random start 1: the rank assertion fails
                                                at 239,838 ps
The H and r change in a copy of the worktree    ``make unit`` fails at the pipeline bench
The l1 active bit change in such a copy         ``make unit`` fails at the heap bench
=============================================== ==========================================

Not covered
~~~~~~~~~~~

- With E ordered without ranks in the RTL, only ``wrap`` fails among the
  pipeline tests run (``weights``, ``stale``, ``one_bank``, ``random`` and
  ``random_wide`` at seed 1 pass). Of these it alone puts two keys with
  equal start tags and different ranks at the root of E while the order
  decides a credit. The top-level bench's review run checks equal start tags.
- The pipeline bench shares the reference model with the top-level bench, so
  a misreading of the specification in the model is not caught by either.
- The heap bench changes the flag vector only through the change port. A
  park or a core reset changes a flow's bit without it, which the
  specification allows only for flows with no entry in F. This is not run.
- ``make unit`` runs the heap bench at 2 and 1 seeds of the 8 and 4, with
  fewer operations. The full runs are made by ``run_heap.sh`` alone.

Readings of the specification
-----------------------------

The bench takes the following readings where the documents leave room.

- The CORE_RESET bit is expected set when an ``aclk`` cycle had the AXI slave
  out of reset and the core in reset over its whole length, and clear when no
  cycle overlapped.
- PROFILE and DELTA_V are written only while no slot uses them, and the bench
  takes a write to act at its response.
- The specification (Flow table) names the profile read for E's root after
  each slot. The access-frame check allows it for the word of any queued
  flow or of any flow in E before the slot, and asks only that a new root
  gets a read, since the model's order of E can differ from the block's
  after a core reset. In ``resets`` the block read the word of flow 110
  after the slot that left flow 309 at the model's root (pipeline 1, cycle
  2,372), and from the four-state simulator's random start 1 it read the
  word of a flow that the model had moved to F two slots before (cycle
  2,376), with every credit as predicted in both. Equal start tags are
  ordered by rank, and the ranks rest on PROFILE values that a write cut by
  a core reset may leave unknown to the bench, but the cause has not been
  traced.
- A profile read for a root that did not change, or while the pipeline is
  not runnable, is allowed but not required, since the specification ties
  the read to slots. The word read of a message dropped for its parity is
  allowed but not required.
- A software read is allowed at every free edge for the FLOW_SELECT flow,
  the last one written or a write still in flight, and is not limited to
  one read for each write.
- The Heaps section gives no edges for the macro levels. The bench takes
  "every level accepts one operation every 2 cycles" as one read and one
  write at most in any two edges, and the three level-3 macros side by side
  as one word with one address.
- The order of the sweep's addresses is not stated. The bench asks only for
  writes of zero and for every word to be written by the end of the sweep.
- A held flow that is turned off can not keep its key. Apply cycles are 4
  cycles apart with slot cycles between them, and the status register holds
  one message, so a slot always sees the stale h before a turn-on can be
  applied, and H1 discards it. The bench expects a flow turned off and on
  again while held to be admitted afresh.

Not covered
-----------

- No run of this bench holds a message behind two keys of the E admission
  register. Two late admissions come at least one frame apart and a slot
  without a grant lies between them, unless the pipeline is disabled for
  that slot and enabled again at the next apply cycle, and CONTROL writes
  can not change the enable bit that fast. Only the pipeline unit bench
  (``two_keys``) reaches the hold. A hold behind a full admission register
  is reached only by ``disable_admission``, with one frame alignment and
  one seed.
- The access-frame check finds each macro by its instance path (``u_pipe``,
  ``u_bank``, ``u_fheap``, ``u_eheap``, ``g_level3``) and fails when one is
  missing. It runs on the RTL in Verilator and in the four-state simulator
  (random start 1, all eleven runs pass), and in sign-off's gatesim check on
  the synthesized and final netlists, where it found every macro.
- Whether a status message that meets a core reset is applied or discarded
  leaves no trace at the ports, since the reset clears the flow state,
  PARITY_DROPS and the interrupt bits and ``irq`` is low in reset. The
  ``resets`` run checks the handshake edges of the table and not the apply
  decision itself.
- A read answered OKAY after a core reset has cleared the core registers
  is compared for the mirrored registers and the counters only. Such reads
  of VTIME, PIPE_STATUS, IRQ_STATUS and FLOW_RECORD are not compared.
- After the AXI reset alone in mid-traffic, the ``resets`` run still
  accepts the old or the new value of the PROFILE write in flight. The
  stated outcome (the write stands if both halves were taken) is checked
  only in ``reset_crossing``.
- The stated-outcome cases run once each, on pipeline 0, with one random
  seed, and the reset pins fall at fixed points of the cycle. CORE_RESET
  with both resets is checked only where one reset ends well after the
  other.
- FLOW_SELECT under full-rate messages to the other flow-table macro. The
  block issues the read at any odd-cycle edge that its own macro has free;
  a probe with flow 3 under the messages of the ``meetings`` run found the
  done bit set 12 cycles after the FLOW_SELECT write was answered. The
  specification (Flow table) now states that rule, but the bench checks the
  wait only for messages in the selected flow's macro, and the early read
  under messages to the other macro has no check of its own.
- The W1C and event cases run in the two frame alignments that the run's
  resets give, on pipeline 0 alone.
- Scan shift and HEAP_PARITY beyond its reset value are outside this bench.
- The tag range that the specification derives from the PROFILE and DELTA_V
  limits holds only while the weights (DELTA_V over the increment) of the
  active flows sum to 1 or less. With a larger sum, V runs ahead of the tags
  by about DELTA_V (1 − 1/sum) per credit. Our runs stay within 2^18, which
  the model checks at every insertion.
- Assertions are not evaluated in the first 7 ``clk`` edges of a run. Later
  resets leave them on, and they rely on their own ``disable iff`` there.
- A failed assertion in the four-state simulator does not change the
  bench's verdict line. The run fails by its exit status and ERROR lines
  alone.
- The planted-fault test covers one fault in one run. The time-out and the
  watchdog were seen to fail once each by hand, not in CI.
