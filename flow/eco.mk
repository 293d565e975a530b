# FUNCTIONAL ECO
# The patched RTL is synthesized as the block was, and the cones of the
# registers and macro pins whose next state changed are copied into the
# signed-off routed database. Nothing upstream of it is built again.
ECO = $(BUILD)/eco
ECO_SRC = $(BUILD)/eco/src
ECO_PATCHED = $(ECO_SRC)/ecs_tb.f
ECO_SYNTH = $(ECO)/synth/$(DESIGN_NAME).v
ECO_START = $(ECO)/start/$(DESIGN_NAME)_start.v
ECO_PATCH = $(ECO)/patch/patch.txt
ECO_ROUTED = $(ECO)/route/$(DESIGN_NAME)_routed.odb
ECO_FINAL = $(ECO)/final/$(DESIGN_NAME)_final
ECO_SIGNOFF_CONFIG = signoff/ecs_eco.toml
# New loads on old nets cost their paths 10 to 20 ps after routing that
# placement estimates do not show, so the ECO's setup repair keeps a wider
# margin than the routing stage's.
# The scan links between new flops are short, and sign-off read one 14 ps
# worse in hold than the repair's own estimate at a margin of 10.
ECO_SETUP_MARGIN = 30
ECO_HOLD_MARGIN = 25
ECO_ROUTED_HOLD_MARGIN = 10
# Start nets whose drivers have less setup slack than this on the first
# route's wires get their new loads behind a buffer. The stage's own timing
# read 10 ps worse than sign-off's on the worst such path of eco-16.
ECO_ISOLATE_MARGIN = 10
# Only new loads farther than this from the driver go behind a buffer. On
# the admission-register mend's layout the buffer for a parity inverter 1.6
# um from leaf_entries[114] was legalized 7.8 um away, and the added wire
# cost the flop's paths 29 ps.
ECO_ISOLATE_REACH = 5
# Setup repair of the new cells on the routed wires. At 10 the parity trees
# from the leaf macros to parity_error came out +10.1 ps in the stage and
# +17.2 ps at sign-off (release 1.2), below the margin of the block's paths.
ECO_ROUTED_SETUP_MARGIN = 25
# Start logic on paths under this setup slack may change threshold voltage.
ECO_START_VT_MARGIN = 15
# A new clock gate drives its registers through clock buffers, each with at
# most this many registers. The registers of one gate lie up to 34 um apart
# (eco-17), so a buffer's group is kept small.
ECO_GATE_FANOUT = 4
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ROUTED_HOLD_MARGIN ECO_ISOLATE_MARGIN ECO_ISOLATE_REACH ECO_ROUTED_SETUP_MARGIN ECO_START_VT_MARGIN ECO_GATE_FANOUT

