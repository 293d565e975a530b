Heap parity ECO
===============

The heap parity change is applied as a functional ECO to the signed-off
routed database of signoff-5 (commit 20cef16), with ``make eco``. The
patched RTL is synthesized with the block's own script and settings, and
``scripts/eco_patch.py`` compares it with the routed netlist. Both netlists
are simulated on 4,096 random vectors from shared values at every register,
macro output and input port, and a register, macro input or output whose
next state differs is changed. Its cone is copied from the new netlist,
except where a routed net of the same signature and the same support can
stand for a new net. Gates left without a load are removed.

Patch
-----

================================= =======
Item                              Count
================================= =======
Registers added                   61
Registers with a new next state   33 (``global_rdata`` and ``irq``)
Leaf macro write pins changed     16 (``wd_in[127:124]`` of four macros)
Cells copied from the new netlist 1,102
Routed nets reused                1,074
Dead cells removed                51
================================= =======

The 61 new flops are scan flops appended to chain 16 (now 505 flops, listed
in ``build/eco/route/scan_chains.txt``), with scan enable from the nearest
buffer of the scan enable tree, and are clocked from the last nets of the
tree nearest to them.

Runs
----

Each stage run took about 2.5 minutes from synthesis to GDS (patch 20 s,
edit and routing 59 s, fill and views 12 s, GDS merge about 60 s).

====== ================================================= ========= ========= ===== ============
Run    Change                                            WNS (ps)  Hold (ps) Added Sign-off
====== ================================================= ========= ========= ===== ============
eco-1  start cells held during setup repair              -83.4     +13.3     1,311 -
eco-2  untouched nets held as well                       -10.9     +11.6     1,039 -
eco-3  buffer and inverter outputs not reused            +14.9     +11.6     1,358 hold -2.6
eco-4  hold repaired at 25 ps                            +9.5      +11.7     1,431 hold -2.6
eco-5  new flops only on the tree's last nets            +10.3     +11.6     1,405 hold -1.2
====== ================================================= ========= ========= ===== ============

WNS and hold are the flow's own figures after extraction at SS and FF.

In eco-1 the parity trees at the spare write bits reused nets behind the
routed design's hold buffers and missed by 83 ps. Without held nets, setup
repair buffered 239 old nets whose paths the routed layout meets, since the
placement estimates read them a few picoseconds short. Sign-off's slack check
then found one scan link, from ``irq_status[3]`` to ``heap_parity[3]``,
2.6 ps short of hold at FF in both modes (``/var/cache/wt-ecoflow-so-slack``
and ``-so-slack2``). The first flop had been hung on a tree net that also
feeds tree buffers, 43 ps ahead of the second, and the repair's estimate had
not seen the miss. New flops now take the last nets of the tree only.

On eco-5 sign-off's slack check (``/var/cache/wt-ecoflow-so-slack3``) reads
setup +19.8 ps at SS, and hold 1.2 ps short at FF on another new scan link,
from ``u_pipe[0].u_pipeline.u_eheap.parity_error[0]`` to ``parity_error[3]``,
in both modes. The ECO's own report reads hold +11.6 ps, since its func
constraints leave scan inputs untimed, and its shift repair at a 25 ps margin
works on placement estimates of the clock tree. The miss is open.

Open items
----------

- The floorplan check fails on the ECO's DEF: utilization is 64.1% against
  the frozen outline's 63% (a band of one point). The macros and pins pass.
  The added logic accounts for the 0.9 points over the signed-off 63.2%.
- Equivalence (``make eco-equivalence``) on the eco-3 netlist ended
  INCONCLUSIVE (exit 2) after 2,400 s, so it fails. eqcheck paired 941
  registers with nothing and found no partner for 256 clock gates, such as
  ``clockgate$_1``: the routed netlist keeps the clock gates of the first
  synthesis, whose numbering differs from the hints of the ECO's synthesis.
  The eco-5 netlist was not checked.
- Sign-off's frozen check (``/var/cache/wt-ecoflow-so-frozen``) passes
  ports, pins, pin order and outline, and fails placement with 66 changes:
  the 51 dead cells that the patch removes (``remove`` lines of
  ``build/eco/patch/patch.txt``) and 15 start cells shifted by 0.05 to
  0.11 um, such as ``_077616_``. Neither is listed under except yet. Its
  figures are 1,405 cells added, 51 removed, 0 resized, 15 moved and 3,169
  nets rerouted, over the configuration's own bound of 2,000 (goals not
  run).
- Sign-off's slack check fails on eco-5 (hold -1.2 ps on one scan link).
- Sign-off's electrical, drc and lvs checks were not run on the ECO.
