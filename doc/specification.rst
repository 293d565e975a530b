Lingcod-ECS specification
=========================

The egress credit scheduler (ECS) grants 512-byte credits to the virtual
output queues of the ingress chips. It has ``PIPELINES`` pipelines (planned 4,
accepted 2 to 4), one per 1.2 Tb/s port group. Each pipeline serves 1,024
flows (128 ingress chips by 8 classes) by worst-case fair queuing (WF2Q+) and
answers one credit-slot strobe and one status message every 4 cycles of the
1.175 GHz core clock, which is 293.75 million credits per second or
1.203 Tb/s per pipeline.

This document fixes the behaviour cycle by cycle. The ports and registers are
tabulated in the interface document (Lingcod-ECS interface), the floorplan and
budgets in the physical plan (Lingcod-ECS physical plan).

Terms
-----

We use these terms throughout.

- A *flow* is one VOQ, numbered 0 to 1,023 within its pipeline.
- A *key* is a 20-bit tag, a 4-bit rank and a 10-bit flow number, written
  ``{tag, rank, flow}``, or ``{tag, flow}`` where the rank does not matter.
- The *rank* of profile ``k`` is the number of profiles ``j`` whose increment
  ``inc[j]`` is smaller than ``inc[k]`` (compared as unsigned numbers). A key
  takes the rank of its flow's profile when it enters F (rule F2) and keeps it
  through F, H and E.
- Tags compare modulo 2^20. Tag ``a`` *precedes* tag ``b`` when
  ``(a - b) mod 2^20 >= 2^19``. Tag ``a`` is *at or below* ``b`` when ``a``
  precedes ``b`` or equals it.
- In F and H, key ``x`` is *smaller* than key ``y`` when ``x.tag`` precedes
  ``y.tag``, or when the tags are equal and ``x.flow`` is lower. In E, key
  ``x`` is smaller than ``y`` when ``x.tag`` precedes ``y.tag``, or when the
  tags are equal and ``x.rank`` is lower, or when tags and ranks are equal and
  ``x.flow`` is lower. So among equal start tags the flow with the smaller
  increment, whose finish tag is the smaller, leaves E first.
- ``max(a, b)`` of two tags is ``b`` when ``a`` precedes ``b``, else ``a``.
- The *finish heap* F holds keys ``{finish tag, flow}``. The *eligibility
  heap* E holds keys ``{start tag, flow}``.
- The *hold register* H of a pipeline holds at most one key taken from F for
  a coming strobe (rule F1).
- A flow is *active* when its last status message turned it on. A flow is
  *queued* when it has an entry in F, in E or in H. A queued flow has exactly
  one entry, in one of them.
- An entry is *stale* when its flow is not active.
- A flow is *parked* when its stale root of E was removed before its start
  tag was reached (rule E1). A parked flow is neither active nor queued; its
  start tag, the *saved tag*, is kept in its flow-table record until it is
  turned on again or until the park window closes (rule P3).
  A flow that is neither active, queued nor parked is *idle*.
- ``V`` is the pipeline's 20-bit system virtual time. ``ΔV`` is the 16-bit
  register DELTA_V. ``inc[k]`` is the 20-bit register PROFILE[k], the finish
  tag increment of one credit for a flow of profile ``k``.

Normal operation
----------------

A status message turns a flow on or off and gives its profile. A flow that is
turned on and is idle is admitted with start tag ``V`` and finish tag
``V + inc[profile]`` into F; a parked flow is admitted with start tag
``max(saved tag, V)``, as WF2Q+ does for a flow that becomes backlogged again. A strobe takes a credit for the active flow with
the smallest key among F's smallest key and the key in H, or else for the key
in H or F's second smallest key. A slot that finds H free moves F's smallest
active key into it, so a strobe still finds a credit while stale entries
leave the top of F. The served flow then moves
to E with its finish tag as its new start tag. A flow in E moves back to F,
with finish tag ``S + inc``, once its start tag ``S`` is at or below ``V``.
``V`` advances by ``ΔV`` with each credit, and jumps to the smallest start tag
in E when F offers no active entry. A stale entry that reaches the top of E
leaves it at once: at or below ``V`` it is discarded, above ``V`` its flow is
parked with the entry's tag saved, so that stale entries do not pile up at the
top of E and hold back the active flows behind them.

Scheduling works in root slots, every second cycle. Each heap takes at most
one operation per slot. An operation removes one entry, inserts one, or does
both at once (a replace).

Clocks and frame
----------------

``clk`` (851 ps) clocks every pipeline and the register banks. ``aclk``
(1,702 ps) clocks the AXI4-Lite slave and ``irq``. The two come from one
source outside the block, and every rising edge of ``aclk`` coincides with a
rising edge of ``clk``. They are timed as synchronous clocks.

Cycle ``n`` of ``clk`` is the interval that starts at rising edge ``n``. A
register written "at the end of cycle n" holds its new value from cycle
``n+1``.

A pipeline is *runnable* in a cycle when its enable bit (CONTROL) is set, no
core reset is pending or asserted (see Resets), and the clearing sweep has
finished. The core has one
frame counter ``φ``. It is 0 in the first cycle after the core reset ends (the
first cycle of the clearing sweep) and counts 0, 1, 2, 3, 0, ... in every cycle
from then on, whether a pipeline is runnable or not. The sweep lasts 256
cycles, so ``φ`` is 0 in the first cycle after it.

