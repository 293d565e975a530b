Lingcod-ECS interface
=====================

This is what the block shows at its ports and registers. The behaviour behind
it is in the specification (Lingcod-ECS specification); the two together are
enough to verify the block. ``P`` is the pipeline count (parameter
``PIPELINES``, 2 to 4).

Ports
-----

==================== ======= ====== ============================================
Port                 Width   Dir    Use
==================== ======= ====== ============================================
clk                  1       in     core clock, 851 ps
aclk                 1       in     AXI clock, 1,702 ps, rising edges on ``clk``'s
rst_n                1       in     core reset, active low, asynchronous
aresetn              1       in     AXI reset, active low, asynchronous
status_valid         P       in     status message valid, one bit per pipeline
status_data          16P     in     status message, 16 bits per pipeline
status_ready         P       out    status register of the pipeline is free
credit_slot          P       in     credit-slot strobe from the egress pacer
credit_valid         P       out    credit, high for one cycle
credit_data          12P     out    credit word, 12 bits per pipeline
axi_awvalid          1       in     AXI4-Lite write address channel
axi_awready          1       out
axi_awaddr           12      in
axi_wvalid           1       in     write data channel
axi_wready           1       out
axi_wdata            32      in
axi_wstrb            4       in
axi_bvalid           1       out    write response channel
axi_bready           1       in
axi_bresp            2       out
axi_arvalid          1       in     read address channel
axi_arready          1       out
axi_araddr           12      in
axi_rvalid           1       out    read data channel
axi_rready           1       in
axi_rdata            32      out
axi_rresp            2       out
irq                  1       out    interrupt, active high, ``aclk`` domain
scan_en              1       in     scan shift enable, 0 in functional mode
scan_in              32      in     scan chain inputs
scan_out             32      out    scan chain outputs
==================== ======= ====== ============================================

The status, strobe and credit ports and ``rst_n`` are sampled on ``clk``.
The AXI ports, ``aresetn`` and ``irq`` are on ``aclk``. Every output comes
from a flop. The ready outputs pass one gate after their flop, which lowers
them as soon as a reset is pending.

``credit_data`` of pipeline ``p`` is bits ``12p+11:12p``. Bits 9:0 are the
flow and bits 11:10 the pipeline's credit sequence number, which is 0 for the
first credit after a core reset and counts modulo 4. ``credit_data`` is 0 in
cycles in which ``credit_valid`` is low.

The status message format, the handshake, the strobe rules and the credit
latency are in the specification (Status path, Strobe path, Credit
latency). A strobe is a single-cycle pulse, and the pacer sends at most one
per 4 cycles to each pipeline. A strobe that comes less than 4 cycles after
the last one the pipeline took is dropped and counted in OVERRUNS.

AXI4-Lite slave
---------------

The slave handles one access at a time, with 12-bit byte addresses and 32-bit
data. Only word accesses are meaningful: ``axi_wstrb`` is ignored and every
write writes the whole word. The low two address bits are ignored.

- A write is accepted when both its address and its data have been taken.
  The slave may take ``axi_awvalid`` and ``axi_wvalid`` at different edges.
- When a read and a write wait together, their order is free. Each access is
  answered exactly once, in the order in which it was served, unless an AXI
  reset drops it.
- ``axi_bresp`` and ``axi_rresp`` are OKAY (0). An access whose handshake
  edge is edge k-1 of a core reset or later is answered SLVERR (2); a read
  then returns 0 and a write has no lasting effect (Transfers that meet a
  reset).
- An OKAY response means that the access was performed and still stands in
  the cycle in which the response shows: a written value is in its register,
  and read data are the register's value.
- Unmapped addresses read 0 and ignore writes, with OKAY.
- Every ready output is low while either domain is in reset and during the
  clearing sweep (specification, Resets).

An access is accepted at its *handshake edge* H, the ``aclk`` edge that
completes its address handshake (a read) or the later of its address and data
handshakes (a write). Counted in ``clk`` edges:

===== =====================================================================
Edge  Event
===== =====================================================================
H+2   A write of CONTROL, DELTA_V, PROFILE[k] or FLOW_SELECT, or a W1C of
      IRQ_STATUS bits 1 and 2, acts (the next ``aclk`` edge).