eco_rtl = $(ECO_SRC)/rtl/ecs_pkg.sv $$(ls $(ECO_SRC)/rtl/*.sv | grep -v '/ecs_pkg\.sv$$')

.PHONY: eco eco-synth eco-gds eco-equivalence eco-check-floorplan eco-scan-shift

eco: $(ECO_FINAL).def $(ECO_FINAL).gds
eco-synth: $(ECO_SYNTH)
eco-gds: $(ECO_FINAL).gds
eco-equivalence: $(ECO)/equivalence/report.json

# SYNTHESIS
$(ECO_SYNTH): $(ECO_PATCHED) $(SDC_FUNC) tools/synth.tcl tools/tools.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	$(TIME) $(ECO_SYNTH_RUN) $(@D) $(SDC_FUNC) $(eco_rtl) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	$(SYNTH_LOG_CHECK) $(@D)/synth.log

# START NETLIST
$(ECO_START): $(ROUTED_ODB) flow/eco_start.tcl $(BACKEND_SESSION)
	rm -rf $(@D)
	mkdir -p $(@D)
	STAGE_INPUT=$(ROUTED_ODB) STAGE_STEPS=flow/eco_start.tcl CLOCK_TREE_BUILT=1 SDC_FILE=$(SDC_FUNC) ECO_START_NETLIST=$@ \
	  $(PNR_RUN) -log $(@D)/start.log $(BACKEND_SESSION) > /dev/null 2>&1 || (tail -20 $(@D)/start.log; false)

# PATCH
# The registers, macro pins and outputs whose next state differs between the
# two netlists, and the gates to copy, reuse or remove for them.
$(ECO_PATCH): $(ECO_START) $(ECO_SYNTH) scripts/eco_patch.py
	rm -rf $(@D)
	mkdir -p $(@D)
	$(TIME) python3 scripts/eco_patch.py --old $(ECO_START) --new $(ECO_SYNTH) --lib $(LIB_FILES) \
	  --patch $@ --report $(@D)/patch.rpt > $(@D)/patch.log 2>&1 || (tail -20 $(@D)/patch.log; false)
	cat $(@D)/patch.log

# EDIT, REPAIR AND ROUTE
# Start cells stay where they are. Both routing sessions keep new guides out
# of the notch's inner corner, and hold every wired net but those that new
# pins need. New flops are appended to a chain and listed in
# $(ECO)/route/scan_chains.txt. The first route is extracted in a
# session of its own, and hold on the new nets is repaired on those wires
# before a second incremental route.
ECO_FIRST_ROUTE = $(ECO)/route/$(DESIGN_NAME)_first
$(ECO_ROUTED): $(ROUTED_ODB) $(ECO_PATCH) $(BACKEND_SESSION) flow/eco_corner.tcl flow/eco_edit.tcl flow/eco_route.tcl \
    flow/eco_extract.tcl flow/eco_hold.tcl $(SDC_FUNC) $(SCAN_CHAIN_LIST)
	rm -rf $(@D)
	mkdir -p $(@D)
	STAGE_INPUT=$(ROUTED_ODB) STAGE_OUTPUT=$(ECO_FIRST_ROUTE) STAGE_STEPS="flow/eco_corner.tcl flow/eco_edit.tcl flow/eco_route.tcl" CLOCK_TREE_BUILT=1 \
	  SDC_FILE=$(SDC_FUNC) REPORTS_DIR=$(@D) ECO_PATCH=$(ECO_PATCH) ECO_CHAIN_LIST=$(SCAN_CHAIN_LIST) \
	  ECO_CHAIN_OUT=$(@D)/scan_chains.txt ECO_NEW_NETS=$(@D)/new_nets.txt ECO_NEW_CELLS=$(@D)/new_cells.txt \
	  $(TIME) $(PNR_RUN) -log $(@D)/route.log $(BACKEND_SESSION) > /dev/null 2>&1 || (tail -20 $(@D)/route.log; false)
	cp $(@D)/summary.rpt $(@D)/summary_first.rpt
	grep -qx 'router violations 0' $(@D)/summary_first.rpt
	STAGE_INPUT=$(ECO_FIRST_ROUTE).odb STAGE_STEPS=flow/eco_extract.tcl CLOCK_TREE_BUILT=1 SDC_FILE=$(SDC_FUNC) \
	  ECO_SPEF=$(ECO_FIRST_ROUTE).spef \
	  $(PNR_RUN) -log $(@D)/extract.log $(BACKEND_SESSION) > /dev/null 2>&1 || (tail -20 $(@D)/extract.log; false)
	STAGE_INPUT=$(ECO_FIRST_ROUTE).odb STAGE_OUTPUT=$(basename $@) STAGE_STEPS="flow/eco_corner.tcl flow/eco_hold.tcl flow/eco_route.tcl" \
	  CLOCK_TREE_BUILT=1 SDC_FILE=$(SDC_FUNC) REPORTS_DIR=$(@D) ECO_SPEF=$(ECO_FIRST_ROUTE).spef ECO_NEW_NETS=$(@D)/new_nets.txt ECO_NEW_CELLS=$(@D)/new_cells.txt \
	  $(PNR_RUN) -log $(@D)/hold.log $(BACKEND_SESSION) > /dev/null 2>&1 || (tail -20 $(@D)/hold.log; false)
	cat $(@D)/eco_summary.rpt $(@D)/summary.rpt
	grep -qx 'router violations 0' $(@D)/summary.rpt
	grep -qx 'antenna violations 0' $(@D)/summary.rpt
	grep -qx 'unrouted nets 0' $(@D)/summary.rpt

# FILL AND FINAL VIEWS
$(ECO_FINAL).def: $(ECO_ROUTED) $(BACKEND_SESSION) flow/finish.tcl flow/stage_report.tcl $(SDC_FUNC)
	rm -rf $(@D)
	mkdir -p $(@D)
	STAGE_INPUT=$(ECO_ROUTED) FINAL_OUTPUT=$(ECO_FINAL) STAGE_STEPS=flow/finish.tcl CLOCK_TREE_BUILT=1 \
	  SDC_FILE=$(SDC_FUNC) REPORTS_DIR=$(@D) \
	  $(TIME) $(PNR_RUN) -log $(@D)/final.log $(BACKEND_SESSION) > /dev/null 2>&1 || (tail -20 $(@D)/final.log; false)
	STAGE_INPUT=$(ECO_FINAL).odb STAGE_PARASITICS=$(ECO_FINAL).spef STAGE_STEPS=flow/stage_report.tcl CLOCK_TREE_BUILT=1 \
	  SDC_FILE=$(SDC_FUNC) REPORTS_DIR=$(@D) \
	  /usr/bin/time -v -o $(@D)/report_time.txt $(PNR_RUN) -log $(@D)/report.log $(BACKEND_SESSION) > /dev/null 2>&1 \
	  || (tail -20 $(@D)/report.log; false)
	cat $(@D)/summary.rpt

$(ECO_FINAL).odb $(ECO_FINAL).v $(ECO_FINAL).spef: $(ECO_FINAL).def ;

$(ECO_FINAL).gds: $(ECO_FINAL).def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(ECO_FINAL).def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ \
	  > $(@D)/gds.log 2>&1 || (cat $(@D)/gds.log; false)
	cat $(@D)/gds.log

# CHECKS
# The ECO's final netlist is proven equal to the patched RTL in two steps:
# the ECO's own synthesis against the patched RTL, with that synthesis's
# hints, as the block's synthesis is proven, and then the final netlist
# against that synthesis, with a clock gate standing for its enable. Against
# the patched RTL at once, the job ended INCONCLUSIVE on eco-9 and eco-16
# (registers of the start netlist without partner, 900 s and 1,800 s).
ECO_LEC_WALL_S = 900
$(ECO)/equivalence_synth/report.json: $(ECO_SYNTH)
	LEC_WALL_S=$(ECO_LEC_WALL_S) $(LEC_RUN) $(@D) $(ECO_SYNTH) $(ECO)/synth/hints $(eco_rtl)

$(ECO)/equivalence/report.json: $(ECO_FINAL).v $(ECO)/equivalence_synth/report.json
	LEC_GOLDEN_NETLIST=$(ECO_SYNTH) LEC_CLOCK_GATES=as_enables LEC_WALL_S=$(ECO_LEC_WALL_S) $(LEC_RUN) $(@D) $(ECO_FINAL).v -

# The second step must fail on a final netlist whose irq output buffer is an
# inverter.
.PHONY: eco-equivalence-test
eco-equivalence-test: $(ECO_FINAL).v $(ECO_SYNTH)
	mkdir -p $(ECO)/equivalence_test
	python3 tests/cases/make_bad_netlist.py $(ECO_FINAL).v $(ECO)/equivalence_test/inverted_irq.v --invert-output irq
	! LEC_GOLDEN_NETLIST=$(ECO_SYNTH) LEC_CLOCK_GATES=as_enables LEC_WALL_S=$(ECO_LEC_WALL_S) \
	  $(LEC_RUN) $(ECO)/equivalence_test/work $(ECO)/equivalence_test/inverted_irq.v - > $(ECO)/equivalence_test/check.log 2>&1
	$(LEC_DIFFERS) $(ECO)/equivalence_test/work
	@echo "PASS eco-equivalence-test: the proof failed on the bad netlist"

# Macros must stand where the signed-off floorplan put them. The block's
# listed utilization miss (70.0% routed against the target of 63%) grows by
# the patch's cells: the ECO's layout read 70.9% on recovery-5, so its
# ceiling is listed at 72%, and anything above it fails.
ECO_UTILIZATION_LISTED_MAX = 72
eco-check-floorplan: $(ECO_FINAL).def
	python3 scripts/check_floorplan.py $(ECO_FINAL).def --utilization-listed-max $(ECO_UTILIZATION_LISTED_MAX)

eco-scan-shift: $(CELL_MODELS) $(ECO_FINAL).v
	$(call scan_shift,$(ECO_FINAL).v,$(ECO)/route/scan_chains.txt,$(ECO)/netsim)

# NET COUNT
# The nets that the ECO rerouted, by cause, with the untouched start nets
# among them listed. The total must equal the nets_rerouted figure of
# sign-off's frozen check in ECO_NET_COUNT_SIGNOFF, a run on the same start
# and final layouts (the record run, or a subset with --out).
ECO_NET_COUNT_SIGNOFF = $(BUILD)/signoff-eco/report.json
.PHONY: eco-net-count
eco-net-count: $(ECO_FINAL).def
	mkdir -p $(ECO)/net_count
	python3 scripts/eco_net_count.py --start $(FINAL).def --final $(ECO_FINAL).def \
	  --new-cells $(ECO)/route/new_cells.txt --new-nets $(ECO)/route/new_nets.txt \
	  --fault-nets $(ECO)/route/route_fault_nets.txt --signoff $(ECO_NET_COUNT_SIGNOFF) \
	  --report $(ECO)/net_count/net_count.rpt --untouched $(ECO)/net_count/untouched_nets.txt

# The count must fail on a sign-off report that counted one net more or was
# made from another final layout, and on a list of new cells that names a
# start cell.
ECO_NET_COUNT_TEST = $(ECO)/net_count_test
eco_net_count = python3 scripts/eco_net_count.py --start $(FINAL).def --final $(ECO_FINAL).def \
  --new-nets $(ECO)/route/new_nets.txt --fault-nets $(ECO)/route/route_fault_nets.txt \
  --report $(ECO_NET_COUNT_TEST)/$(1).rpt --untouched $(ECO_NET_COUNT_TEST)/$(1)_untouched.txt
.PHONY: eco-net-count-test
eco-net-count-test: $(ECO_FINAL).def
	mkdir -p $(ECO_NET_COUNT_TEST)
	python3 tests/cases/make_bad_net_count_inputs.py --signoff $(ECO_NET_COUNT_SIGNOFF) --start $(FINAL).def \
	  --new-cells $(ECO)/route/new_cells.txt --out $(ECO_NET_COUNT_TEST)
	! $(call eco_net_count,one_more) --new-cells $(ECO)/route/new_cells.txt \
	  --signoff $(ECO_NET_COUNT_TEST)/report_one_more.json 2> $(ECO_NET_COUNT_TEST)/one_more.log
	grep 'FAIL eco net count: .* rerouted nets counted, sign-off counted' $(ECO_NET_COUNT_TEST)/one_more.log
	! $(call eco_net_count,other_layout) --new-cells $(ECO)/route/new_cells.txt \
	  --signoff $(ECO_NET_COUNT_TEST)/report_other_layout.json 2> $(ECO_NET_COUNT_TEST)/other_layout.log
	grep 'FAIL eco net count: .* was made from another' $(ECO_NET_COUNT_TEST)/other_layout.log
	! $(call eco_net_count,start_cell) --new-cells $(ECO_NET_COUNT_TEST)/new_cells_with_start_cell.txt \
	  --signoff $(ECO_NET_COUNT_SIGNOFF) 2> $(ECO_NET_COUNT_TEST)/start_cell.log
	grep 'FAIL eco net count: .* are not new cells' $(ECO_NET_COUNT_TEST)/start_cell.log
	@echo "PASS eco-net-count-test: the count failed on all three bad inputs"

# OWN CHECKS ON THE ECO
# The block's own scripts, run on the ECO's layout and netlist.
.PHONY: eco-vt-share eco-final-slack-check eco-clock-skew eco-abstract-check eco-four-state eco-function \
  eco-signoff eco-signoff-run

eco-vt-share: $(ECO_SYNTH) $(ECO_FINAL).def
	python3 scripts/slvt_share.py $(ECO_SYNTH)
	python3 scripts/slvt_share.py $(ECO_FINAL).def

eco-final-slack-check: $(ECO_FINAL).def
	python3 scripts/check_slack.py $(ECO)/final/summary.rpt signoff/pending eco_final

eco-clock-skew: $(ECO_FINAL).def scripts/clock_skew.tcl
	SKEW_INPUT=$(ECO_FINAL).odb SKEW_REPORT=$(ECO)/final/clock_skew_check.rpt SDC_FILE=$(SDC_FUNC) \
	  $(PNR_RUN) -log $(ECO)/final/clock_skew_check.log scripts/clock_skew.tcl > /dev/null 2>&1 \
	  || (tail -5 $(ECO)/final/clock_skew_check.log; cat $(ECO)/final/clock_skew_check.rpt; false)
	cat $(ECO)/final/clock_skew_check.rpt

ECO_VIEWS = $(ECO)/views
$(ECO_VIEWS)/$(DESIGN_NAME).lef: $(ECO_FINAL).def $(BACKEND_SESSION) flow/abstract.tcl $(SDC_FUNC)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call write_views,$(ECO_FINAL),$(@D),$(@D))

eco-abstract-check: $(ECO_VIEWS)/$(DESIGN_NAME).lef
	$(call check_abstract,$<,$(ECO_VIEWS))
	cat $(ECO_VIEWS)/abstract.rpt

eco-four-state: $(CELL_MODELS) $(ECO_FINAL).v
	$(call four_state,$(ECO_FINAL).v,$(ECO)/netsim)

# Sign-off's function checks on the patched sources: lock, design, bench,
# mutants and coverage.
eco-function: $(ECO_SRC)/ecs_tb.f
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-eco-function -j 8

# SIGN-OFF OF THE ECO
# Every part runs, and the target fails if any part failed.
ECO_SIGNOFF_PARTS = eco-signoff-run eco-net-count eco-net-count-test eco-check-floorplan eco-vt-share \
  eco-final-slack-check eco-clock-skew eco-abstract-check eco-scan-shift eco-four-state eco-equivalence

eco-signoff:
	$(MAKE) -k $(ECO_SIGNOFF_PARTS)

eco-signoff-run: $(ECO_FINAL).def $(ECO_FINAL).gds $(ECO_SRC)/ecs_tb.f
	signoff run $(ECO_SIGNOFF_CONFIG) --record --out $(BUILD)/signoff-eco -j 4