- Cycles with ``φ`` = 0 or 2 in which the pipeline is runnable are its *slot
  cycles*.
- Cycles with ``φ`` = 1 in which the pipeline is runnable are its *apply
  cycles*.

Slot cycles are therefore always an even number of cycles apart. While a
pipeline is not runnable, no slot or apply cycle occurs, its strobes are
ignored, and its heaps, flow state and registers keep their contents
(operations already inside a heap complete).

Status path
-----------

``status_data`` of pipeline ``p`` is bits ``16p+15:16p``:

====== ========= ===============================================
Bits   Field     Meaning
====== ========= ===============================================
9:0    flow      flow number
10     on        1 turns the flow on, 0 turns it off
14:11  profile   weight profile, 0 to 15
15     parity    even parity: the XOR of all 16 bits is 0
====== ========= ===============================================

The pipeline holds one message in its *status register*.

- ``status_ready`` is high in a cycle exactly when the pipeline is runnable in
  that cycle, no core reset is pending (see Resets) and its status register is
  empty.
- A message is accepted at an edge at which ``status_valid`` and
  ``status_ready`` are both high. It fills the status register.
- In each apply cycle with a full status register the message is applied,
  unless the admission register is full or the E admission register holds
  two keys. The status register is empty from the cycle after the apply. A
  message that is not applied waits for the next apply cycle.

With ``status_valid`` held high a message is therefore accepted at the end of
every ``φ`` = 2 cycle, one every 4 cycles.

Applying a message (all reads use the register values of the apply cycle,
all writes take effect at its end):

1. If the parity is wrong the message is dropped. PARITY_DROPS increments and
   the STATUS_PARITY interrupt bit is set. Nothing else changes.
2. A message with ``on`` = 0 clears ``active[flow]``. The flow's entry, if
   any, stays in its heap and leaves it when it reaches the top. A parked
   flow stays parked.
3. A message with ``on`` = 1 sets ``active[flow]``. If the flow was idle, it
   is set queued and the *admission register* is loaded with the key
   ``{V + inc[profile], rank[profile], flow}``. If the flow was parked, it is
   set queued and is no longer parked; the flow-table read of this frame's
   ``φ`` = 2 edge returns its saved tag ``T``, and at the end of that ``φ`` = 2
   cycle, with ``V`` as it stands in that cycle (a *late admission*):

   - if ``T`` is above ``V``, the *E admission register* is loaded with
     ``{T, rank[profile], flow}``, since the flow is not yet eligible;
   - otherwise the admission register is loaded with
     ``{V + inc[profile], rank[profile], flow}``.

   A queued flow keeps its entry and tags.
4. Every accepted message with good parity writes the flow's flow-table
   record (profile, the new active and queued bits, and the tag field: ``V``,
   or the saved tag for a flow that stays parked). The write reaches the
   flow-table macro at the first edge of the next ``φ`` = 0 cycle. The new
   profile is used for the flow's later moves from E to F, from the first
   profile read after that edge (see Flow table).

A late admission is made at the end of its ``φ`` = 2 cycle also when that
cycle is not runnable (a disable acting at its edge). Its key then waits in
its register for the first slot cycle.

The admission register is emptied in the next slot cycle (rule F2). The E
admission register holds up to two keys and gives its oldest to E in each
slot cycle without a grant (rule E2). A message is applied only while both
registers have room for its admission, and only its own late admission can
load a register between its apply cycle and the end of the next ``φ`` = 2
cycle, so no admission meets a full register. While the pipeline stays
runnable the admission register is empty in every apply cycle. With strobes
at least 4 cycles apart, a frame holds at most one grant, so the E admission
register gives up a key in every frame and holds at most one key in every
apply cycle. Messages are then applied in the first apply cycle after they
are accepted, also when each is a late admission into E. After an enable,
a message can wait one frame for a slot to empty a register that a late
admission filled while the pipeline was not runnable.

Between a parked flow's message and its late admission the flow is queued
and its key is on its way to an admission register. No other message can
reach the flow in that time.

Strobe path
-----------

``credit_slot[p]`` is sampled at edge ``n`` into the strobe input register at
the block's left edge. A strobe is *taken* when the pipeline is runnable in
cycle ``n`` and no strobe was taken in cycles ``n-3`` to ``n-1``. A taken
strobe sets the pipeline's *pending strobe* at the end of cycle ``n`` (edge
``n+1``). A strobe in a runnable cycle less than 4 cycles after the last
taken strobe is dropped, OVERRUNS increments and the STROBE_OVERRUN interrupt
bit is set. Strobes in cycles in which the pipeline is not runnable are
ignored. The pending strobe is taken in the next slot cycle and cleared at
its end, so a taken strobe never meets a pending one. It is also cleared in
every cycle in which the pipeline is not runnable.

Slot rules
----------

Each slot cycle reads the registered state: F's root ``r`` (its smallest key)
and F's second smallest key ``l``, the key ``h`` in H, E's root ``e``, ``V``,
the flow state, the
pending strobe, the admission register, and ``inc_e``, the increment that the
flow table gave for ``e``. Every rule below uses the values at the start of
the slot cycle, and all results are written at its end.

V1. F offers an active entry (*grantable*) when ``h`` exists and is active,
``r`` exists and is active, or ``l`` exists and is active.