H+2   A read of a core register samples the value that edge H+1 loaded.
H+4   A write of IRQ_ENABLE or a W1C of IRQ_STATUS bit 0 (CORE_RESET)
      acts (the second ``aclk`` edge).
H+4   ``axi_bvalid`` or ``axi_rvalid`` rises.
===== =====================================================================

Registers
---------

Bits outside a register's fields read 0 and ignore writes (CONTROL above bit
P-1, DELTA_V 31:16, IRQ_ENABLE 31:4, PROFILE 31:20, FLOW_SELECT 31:10).

Global registers:

======= ================= ====== ========== ================================================
Offset  Name              Access Reset      Content
======= ================= ====== ========== ================================================
0x000   ID                RO     0x45435301 block identifier
0x004   CONFIG            RO     P          bits 2:0: pipeline count
0x008   CONTROL           RW     0          bit p: pipeline p enabled (core reset clears)
0x00C   DELTA_V           RW     0x40       bits 15:0: virtual time advance per credit
0x010   IRQ_STATUS        W1C    see below  interrupt causes
0x014   IRQ_ENABLE        RW     0x1        bit i enables cause i onto ``irq``
0x018   HEAP_PARITY_COUNT RO     0          signed-off block: reserved, reads 0.
                                            ECO version: leaf entries that failed their
                                            parity check, all heaps and pipelines, 32 bits,
                                            wraps at 2^32, not cleared by a read
======= ================= ====== ========== ================================================

IRQ_STATUS bits, each set by its event and cleared by writing 1:

=== ============== ============== ===================================================
Bit Name           Domain, reset  Set by
=== ============== ============== ===================================================
0   CORE_RESET     AXI, aresetn   each ``aclk`` cycle with the AXI slave out of reset
                                  and the core in reset in either of its two ``clk``
                                  cycles
1   STATUS_PARITY  core, rst_n    a status message dropped for parity, any pipeline
2   STROBE_OVERRUN core, rst_n    a strobe dropped as less than 4 cycles after the
                                  last one taken, any pipeline
3   HEAP_PARITY    none (ECO      signed-off block: reserved, reads 0. ECO version:
                   version: core, a leaf entry that failed its parity check, any heap
                   rst_n)         or pipeline
=== ============== ============== ===================================================

``irq`` rises at the first ``aclk`` edge after an enabled bit of IRQ_STATUS
is set, and stays high while any enabled bit is set. IRQ_ENABLE is in the AXI domain and is cleared to
its reset value by ``aresetn`` only.

Pipeline ``p`` has a window at ``0x100 * (p + 1)``:

======= =============== ====== ======= =========================================================
Offset  Name            Access Reset   Content
======= =============== ====== ======= =========================================================
0x00    PIPE_STATUS     RO     0       bit 0: sweep in progress; bit 1: runnable
0x04    VTIME           RO     0       bits 19:0: ``V``
0x08    CREDITS         RO     0       credits issued, wraps at 2^32
0x0C    EMPTY_STROBES   RO     0       strobes that found no credit
0x10    PARITY_DROPS    RO     0       status messages dropped for parity
0x14    OVERRUNS        RO     0       strobes dropped as overruns
0x40+4k PROFILE[k]      RW     0x40    bits 19:0: finish tag increment of profile k, k = 0..15
0x80    FLOW_SELECT     RW     0       bits 9:0: flow; a write starts a flow-table read
0x84    FLOW_RECORD     RO     0       bit 31: read done; bits 25:0: the record
======= =============== ====== ======= =========================================================

The heap parity check of the ECO version, its counting and its timing are in
the specification (Heap parity (ECO version)).

Core registers are cleared by a core reset. Counters saturate at no value;
they wrap. Reads of VTIME and the counters return the value at the core edge
at which the read is performed.

Where requests meet
-------------------

============================================= ===============================================
Meeting                                       Outcome
============================================= ===============================================
Read and write of one register waiting        order free; the read returns the old or the
together on AXI                               new value
W1C write and a new event on one IRQ bit in   the event wins; the bit stays set
one cycle                                     (bit 3 in the ECO version too)
Heap parity count and a read of               the read returns the value before the
HEAP_PARITY_COUNT at one edge (ECO version)   count; the next read shows it
Status message and a discard on one flow      different cycles; the discard (slot cycle)
                                              and the message (apply cycle) act in cycle
                                              order (specification, Slot rules)
