Responses at a core reset
=========================

The AXI slave of release 1.1 answered OKAY to an access with its handshake at
``clk`` edge k-1 of a core reset, where k is the first edge that samples
``rst_n`` low. That handshake exists when edge k+1 falls on ``aclk``
(alignment B). The response is formed in cycle k+2 with the core in reset and
shows from cycle k+3, after the core registers cleared at edge k+3.

Cause
-----

``bus_done`` is set when the core takes a request and cleared only by the
core reset, at edge k+3. A request taken in cycle k-1 finds it still set in
cycle k+2, where the response samples it. A write of a core register acted at
edge k+1 and was cleared at k+3, the edge at which its OKAY appeared. A W1C of
CORE_RESET answered OKAY left the bit set, since a core reset cycle wins over
the clearing write. The interface answered SLVERR for an access during which
the core was in reset (design review, T1).

Fix
---

The slave also answers SLVERR, returns 0 and skips its own register writes
when ``core_reset`` is high in the response cycle. ``core_reset`` already
covers both ``clk`` cycles of an ``aclk`` cycle, so the response now needs the
core out of reset from the handshake to the response edge. An OKAY then shows
by cycle k+2 at the latest, while the access still stands. The ECO patch was
moved to the new line numbers and applies with ``--fuzz=0``.

A probe testbench drove a read and a write (address and data together,
address first and data first) of DELTA_V, PROFILE[15], CONTROL, FLOW_SELECT,
IRQ_ENABLE and IRQ_STATUS against each reset alone and both together, in both
alignments, with handshakes from k-3 to k+3 and after the reset, at core
lengths of 4, 5 and 8 cycles and AXI lengths of 4 and 6. It was run in
Verilator on the old and the new slave and is not kept in the repository.
The only differences were the cases of T1:

====================================== ================== ===================
Case (alignment B, handshake at k-1)   Release 1.1        Now
====================================== ================== ===================
Read of DELTA_V                        OKAY, old value    SLVERR, 0
Write of DELTA_V, PROFILE, CONTROL,    OKAY, reset value  SLVERR, reset value
FLOW_SELECT or a core IRQ_STATUS bit   afterwards         afterwards
Write of IRQ_ENABLE                    OKAY, new value    SLVERR, old value
W1C of CORE_RESET                      OKAY, bit set      SLVERR, bit set
Both resets, core edge one ``clk``     OKAY               SLVERR
edge after the AXI reset's
====================================== ================== ===================

Every other outcome, including every AXI reset case and the status and strobe
cases, was the same. The outcomes are tabulated in the interface (Transfers
that meet a reset).

Bench
-----

The eleven bench runs in Verilator (``tests/unit/run_bench.sh``) on this RTL:
ten pass with the figures of release 1.1 (credit and status interval 4.000,
latency 5, wf2q 296, short flows 0, equal start 0). ``meetings`` fails on the
one case that encoded the old answer:

.. code-block:: text

   ERROR cycle 1661: CORE_RESET W1C, first reset cycle seen 0 clk cycles after
   the write acts: handshake at edge 1643, response 2, intended edge 1643 and OKAY

That write has its handshake at edge k-1 and now gets SLVERR, and the bit
stays set as before. The check stayed as it was, a listed miss, until the
bench took the stated outcomes (commit a7ffee9, written apart from the RTL
change): from then on all eleven runs pass, and the release 1.1 slave fails
``reset_crossing`` with 16 errors and ``meetings`` with 2 (test plan, Checks
seen to fail).

The ECO's patched RTL (``make eco-src``) lints in Verilator with the same
warnings as before, and ``make eco-bench`` passes 13 of its 14 runs, the
three injection runs among them. Its ``meetings`` run fails on the same line.

Not run: synthesis, the layout, equivalence, sign-off and the four-state
simulator.