V2. The slot's virtual time is ``V' = V`` if F is grantable or E is empty,
else ``V' = max(V, e.tag)``.

V3. ``e`` is *eligible* when it exists and ``e.tag`` is at or below ``V'``.

G1. If a strobe is pending, the grant ``g`` is ``r`` if ``r`` is active and
either ``h`` is not an active key or ``r`` is smaller than ``h``; otherwise
``h`` if ``h`` exists and is active; otherwise ``l`` if ``l`` is active;
otherwise there is no grant. A strobe with no grant increments EMPTY_STROBES.

H1. If ``h`` exists and is stale, H is emptied and the flow's queued bit is
cleared (a discard of ``h``). H is *free* in the slot when it is empty, when
``g`` is ``h``, or when ``h`` is discarded.

F1. F removes one entry, the first that applies:

1. ``g``, if ``g`` is ``r`` or ``l``.
2. If H is free and ``r`` or ``l`` is active, ``r`` if it is active, else
   ``l``. The key is loaded into H (a *hold*).
3. If ``h`` was not discarded, ``r`` if it is stale, else ``l`` if it is
   stale.

Otherwise F removes nothing. Removing a stale entry (a *discard*) clears
its flow's queued bit. A slot therefore clears at most one queued bit for F
and H together.

F2. F inserts one entry: the admission register's key if it is full (the
register is then emptied); otherwise, if ``e`` is eligible and active, the key
``{e.tag + inc_e, rank_e, e.flow}`` (a *move*), where ``rank_e`` is the rank
of the profile that gave ``inc_e``; otherwise none.

E1. E removes its root ``e``, the first that applies:

1. if ``e`` is moved by F2;
2. if ``e`` is eligible and stale (a *discard*, which clears the queued bit;
   the flow is idle);
3. if ``e`` is stale, is not eligible and its word is at hand (rule P1) (a
   *park*, which clears the queued bit and makes the flow parked, with
   ``e.tag`` as its saved tag).

Otherwise E removes nothing.

E2. E inserts ``{g.tag, g.rank, g.flow}`` if there is a grant: the served
flow's finish tag becomes its start tag, and it keeps its rank. Otherwise it
inserts the oldest key of the E admission register if that register holds
one (the key then leaves it).

P1. A park needs the flow-table word of ``e``, which the profile read of
``e`` returns. That read is made at the edge that ends the slot in which ``e``
became E's root, unless a park's write takes that edge on the same macro; it
is then made at the edge that ends the next slot. In the first slot after a
displaced read, ``e`` can neither move (F2) nor park: it waits one slot.

P2. A park while the park window is closed opens it and sets ``B = V'`` (the
slot's virtual time) and ``M = e.tag``; a park while it is open sets
``M = max(M, e.tag)``. So every flow parked in an open window has its saved
tag above ``B`` and at or below ``M``.

P3. At the end of a slot whose new ``V`` (rule V4) is at or above ``M``, or at
least 2^18 above ``B``, while the park window is open, every parked flow
becomes idle and the window closes; a park of the same slot then opens it
again. A turn-on of a parked flow makes it queued; the window, ``B`` and ``M``
stay as they are.

V4. At the end of the slot ``V`` becomes ``V' + ΔV`` if there is a grant, else
``V'``.

C1. A grant loads the credit: ``credit_valid`` is high for one cycle, in
cycle ``c+2`` for a grant in slot cycle ``c``, with the flow and the
pipeline's sequence number, which then increments modulo 4. CREDITS
increments.

A flow has one entry, so H1, F1 and E1 never name one flow together, and
no discard or park meets a status message on one flow: slots and apply cycles
are different cycles. The order is the cycle order. A turn-on applied in cycle
``n`` is seen by the slot in cycle ``n+1``, and a discard in slot cycle ``n``
is seen by the apply cycle ``n+1``, which then admits the flow afresh.

Credit latency
--------------

A strobe sampled at edge ``n`` is pending from cycle ``n+1``. The slot cycle
that takes it is ``n+1`` or ``n+2``, and ``credit_valid`` is high in cycle
``n+3`` or ``n+4``, so the receiver samples it at edge ``n+4`` or ``n+5``.
The latency is 4 or 5 cycles in every pipeline, against the limit of 5.

Heaps
-----

Each heap is a 4-ary heap of six levels: the root (1 entry), level 1 (4) and
level 2 (16) in flops, level 3 (64) in three 32x46 macros side by side, level
4 (256) in a 64x256 macro and the leaf level (1,024) in a 256x128 macro. A
node word holds the four children of one entry. The heap holds at most 1,365
entries, more than the 1,024 flows, so it never fills.

The heap's outside behaviour is a function of its key set alone.

- In every slot cycle the root is the smallest key and the level-1 minimum is
  the second smallest, as left by all operations of earlier slots.
- An operation in slot cycle ``c`` has changed the root and the level-1
  minimum by slot cycle ``c+2``. Its lower levels may still be in flight; the
  next operation reads them corrected by the bypass.

Internally, every level accepts one operation every 2 cycles. A level reads
one node word, corrects it with the pending write of the operation ahead,
compares the four children with the carried entry, and issues the write-back
and the next level's read address. Insertion is steered by subtree occupancy
counts (9 bits for each level-1 entry, 7 for level 2, 5 for level 3 held in
flops, 3 for level 4 in its word, and a valid bit in the leaf word). A removal
lets the smaller child rise into the hole until the hole reaches a node with
no children, so an empty position never has entries below it.