Two flow-table accesses on one macro          never: fixed frame (specification, Flow
                                              table)
Strobe and an admission in one slot           both: the grant takes F's removal, the
                                              admission F's insertion
Admission and a move in one slot              the admission goes first; the move waits
FLOW_SELECT read and a status message on the  order free; the read waits for an edge
same pipeline                                 that the message leaves free on its macro
PROFILE or DELTA_V write and a slot that      the old or the new value; software changes
uses it                                       them while the pipeline is disabled
CONTROL enable write and a strobe             a strobe counts only from the first runnable
                                              cycle
============================================= ===============================================

Transfers that meet a reset
---------------------------

These tables give the one outcome of every transfer that meets a reset. For
the core reset, k is the first ``clk`` edge that samples ``rst_n`` low and m
the first that samples it high again, and every edge and cycle is counted in
``clk``. For the AXI reset, k and m are the same edges of ``aresetn`` and
counted in ``aclk``. H is the handshake edge of an access (AXI4-Lite slave).
The tables hold for resets of any length from the minimum of 4 cycles.

A core reset comes in one of two alignments to ``aclk``. In alignment A edge
k is an ``aclk`` edge, in alignment B edge k+1 is. Since ``rst_n`` is
asynchronous and passes a two-flop synchronizer, software can not choose the
alignment, and it can not tell which of the two edges that bracket the
reset's arrival an access took. An access in flight when a core reset comes
may therefore get either answer of its alignment pair below (OKAY at k-2 or
SLVERR at k-1, for example), and both answers are true: OKAY shows before the
core registers clear at edge k+3, SLVERR stands for a write that did not
stay. The CORE_RESET bit tells software to restore its core registers in
either case.

Core reset and an AXI access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI readies are low from cycle k+2 (A) or k+3 (B), so H is at most k+2 or
k+3. A write whose address or data alone was taken by then keeps that half in
the AXI slave through the reset and the sweep; the write is accepted at the
first handshake edge after the sweep, with the outcome of the last row.

========= ===== ======== ========== ======================================================
H         Align Response Shows from Registers afterwards
========= ===== ======== ========== ======================================================
≤ k-3     B, A  OKAY     H+4        Core registers: reset value. IRQ_ENABLE: the written
                                    value. CORE_RESET: 1, set again by the reset. A read
                                    returns the value that edge H+1 loaded.
k-2       A     OKAY     k+2        As above.
k-1       B     SLVERR   k+3        The write has no effect: core registers reset value,
                                    IRQ_ENABLE unchanged, CORE_RESET 1. A read returns 0.
k         A     SLVERR   k+4        As for k-1.
k+1       B     SLVERR   k+5        As for k-1.
k+2       A     SLVERR   k+6        As for k-1. Last handshake in alignment A.
k+3       B     SLVERR   k+7        As for k-1. Last handshake in alignment B.
≥ m+261   A, B  OKAY     H+4        The first handshake after the sweep. The write
                                    stands, and a read returns the register's value (core
                                    registers at their reset values).
========= ===== ======== ========== ======================================================

The first handshake after a core reset is at edge m+261 when m is not an
``aclk`` edge and at m+262 when it is, for an access whose valid is high by
then. In the first rows, H ≤ k-3 falls in alignment B at k-3 and in A at
k-4 or earlier.

AXI reset and an AXI access
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI readies are low from cycle k+1, so H is at most k+1. The AXI logic
clears at edge k+3: a response valid shows in cycle k+2 at the latest and is
low from cycle k+3 whether or not it was taken. A write whose address or data
alone was taken by edge k+1 is dropped with no effect and no response.

========= ======== ========== ==============================================================
H         Response Shows from Registers afterwards
========= ======== ========== ==============================================================
≤ k-1     OKAY     H+2        Core registers: the written value. IRQ_ENABLE and CORE_RESET:
                              reset values (1 and 0).
k         OKAY     k+2 only   As above. The response shows for one cycle.
k+1       none     -          Core registers: the write was performed and stands. A write
                              of IRQ_ENABLE or CORE_RESET is lost in the reset.
m+4       OKAY     m+6        The write stands. This is the first handshake for a write
                              whose valids rise in cycles m to m+3 and for a read whose
                              valid rises in cycles m to m+2.
