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
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ROUTED_HOLD_MARGIN

eco_rtl = $(ECO_SRC)/rtl/ecs_pkg.sv $$(ls $(ECO_SRC)/rtl/*.sv | grep -v '/ecs_pkg\.sv$$')

.PHONY: eco eco-synth eco-gds eco-equivalence eco-check-floorplan eco-scan-shift

eco: $(ECO_FINAL).def $(ECO_FINAL).gds
eco-synth: $(ECO_SYNTH)
eco-gds: $(ECO_FINAL).gds
eco-equivalence: $(ECO)/equivalence/report.json

# SYNTHESIS
$(ECO_SYNTH): $(ECO_PATCHED) $(SDC_FUNC) tools/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	$(TIME) $(SYNTH_RUN) $(@D) $(SDC_FUNC) $(eco_rtl) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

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
# of the notch's inner corner, and hold the wires there and away from new
# cells. New flops are
# appended to a chain and listed in $(ECO)/route/scan_chains.txt. The first route is extracted in a
# session of its own, and hold on the new nets is repaired on those wires
# before a second incremental route.
ECO_FIRST_ROUTE = $(ECO)/route/$(DESIGN_NAME)_first
$(ECO_ROUTED): $(ROUTED_ODB) $(ECO_PATCH) $(BACKEND_SESSION) flow/eco_corner.tcl flow/eco_edit.tcl flow/eco_route.tcl \
    flow/eco_extract.tcl flow/eco_hold.tcl $(SDC_FUNC) $(SCAN_CHAIN_LIST)
	rm -rf $(@D)
	mkdir -p $(@D)
	STAGE_INPUT=$(ROUTED_ODB) STAGE_OUTPUT=$(ECO_FIRST_ROUTE) STAGE_STEPS="flow/eco_corner.tcl flow/eco_edit.tcl flow/eco_route.tcl" CLOCK_TREE_BUILT=1 \
	  SDC_FILE=$(SDC_FUNC) REPORTS_DIR=$(@D) ECO_PATCH=$(ECO_PATCH) ECO_CHAIN_LIST=$(SCAN_CHAIN_LIST) \
	  ECO_CHAIN_OUT=$(@D)/scan_chains.txt ECO_NEW_NETS=$(@D)/new_nets.txt \
	  $(TIME) $(PNR_RUN) -log $(@D)/route.log $(BACKEND_SESSION) > /dev/null 2>&1 || (tail -20 $(@D)/route.log; false)
	cp $(@D)/summary.rpt $(@D)/summary_first.rpt
	grep -qx 'router violations 0' $(@D)/summary_first.rpt
	STAGE_INPUT=$(ECO_FIRST_ROUTE).odb STAGE_STEPS=flow/eco_extract.tcl CLOCK_TREE_BUILT=1 SDC_FILE=$(SDC_FUNC) \
	  ECO_SPEF=$(ECO_FIRST_ROUTE).spef \
	  $(PNR_RUN) -log $(@D)/extract.log $(BACKEND_SESSION) > /dev/null 2>&1 || (tail -20 $(@D)/extract.log; false)
	STAGE_INPUT=$(ECO_FIRST_ROUTE).odb STAGE_OUTPUT=$(basename $@) STAGE_STEPS="flow/eco_corner.tcl flow/eco_hold.tcl flow/eco_route.tcl" \
	  CLOCK_TREE_BUILT=1 SDC_FILE=$(SDC_FUNC) REPORTS_DIR=$(@D) ECO_SPEF=$(ECO_FIRST_ROUTE).spef ECO_NEW_NETS=$(@D)/new_nets.txt \
	  $(PNR_RUN) -log $(@D)/hold.log $(BACKEND_SESSION) > /dev/null 2>&1 || (tail -20 $(@D)/hold.log; false)
	cat $(@D)/eco_summary.rpt $(@D)/summary.rpt
	grep -qx 'router violations 0' $(@D)/summary.rpt
	grep -qx 'antenna violations 0' $(@D)/summary.rpt
	grep -qx 'unrouted nets 0' $(@D)/summary.rpt

# FILL AND FINAL VIEWS
$(ECO_FINAL).def: $(ECO_ROUTED) $(BACKEND_SESSION) flow/finish.tcl flow/stage_report.tcl $(SDC_FUNC)
	rm -rf $(@D)
	mkdir -p $(@D)
	STAGE_INPUT=$(ECO_ROUTED) FINAL_OUTPUT=$(ECO_FINAL) STAGE_STEPS="flow/finish.tcl flow/stage_report.tcl" CLOCK_TREE_BUILT=1 \
	  SDC_FILE=$(SDC_FUNC) REPORTS_DIR=$(@D) \
	  $(TIME) $(PNR_RUN) -log $(@D)/final.log $(BACKEND_SESSION) > /dev/null 2>&1 || (tail -20 $(@D)/final.log; false)
	cat $(@D)/summary.rpt

$(ECO_FINAL).odb $(ECO_FINAL).v $(ECO_FINAL).spef: $(ECO_FINAL).def ;

$(ECO_FINAL).gds: $(ECO_FINAL).def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(ECO_FINAL).def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ \
	  > $(@D)/gds.log 2>&1 || (cat $(@D)/gds.log; false)
	cat $(@D)/gds.log

# CHECKS
# The ECO's final netlist against the patched RTL, with the hints of its
# own synthesis. The budget fits a CI run.
ECO_LEC_WALL_S = 900
$(ECO)/equivalence/report.json: $(ECO_FINAL).v $(ECO_SYNTH)
	LEC_SCAN=1 LEC_CLOCK_GATES=as_enables LEC_WALL_S=$(ECO_LEC_WALL_S) $(LEC_RUN) $(@D) $(ECO_FINAL).v $(ECO)/synth/hints $(eco_rtl)

# Macros must stand where the signed-off floorplan put them.
eco-check-floorplan: $(ECO_FINAL).def
	python3 scripts/check_floorplan.py $(ECO_FINAL).def

eco-scan-shift: $(CELL_MODELS) $(ECO_FINAL).v
	$(call scan_shift,$(ECO_FINAL).v,$(ECO)/route/scan_chains.txt,$(ECO)/netsim)