Each node word also keeps the order of its four entries (6 bits), so a level
compares the carried key with the smallest child alone. The level-3 word uses
bits 125:120 for it, and the level-4 word bits 137:132 for its own order and
bits 161:138 for the order of the four leaf words below it. Leaf word bits
127:124 are spare and written 0.

Each entry also carries the 4-bit rank of its key. The ranks of the entries
at the root and levels 1 and 2 are held in flops. Level 3 keeps the ranks of
three entries of a word in its bits 137:126 and the fourth in flops, written
and read with the word. The ranks of the level-4 entries and of the leaf
entries are in bits 177:162 and 241:178 of the level-4 word, never in the
leaf word. F keeps the ranks only to hand
them on to E; its order does not use them.

Levels 1 and 2 change only at the end of odd cycles. The root stage therefore
takes the level-2 node that the operation enters (its four keys, counts and
order, and the level-1 entry above it, and in F the keys' active bits) into
registers at the end of the even
cycle, and the level-1 stage works on those copies, with the one level-2 write
that can be pending matched ahead. The level-1 stage finds the smallest other
level-1 entry from all six pairwise comparisons at once.

The slot reads the active bits of F's root, F's level-1 minimum, E's root and
H from registers. H's bit is set when a key is held and then follows every
applied message to its flow. The others are looked up in the odd cycle from
the flow state register as it stands, and the message applied at the end of
that cycle is laid over them in the slot from a register of its own. The
order of ``h`` and ``r`` is also compared in the odd cycle, since H changes
only at the end of slot cycles. F's heap follows the bit of each level-1 and
level-2 entry in the same way. A level-2 entry looks its bit up when it is
written and then follows applied messages. The root stage copies the node's
four bits with its keys, with the message of the apply cycle before laid over
them, so the level-1 stage looks up only the carried key and the value of a
pending level-2 write. Messages are applied only at the end of odd cycles, so
no message is due on the copy in the level-1 stage. Parks, the close of the
park window and core resets change bits without a message, but only of flows
with no entry in F. The bit of an empty entry may be stale and is never used,
since a child's bit is used only when the child is valid, and an empty child
becomes valid only through a write that is matched as pending.

Flow table
----------

Each pipeline has two 256x64 macros. Flow ``f`` is in macro ``f[0]``, word
``f[9:2]``, half ``f[1]`` (bits 25:0 or 57:32). A record is:

====== ========== ===========================================================
Bits   Field      Meaning
====== ========== ===========================================================
3:0    profile    from the last message
4      queued     after that message was applied
5      active     after that message was applied
25:6   tag        ``V`` in the apply cycle of the last message, or the saved
                  tag, written by a park and kept by later messages while the
                  flow stays parked
====== ========== ===========================================================

The active and queued bits that scheduling uses are held in the flow state
register (2 x 1,024 flops), which also encodes the parked state. The record
is written for software only, except for the profile and the saved tag.

Each macro is accessed at most once per cycle, in this fixed frame:

===== ============================================================
Edge  Access
===== ============================================================
φ=0   write of the record of the message applied in the last φ=1
φ=1   profile read for the flow that is E's root after slot φ=0, or the
      write of a park in slot φ=0
φ=2   read of the word of the message applied in the φ=1 before
φ=3   profile read for the flow that is E's root after slot φ=2, or the
      write of a park in slot φ=2
===== ============================================================

Here "edge φ=k" is the edge that starts a cycle with ``φ`` = k. A status
write is a read-modify-write of the word, since two records share a word and
the macro has no write mask. So each macro sees at most 4 accesses in 4
cycles, whatever the set of flows, even when every flow lives in one macro.

A park (rule E1) writes its flow's record at the edge that ends its slot
(``φ`` = 1 or 3), with the tag field set to the saved tag and the queued bit
cleared. If that edge's profile read is for the same macro, the read moves to
the edge that ends the next slot (rule P1). The parked flow's word is the one that the profile read of the
last ``φ`` = 1 or 3 edge before the slot returned, with the record write of any message on that
word laid over it, and with the parked flow's tag field set to the saved tag.
A message whose word was read before a park on the same word was written
carries the saved tag into its own record write. A late admission (Status
path) takes the saved tag from the ``φ`` = 2 read of its message's word, with a
park's write of the ``φ`` = 1 edge before it laid over.

The profile read after slot cycle ``c`` gives ``inc_e`` for slot cycle
``c+2``, from ``PROFILE[profile]`` in cycle ``c+1``. So every E root has its
increment in the first slot in which it is the root. The profile reads go on
while the pipeline is not runnable, so the first move after an enable uses
the PROFILE values of the cycle before its slot.

Software reads a record by writing FLOW_SELECT. The read takes the first
``φ`` = 2 or ``φ`` = 0 edge at which the status record access leaves its
flow's macro free, or any edge while the pipeline is not runnable, and then
sets FLOW_RECORD's done bit. Under status traffic at full rate to flows of
the same macro it waits for a gap in the messages; messages to the other
macro do not hold it back. Its order against status messages on the same
flow is free.

Virtual time and profiles
-------------------------

The ranks of a pipeline's 16 profiles are registers of that pipeline,
computed from its PROFILE registers: a PROFILE value that the core holds in
cycle ``n`` is reflected in the ranks from cycle ``n+1``.

``V`` and every tag are 20 bits, and their modular order is exact while every
live tag lies within 2^18 of ``V``. WF2Q+ keeps ``V`` that close to the tags
only while the active flows do not oversubscribe the pipeline, so the
registers must meet two conditions:

- PROFILE values lie in 1 to 2^17 and DELTA_V in 1 to 2^16 - 1.
- DELTA_V times the sum of 1/inc[profile] over the active flows is at most 1.

Values outside the ranges are stored, and the schedule is unspecified while
either condition fails. With DELTA_V 64 and every PROFILE 64 at their reset
values the condition holds for one active flow only. With two active flows
``V`` gains 64 per credit and each flow's tag 64 per two credits, so after
8,192 credits a live tag lies 2^18 below ``V``. Software therefore sets
DELTA_V and PROFILE before it turns on a second flow.

An idle flow was never admitted, was discarded with its tag at or below
``V``, or was parked with a saved tag that ``V`` has since reached (P3).
WF2Q+'s start tag ``max(F_last, V)`` is then ``V``, so admission uses ``V``. A
parked flow's saved tag ``T`` was above ``B`` when it was saved and is at or
below ``M``. P3 closes the park window once ``V`` reaches ``M`` or has moved
2^18 past ``B``, so while a flow is parked ``V - T`` stays below 2^18, ``T - V``
below 2^17, and ``max(T, V)`` is exact. A flow turned off and on again while
parked keeps its start tag; one parked until ``V`` reaches ``M`` starts at
``V``. This is the wrap rule of saved tags.

Departures from exact WF2Q+
---------------------------

Exact WF2Q+ serves the active eligible flow with the smallest finish tag. The
rules above depart from it in stated ways, and the reference model reproduces
them exactly. The workload prints how many credits exact WF2Q+ would have
given to another flow, and that count as a share of its credits.

What the departures allow, taken together: no credit ever goes to a flow
that is not active, and a flow is never served before its start tag except
through the forced close below. A credit can go to another active flow
than exact WF2Q+ would pick while E holds flows that became eligible
together (one slot of delay for each flow ahead of it in E) or while a held
key is older than a new smaller one. A strobe finds no credit when H and
F's two smallest keys offer no active key in its slot (rule G1), which can
happen while an active, eligible flow waits elsewhere (Empty strobes below).
In the workload the departures cost 2.5% of the credits (296 of 12,000 went
to another flow than exact WF2Q+ would serve) and no strobe in its measured
phases. In the bench's churn loads (``random``, seeds 1 and 2, with flows
turned on and off at the status port's full rate) 33 of 2,757 and 84 of
4,155 strobes found no credit while a flow was active and queued (1.2% and
2.0%), all causes together.

- Transfer lag. Flows move from E to F one per slot, behind admissions. When
  several flows become eligible together, F can miss one with a smaller finish
  tag for as many slots as flows are ahead of it in E.
- Stale top entries. A grant is taken from H and the two smallest keys of F.
  When H is empty or stale and both keys are stale, the strobe finds no
  credit even if a deeper entry is active. H is refilled in a slot that
  frees it while F's top offers an active key, unless that slot grants from
  F, and each other slot discards one stale top entry. Stale keys therefore
  leave a strobe without credit only after a run of them at the top of F has
  emptied H.
- Held key. ``h`` left F one or more slots before its strobe, and a grant
  compares it with ``r`` only. A key admitted or moved into F below ``h``
  after the hold is granted first when it is ``r``; when ``r`` is stale and
  that key is ``l``, ``h`` is granted first.
- Virtual time. ``V`` jumps (V2) when H and the two smallest keys of F offer
  no active key, even if a deeper entry of F is active.
- Stale eligibility roots. A stale root of E leaves E in the first slot in
  which it is the root, or one slot later when its flow-table read was
  displaced by a park on the same macro (P1). Stale roots in one macro
  therefore leave one per two slots. When F offers no active entry, V2 may
  still jump ``V`` to a stale root's tag.
- Forced close. P3 also closes the park window once ``V`` has moved 2^18 past
  ``B``. A flow parked with its saved tag still above ``V`` then becomes
  idle and is later admitted at ``V``, up to 2^17 earlier than WF2Q+ would
  admit it. This happens at most once for every 2^18 of ``V``'s movement.
- Equal start tags leave E by rank, then by flow, where the rank is that of
  the flow's profile when its key last entered F. A PROFILE write, or a
  status message that changes a queued flow's profile, can leave a key with
  the rank of the old increment. Start tags that differ, even by one, leave
  E in tag order, and the transfer lag above applies to them.
- Late admission. A parked flow turned on enters F or E one slot later than
  an idle flow would enter F.
- Empty strobes. Besides a run of stale keys at the top of F, a strobe finds
  no credit while an active, eligible flow waits in these cases: a move waits
  behind an admission (F2) while F offers no active key; in the slot in which
  ``V`` jumps onto an active root of E, which enters F only at the end of that
  slot; when that root's profile read was displaced (P1), so that it waits a
  slot after the jump; behind stale roots of E that are parked or discarded
  one per slot without a jump; and while the only active flows are still in
  an admission register.

Resets
------

``rst_n`` (core) and ``aresetn`` (AXI) are asynchronous, active low pins. Each
is synchronized in its own domain by two flops, for assertion as well as
release. The clocks must run during a reset.

Core reset. Let edge ``k`` be the first ``clk`` edge that samples ``rst_n``
low.

- ``status_ready`` is low from cycle ``k+1``. The AXI readies are low from
  the first ``aclk`` edge after edge ``k+1`` (``k+2`` or ``k+3``), so the
  last AXI handshake is at that edge.
- An AXI access is answered SLVERR when its handshake edge is ``k-1`` or
  later: its response is formed in cycle ``k+2`` or later, with the core in
  reset, and the core registers clear at edge ``k+3`` before it shows. An
  access with its handshake at ``k-2`` or earlier is answered OKAY by cycle
  ``k+2``, before they clear. Whether an access in flight gets the one or the
  other depends on how edge ``k`` falls against ``aclk``, which the
  asynchronous pin leaves to chance.
- A status message accepted at an edge up to ``k+1`` is applied only if its
  apply cycle is cycle ``k`` or earlier, else discarded. A strobe sampled at
  edge ``k-1`` gets its credit only if cycle ``k`` is a slot cycle, and no
  strobe sampled at edge ``k`` or later gets one.
- The core logic is in reset in cycles ``k+2`` onwards, while ``rst_n`` stays
  low, and for two cycles after edge ``m``, the first edge that samples it
  high. Every core state register is then cleared or set to its reset
  value. A register takes that value at edge ``k+3``, so cycle ``k+2`` still
  shows what edge ``k+2`` loaded, and a credit granted in slot cycle ``k``
  comes out in cycle ``k+2``. Data registers whose valid flag is cleared keep
  their contents.
- From cycle ``m+2`` the clearing sweep writes zero to every heap word and
  every flow-table word, one address per cycle for 256 cycles. The pipelines
  are not runnable during the sweep.
- A core reset clears the heaps, H, ``V``, the flow state, the counters, the
  sequence numbers, the enable bits and the core interrupt bits, and returns
  DELTA_V and every PROFILE to 64.
- The AXI slave's CORE_RESET interrupt bit is set in every ``aclk`` cycle in
  which the AXI slave is out of reset and the core is in reset, so software
  can restore the profiles.
- ``rst_n`` must stay low for at least 4 ``clk`` cycles.

AXI reset. Let edge ``k`` be the first ``aclk`` edge that samples
``aresetn`` low.

- Every AXI ready output is low from cycle ``k+1`` of ``aclk``. The AXI logic
  is in reset from ``aclk`` cycle ``k+2`` while ``aresetn`` stays low and for
  two ``aclk`` cycles after it is sampled high, and it clears at edge
  ``k+3``. ``irq`` is low while the AXI slave is in reset.
- An access with its handshake at edge ``k`` or earlier is answered, at the
  latest in cycle ``k+2``, and a response valid is low from cycle ``k+3``
  whether or not it was taken. An access with its handshake at edge ``k+1``
  gets no response, and so does a write of which only the address or only
  the data was taken.
- An AXI reset alone leaves scheduling, the core registers and the pipelines
  untouched. A register access already passed to the core completes there,
  with or without a response. The AXI-domain registers (IRQ_ENABLE and
  CORE_RESET) take their reset values at edge ``k+3``.
- Let ``m`` be the first ``aclk`` edge that samples ``aresetn`` high again.
  The first handshake after the reset is at edge ``m+4``.
- ``aresetn`` must stay low for at least 4 ``aclk`` cycles.

No port accepts a transfer while the logic behind it is in reset. The AXI
readies are low while either domain is in reset, and during the clearing
sweep. With both resets, an access gets no response if the AXI reset drops
it, and otherwise the response that the core reset alone gives it. The
interface document (Lingcod-ECS interface, Transfers that meet a reset)
tabulates every case with its cycles in both alignments.

Modes
-----

In ``func`` mode ``scan_en`` is 0. In ``shift`` mode ``scan_en`` is 1, both
clock pins carry 100 MHz, every clock gate is enabled through its test input,
and the chains shift from ``scan_in[i]`` to ``scan_out[i]``. Chains never mix
the two clock domains. The scan flop of the kit has only an inverted output,
so a chain may invert.

Size
----

The first synthesis of the whole design at 4 pipelines gave 130,193 cells
(run synthesis-1), about 32,300 per pipeline and 1,000 for the shared units.
The pipeline count is set within 2 to 4 to come nearest the planned 80,000
cells: 3 pipelines come to about 98,000 and 2 to about 66,000, so the count is
2. The RTL default, the testbench and the floorplan carry 2. At 2 pipelines
synthesis gave 68,202 cells (synthesis-2), and 74,646 after the retiming of
the heaps and the slot (synthesis-3). The block then serves 2.4 Tb/s of egress,
half the planned 4.8 Tb/s, since egress bandwidth scales with the pipeline
count. The bench also runs at 3 and 4 pipelines.


RTL freeze
----------

The RTL is frozen from this revision on. The first full sign-off (signoff-1)
called for no RTL change: its misses lay in the flow, the configuration and
the power grid. Later RTL changes need a reason from a report, a review or a
failing test, recorded in runs/.

One such change followed. The workload's credit interval missed its goal of
4.0 cycles (4.008), because strobes found F's two smallest keys stale. The
hold register H of the slot rules was added for it (run record Hold
register), with no change to the ports, the registers or the outline.

A second change answered the design review's open cases S3 and S5 (run
record Parking and ranks): stale roots of E are parked with their start tag
in the flow-table record, and keys carry the rank of their profile's
increment. The ports, the register map and the outline stay as they were;
the FLOW_RECORD tag field now also shows a parked flow's saved tag, and the
routed cells grew by 16%, so the routed utilization at the frozen outline is
above its 63% target (physical plan).

