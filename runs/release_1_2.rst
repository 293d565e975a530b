Release 1.2
===========

Release 1.2 is a functional release on release 1.1's outline, pins and
macro placement. It states one outcome for every transfer that meets a
reset and changes the AXI slave where it answered otherwise (run record
Responses at a core reset), makes the bench fail by its exit status and
pass in the four-state simulator, brings the unit benches up to the
specification and into CI, adds the access-frame check of the macros, which
catches mutant 18, and frees only the wired nets that the ECO's new pins
need (run record ECO rerouted nets). Both levels were rebuilt from the new
RTL and signed off again.

Block rebuilt
-------------

The only RTL change is in the AXI slave (``core_kept``). The block built from
it in the project folder (backend-11, commit 701f96f, the flow unchanged)
came out as follows, against release 1.1's signoff-9 and its own rebuild
recovery-5. Sign-off figures are from a subset run (``--only
slack,clocks,electrical,parasitics,corners``) on backend-11's layout.

================================ ================== ==================
Figure                           Release 1.1        backend-11
================================ ================== ==================
Flow's setup at SS               +30.9 ps           +27.1 ps
Flow's hold at FF                +12.6 ps           +11.7 ps
Standard cells, routed           96,948             95,735
Sign-off setup, func, SS         +38.6 ps           +38.0 ps
Sign-off hold, func and shift FF +12.0 ps           +12.8 ps
Sign-off hold, shift, SS         +24.8 ps           +28.3 ps
Clock-pin slew at TT             41.9 ps            43.7 ps
Port-register skew               11.2 ps            11.2 ps
================================ ================== ==================

Setup at SS is 0.6 ps below release 1.1's. The slave's change is a few
gates, but synthesis and placement start from a different netlist, and the
flow's worst path now runs from F's ``op4_position[0]`` in pipeline 0 to the
write data of a level-3 macro (``wd_in[33]``), through four hold buffers
that the macro's late clock asks for at FF. No constraint or margin was
changed to win the 0.6 ps back, and the block keeps 38 ps at SS.

ECO rebuilt
-----------

The ECO was rebuilt on backend-11's routed database. Four causes were found
and mended in turn, each at the ECO stage.

- eco-27 (commit cac61ee): with the new route stage, one router fault was
  left after the third call, an M4 minimum-area fault on net ``_017636_``
  boxed in by held wires. The stage now frees the held nets whose guides pass
  within 1 um of a fault left by the third call, for up to two more calls
  (b4bdab1). On eco-28 the fourth call freed 51 nets and routed clean.
- eco-28: the patch copied 1,292 cells, 118 more than on release 1.1,
  although the same 33 registers, 61 new registers and 16 macro pins
  changed. Synthesis of the patched RTL at the default effort gave larger
  cones on the new netlist. Low effort copied 1,174 (high 1,361, the
  highest 1,356), so the ECO's synthesis moved to low effort (ecd9de7).
  eco-29: 1,412 cells added by sign-off's count.
- eco-29: sign-off's setup at SS was +16.1 ps, on a start path from F's
  ``leaf_entries[6]`` in pipeline 1 to ``level4_word_count[8]``. The ECO's
  hold repair had put a buffer on that flop's output net, which also feeds a
  new parity tree, and took 33 ps from the path (37.6 ps on the block,
  4.1 ps in the ECO, by the stage's own timing). Hold repair now keeps the
  stage's setup margin (367b5b7). eco-30: +17.2 ps at sign-off.
- eco-30: the worst path was new, from a leaf macro's read data through the
  parity tree to ``parity_error``, repaired only to the routed margin of
  10 ps (+10.1 ps in the stage). The routed margin of the new cells rose to
  25 ps (e8fd401). eco-31: +26.1 ps at sign-off.

================================ ============ ======= ======= ======= =======
Figure (sign-off subsets)        signoff-10   eco-29  eco-30  eco-31  bound
================================ ============ ======= ======= ======= =======
Cells added                      1,397        1,414   1,412   1,412   1,500
Nets rerouted                    3,722        3,219   3,203   3,203   4,000
Setup, func, SS                  +22.6 ps     +16.1   +17.2   +26.1   0
Hold, func and shift, FF         +12.0 ps     +12.8   +12.8   +12.8   0
Hold, shift, SS                  +24.9 ps     +28.4   +28.4   +28.4   0
================================ ============ ======= ======= ======= =======

The subsets were ``--only slack,electrical,frozen,goals``. Frozen,
electrical and slack passed on each; goals failed only on the four figures
that the subset does not make (the bench figures and the die area).
