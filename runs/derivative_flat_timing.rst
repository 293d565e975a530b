Flat timing of the derivative
=============================

The top's sign-off times the slices by their Liberty views, so it leaves out
the paths inside the slices and whether the levels' budgets agree. ``make
flat-timing`` reads the top's final netlist with the four slice netlists,
each copy's parasitics under its instance (``read_spef -path``), and the
top's constraints, with the SRAM derate of the slice's constraints added. It
times setup at SS and hold at FF in both modes, one corner a session, and
fails on negative slack or a missing report. ``make flat-timing-test`` cuts
the core clock to 600 ps and must see the check fail.

Runs
----

flat-1 read x4-be-5 with the slice of slice-be-2, whose constraints then
gave every control input 300 ps. flat-2 read x4-be-7 with slice-be-4, after
the slice's budgets were set from flat-1.

=============================== ================= =================
Figure (ps)                     flat-1            flat-2
=============================== ================= =================
Setup, func, SS                 -19.7             +6.5
Hold, func, FF                  +13.5             +13.9
Setup, shift, SS                +701.7            +676.1
Hold, shift, FF                 +13.5             +13.9
=============================== ================= =================

flat-1's worst setup path ends at a clock-gate enable inside ``u_slice[1]``
(``clockgate$_643/ENA``). The slice's own sign-off (slice-so-2) missed on
its input ports by 53.5 ps at that time. flat-2's worst ends at
``u_slice[1]/clockgate$_184/ENA`` from ``status_valid[1]``, and its worst
hold at a scan input of F's level-2 keys in ``u_slice[3]``.

Budgets from flat-1
-------------------

The first budgets assumed that the top's registers fire at the slices' mean
register clock and gave control inputs 300 ps. A probe of flat-1 read the
arrival at each slice pin against the mean clock arrival of that slice's
registers (about 396 ps at SS, 226 ps at the slice's clock pin and 170 ps
inside). The top's tree clocks its own registers about as late as the
slices', so the inputs came in far earlier than the budgets allowed:

=============================== ================ ================
Slice input (worst copy)        Arrival (ps)     Budget set
=============================== ================ ================
rst, quiesce, sweep, enable,    at most 162      200
phase, delta_v, reg_addr
reg_req, reg_write, reg_wdata   at most 218      250
strobe                          at most 294      350
status_valid, status_data       at most 375      420
=============================== ================ ================

With these budgets the slice closed (run record Slice port budgets), and
flat-2 passes with the top's tree rebuilt on the new slice views. The probe
was a one-off script run in the flat session; its figures come from the
arrival of the latest edge at each pin and a mean over up to 3,000 register
clock pins of each copy, and are not rerun by any target.

Not checked
-----------

The flat check times only the final layouts with the flow's own
parasitics; placed timing across the levels before routing is not timed
flat. The worst path of each group is reported, and the report lists the ten
worst ends of each group.