A third change came with the area recovery of release 1.1 (run record Area
recovery). F's heap keeps the active bits of its level-2 entries (Heaps), so
its level-1 stage looks up two bits fewer in the flow state register. It
removed the placed worst path and two 1,024-to-1 selects a pipeline, with no
change to the ports, the registers visible at them or the outline.

A fourth change came after release 1.1. The AXI slave answered OKAY to an
access whose handshake was at edge ``k-1`` of a core reset, although its
response was formed with the core in reset and showed only after the core
registers had cleared, so the OKAY stood for a write that no longer held (or,
for a W1C of CORE_RESET, never acted). The slave now also answers SLVERR when
the core is in reset in the response cycle (Resets, and run record Responses
at a core reset). The change is one gate on the response and AXI-register
write enables, with no change to the ports, the registers or the outline. It
needs a new layout, which has not been run.

The outline follows from the routed cell area at 63% of the area left by the
macros and their 1.5 um halos. The routed cells of outline-1 took 12,965 um²,
which needs 20,579 um² of rows. With 18,185 um² of macros and halos the L
holds 38,764 um², and the L is 1.2 H² for a 3:2 box with a 0.4W by 0.5H
notch, so H is 179.7 um. On the site and row grid the box is:

================================ =========================
Quantity                         Value
================================ =========================
Box width W                      269.73 um
Box height H                     179.82 um
Box area                         48,503 um²
Notch                            107.89 by 89.91 um
L area                           38,802 um²
Routed utilization (outline-2)   62.7 %
================================ =========================