========= ======== ========== ==============================================================

An AXI reset leaves the status and strobe ports, scheduling and the core
registers as they were.

Both resets
~~~~~~~~~~~

An access whose handshake edge is ``aclk`` edge k+1 of the AXI reset or later
gets no response. Any other access gets the response that the core reset
alone gives it (first table, with the core reset's own k), and that response
shows by ``aclk`` cycle k+2 of the AXI reset. Both domains hold their reset
values afterwards. CORE_RESET then reads 1 only if the core is still in reset
in an ``aclk`` cycle in which the AXI slave is already out of it, and 0 when
the AXI reset ends last. The first handshake is the later of the two first
handshakes of the resets alone.

Core reset and a status message
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``status_ready`` is low from cycle k+1, so the last message is accepted at
edge k+1. A message is applied in the first apply cycle (``φ`` = 1) after its
acceptance if that cycle is cycle k or earlier, and is otherwise discarded
unapplied. The reset clears everything that the messages did (flow state,
PARITY_DROPS and the interrupt bits).

========== =================================== ==========================================
``φ`` in   Last message applied (accepted at,  Message accepted and discarded
cycle k    applied in)                         (accepted at)
========== =================================== ==========================================
0          k-5, k-3                            k-1
1          k-2, k                              none
2          k-3, k-1                            k+1
3          k-4, k-2                            k
========== =================================== ==========================================

After the reset CONTROL is 0, and ``status_ready`` stays low until a CONTROL
write enables the pipeline. With ``status_valid`` held high, the first
message is then accepted at edge H+3 of that write.

Core reset and a credit-slot strobe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A strobe sampled at edge n gets its credit (with a live key in the pipeline)
as follows. No credit shows after cycle k+2, and the strobe counters read 0
after the reset.

==================== ===========================================================
n                    Outcome
==================== ===========================================================
k-2 or earlier       Credit as usual, in cycle k+2 at the latest.
k-1                  Credit in cycle k+2 if ``φ`` is 0 or 2 in cycle k (a slot
                     cycle); none if ``φ`` is 1 or 3.
k or later           Ignored: no credit, no overrun, no count.
==================== ===========================================================

After the reset strobes are ignored until a CONTROL write enables the
pipeline, and they find no credit until messages turn flows on again.

Four-pipeline derivative
------------------------

``ecs_x4`` has the ports of the block at ``P`` = 4, with no parameter, and
the registers of the ECO version. It differs in these points only:

==================== ==================================================================
Item                 ``ecs_x4``
==================== ==================================================================
Pipelines            4: CONFIG reads 4, pipeline windows at 0x100, 0x200, 0x300, 0x400,
                     CONTROL bits 3:0
HEAP_PARITY_COUNT,   as in the ECO version
IRQ_STATUS bit 3
scan_in, scan_out    34 bits: chain ``8p + c`` is chain ``c`` of pipeline ``p``'s slice,
                     chain 32 the top's ``clk`` registers, chain 33 its ``aclk``
                     registers
IRQ_STATUS bits 1    set one ``clk`` edge later than in ``ecs`` (below)
and 2
==================== ==================================================================

The status-parity and strobe-overrun events are registered at the slice
boundary. Where ``ecs`` sets STATUS_PARITY or STROBE_OVERRUN at ``clk`` edge
``e``, ``ecs_x4`` sets it at edge ``e+1``, and a read of IRQ_STATUS shows it
from that edge on. ``irq`` rises at the first ``aclk`` edge after the bit is
set, as in ``ecs``. When ``e+1`` is an ``aclk`` edge, ``irq`` therefore rises
one ``aclk`` cycle later than in ``ecs``, and otherwise at the same ``aclk``
edge. A clearing write that meets the event is judged at edge ``e+1``: the
bit stays set when the write acts at that edge. PARITY_DROPS and OVERRUNS
count at edge ``e`` as in ``ecs``. HEAP_PARITY (bit 3) and
HEAP_PARITY_COUNT keep the ECO version's cycles, since the pipeline already
registers the parity count.

Every other port and register behaves cycle for cycle as in ``ecs`` at four
pipelines with the ECO, the outcomes of Where requests meet and Transfers
that meet a reset included.