Outline and pin positions are fixed with it.

Heap parity (ECO version)
-------------------------

The signed-off block writes the spare bits 127:124 of every leaf word as 0
and checks nothing on a read. Its HEAP_PARITY_COUNT and its IRQ_STATUS bit 3
read 0. The ECO version adds a parity check to the leaf words of both heaps
of every pipeline. It has no new port and does not change the schedule of a
block without errors.

Each leaf entry ``e`` (0 to 3) has an even parity bit in word bit
``124 + e``, over the entry's 30 key bits and its valid bit (bit
``120 + e``): the XOR of these 32 bits is 0. The bit is formed from the write
data on every write of the leaf macro, the clearing sweep included, whose
zero words have parity 0. The ranks are held outside the leaf word and are
not covered.

Checked reads
~~~~~~~~~~~~~

- Every read of the leaf macro is checked, whether or not the level-4 stage
  goes on to use the word.
- Only entries whose valid bit reads 1 are checked. A valid bit written as 0
  that reads 1 fails, since the parity covers it. A valid bit that drops from
  1 to 0 hides its entry, and that error is not detected.
- A read whose word the bypass replaces, because the leaf write of the
  operation ahead lands at the next edge, is not checked. The heap then uses
  the register copy of the word, which has not passed through the macro,
  and the macro's copy is overwritten at that edge.
- The clearing sweep only writes. Its zero words hold no valid entry and have
  good parity, so they never fail a later read.

An entry with an odd number of flipped bits fails. One with an even number
passes and is not counted.

Effect on the schedule
~~~~~~~~~~~~~~~~~~~~~~

A detected error only counts and sets the interrupt bit. The heap uses the
word as read. Parity shows that an entry is wrong but not which bit, so the
key can not be corrected, and dropping the entry would leave its flow queued
with no entry, which no later message repairs.

- An error in the parity bit alone leaves the schedule as it was. The next
  write of the word writes good parity again.
- After an error in a key bit or a valid bit the schedule is unspecified
  until the next core reset: a flow can be served early, late or not at all,
  and a credit can name another flow. Software is expected to reset the core
  when HEAP_PARITY is set.
- A word that is written back carries the entry as read with fresh parity,
  so an error counts on every read that finds it before the next write of
  its word, and not after.

Counting
~~~~~~~~

- Every failing entry counts one. Two failing entries of one word count two.
  Failing entries in one cycle, in several words, both heaps or several
  pipelines all count, and the counter adds their sum in one step (at most 8
  for each pipeline and cycle).
- A failing read at edge ``n`` (its data are in cycle ``n``) is counted at
  edge ``n+3``. HEAP_PARITY_COUNT holds the new value and HEAP_PARITY is set
  from cycle ``n+3``, and ``irq`` follows as for the other causes.
- HEAP_PARITY_COUNT is 32 bits in the ``clk`` domain. It is cleared by the
  core reset alone, is not cleared by a read, and wraps at 2^32.
- A read of the counter returns its value at the core edge at which the read
  is performed. A count made at that edge is not in the returned value and
  shows in the next read, so no count is lost.
- HEAP_PARITY (IRQ_STATUS bit 3) is in the ``clk`` domain and cleared by the
  core reset. A count sets it, and writing 1 to bit 3 clears it. A count at
  the edge of the clearing write leaves it set. IRQ_ENABLE bit 3 enables it
  onto ``irq``, and its reset value leaves it disabled, as it does bits 1
  and 2.

These are the rules that users of the block already know from its other
causes. The counter behaves like PARITY_DROPS, so software takes the
difference of two reads modulo 2^32 and loses no error between them, and the
bit behaves like STATUS_PARITY, so one interrupt handler serves both.

Four-pipeline derivative
------------------------

The signed-off block serves two pipelines because one flat level of four
would not fit a sign-off run on this machine (about 190,000 routed cells,
twice signoff-11's 95,735). The derivative ``ecs_x4`` serves the planned
four pipelines, 4.8 Tb/s and 48 SRAM macros, in two levels. One pipeline is
hardened as the slice ``ecs_slice``, and the top ``ecs_x4`` places four
copies of it on the requirements' L with the shared logic. The block ``ecs``
and its ECO stay as released and are still built and signed off.

================ ============== ==============================================
Level            Top module     Contents
================ ============== ==============================================
``ecs_slice``    ``ecs_slice``  one ``ecs_pipeline`` with the ECO's leaf
                                parity, its 12 macros, two event registers
                                and eight scan chains
``ecs_x4``       ``ecs_x4``     ``u_slice[0]`` to ``u_slice[3]``, the AXI
                                slave, global control and interrupt, both
                                reset synchronizers, the strobe and credit
                                port registers, the ``status_ready`` gates
                                and the top's own scan chains
================ ============== ==============================================

Function
~~~~~~~~

``ecs_x4`` is ``ecs`` at four pipelines with the ECO's heap parity. Its
register map is the ECO version's with CONFIG reading 4 and pipeline windows
at 0x100 to 0x4FF. Every port behaves cycle for cycle as that of ``ecs`` at
four pipelines with the ECO, except the interrupt (below). The same testbench
and model check it.

The derivative is built from a copy of the block's RTL patched with the ECO's
RTL patch, plus the two modules of its own. The block's sources are not
changed, so the ECO's patch still applies to them.

Slice boundary
~~~~~~~~~~~~~~

Every slice output leaves a register, except ``status_ready``:

- ``credit_valid``, ``credit_data`` and ``reg_rdata`` are the pipeline's
  egress and register-window registers, and ``heap_parity`` is the
  pipeline's registered parity count.
- ``parity_event`` and ``overrun_event`` are decoded in the pipeline, so the
  slice registers them. IRQ_STATUS bits 1 (STATUS_PARITY) and 2 (OVERRUN)
  and ``irq`` therefore rise one ``clk`` cycle later than in ``ecs``. Bit 3
  (HEAP_PARITY) keeps its cycle.
- ``status_ready`` is the ingress's ready, the AND of its full flag and the
  runnable terms (``enable``, ``rst``, ``sweep``, ``quiesce``). A register
  of its own would miss the quiesce cycle and the cycle in which the enable
  bit changes, which the pipeline cannot see one cycle ahead. The top ANDs it
  with its own ``quiesce`` next to the die pin, so that the reset reaches the
  port without crossing the channel, and the path from the top's control
  registers through the slice to the pin is held by the budgets below.

The slice has only ``clk``. Both reset synchronizers and the whole ``aclk``
domain stay at the top, and ``rst`` and ``quiesce`` enter the slice as
synchronous inputs from the top's core-reset synchronizer.

Budgets count from the mean clock arrival at the slice's registers, in ps of
the 851 ps period. Each input is driven by a register of the top, and each
output ends at one. The top's tree clocks its registers about as late as the
slices' registers, so an input budget is the top's clock-to-output and
channel delay. The input budgets follow the first flat timing of the
derivative (run record Flat timing of the derivative, run flat-1), which
found every input within them.

========================================== ======== ===========================
Slice ports                                Budget   Top path
========================================== ======== ===========================
``rst``, ``quiesce``, ``sweep``,            200 in   control registers in the
``sweep_addr``, ``phase``, ``enable``,               lower-left strip, up to
``delta_v``, ``reg_addr``                            about 400 um of channel
                                                     (flat-1: at most 162)
``reg_req``, ``reg_write``, ``reg_wdata``  250 in   register bus (flat-1: 218)
``strobe``                                  350 in   strobe port register at the
                                                     left edge (flat-1: 294)
``status_valid``, ``status_data``           420 in   die pin (340) and channel
                                                     (flat-1: 375)
``status_ready``                            400 out  channel, reset gate, die
                                                     pin (340)
``credit_valid``, ``credit_data``           400 out  credit port register
``reg_rdata``, ``parity_event``,            450 out  global control in the strip
``overrun_event``, ``heap_parity``
``scan_in``, ``scan_out`` (shift)           4,000    tester, 40% of 10 ns
========================================== ======== ===========================

The path from the top's ``enable`` register through the slice's ready to the
die pin has 200 + 400 ps outside and 226 ps inside the slice after the setup
uncertainty.

Scan across levels
~~~~~~~~~~~~~~~~~~

Each slice has eight chains, shifted on ``clk`` and stitched in the slice's
own layout. The top passes them to its pins (``scan_in[8p+c]`` to
``scan_out[8p+c]`` for chain ``c`` of slice ``p``) and stitches its own
registers into two chains, ``scan_in[32]`` for the ``clk`` domain and
``scan_in[33]`` for the ``aclk`` domain. No chain mixes the two domains, and
none is longer than about 1,000 flops.
