# SLICE
# One scheduling pipeline with its leaf parity and its 12 SRAM macros, built
# from the derivative's patched sources.
DESIGN_NAME = ecs_slice
BUILD = $(BUILD_ROOT)/slice
RTL_FILES = $(SLICE_RTL_FILES)
SDC_FUNC = constraints/ecs_slice_func.sdc
SDC_SHIFT = constraints/ecs_slice_shift.sdc
SIGNOFF_CONFIG = signoff/ecs_slice.toml

.DEFAULT_GOAL := synth

# SOURCES
# The patched copy is made by derivative-src, and the synthesis reruns when
# the content of one of the slice's files changes.
SLICE_SOURCES_STAMP = $(HASH)/slice_sources.sha256

$(BUILD)/synth/$(DESIGN_NAME).v: $(SLICE_SOURCES_STAMP)

$(SLICE_SOURCES_STAMP): $(BUILD_ROOT)/derivative/src/ecs_x4_tb.f FORCE
	@mkdir -p $(@D)
	@sha256sum $(SLICE_RTL_FILES) | cmp -s - $@ 2>/dev/null || sha256sum $(SLICE_RTL_FILES) > $@

# SCAN
# Eight chains, all on clk.
SCAN_CHAINS = 8
SCAN_AXI_CHAINS = 0

# EQUIVALENCE
# One clock, and the synchronous reset from the top.
LEC_CLOCKS = clk
LEC_RESET = rst: 1
export LEC_CLOCKS LEC_RESET

# STEPS
# The input buffers that placement puts at the ports stay through every
# repair.
PLACE_STEPS = tools/keep_port_buffers.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/place.tcl
PLACE_LEGAL_REPAIR = 0

# NETLIST SIMULATION
# The scan shift drives the slice's ports, with the derivative's macro models.
SCAN_SHIFT_DEFINES = +define+SCAN_SHIFT_SLICE
SCAN_BROKEN_SWAP = 0 200 7 50
MACRO_MODELS = $(foreach macro,$(MACROS),$(DERIVATIVE_SRC)/macros/$(macro).sv)

# FLOORPLAN
FLOORPLAN_STEPS = flow/slice/floorplan.tcl flow/slice/macros.tcl flow/slice/pins.tcl flow/slice/pdn.tcl flow/taps.tcl

$(BUILD)/floorplan/$(DESIGN_NAME)_floorplan.def: $(HASH)/flow/slice/floorplan.cfg.tcl.sha256

# The abstract of the floorplan lets the top be laid out before the slice is
# routed.
FLOORPLAN_ABSTRACT = $(BUILD)/floorplan/$(DESIGN_NAME)_floorplan.lef

.PHONY: floorplan-abstract

floorplan-abstract: $(FLOORPLAN_ABSTRACT)

$(FLOORPLAN_ABSTRACT): $(BUILD)/floorplan/$(DESIGN_NAME)_floorplan.def flow/abstract_rectangle.tcl
	STAGE_INPUT=$(basename $<).odb STAGE_STEPS=flow/abstract_rectangle.tcl STAGE_CORNERS=slow SDC_FILE=$(SDC_FUNC) \
	  ABSTRACT_OUTPUT=$@ $(PNR_RUN) -log $(@D)/abstract.log $(BACKEND_SESSION) > /dev/null 2>&1 || (tail -20 $(@D)/abstract.log; false)
	TECH_LEF=$(TECH_LEF) ABSTRACT_LEF=$@ ABSTRACT_REPORT=$(@D)/abstract.rpt \
	  $(PNR_RUN) -log $(@D)/abstract_check.log flow/slice/abstract_report.tcl > /dev/null 2>&1 || (tail -20 $(@D)/abstract_check.log; false)
	cat $(@D)/abstract.rpt

# VIEWS
# The hand-off abstract is the outline's rectangle.
ABSTRACT_OUTLINE = rectangle
export ABSTRACT_OUTLINE

# The top's sign-off reads slow, typical and fast views of the slice.
VIEW_CORNERS = slow typical fast

# HAND-OFF
# The slice has no ECO, and its SDCs come at each corner of its views. Its
# reset is synchronous and timed like any other input.
HANDOFF_WITH_ECO =
HANDOFF_CORNERS = $(VIEW_CORNERS)
LIBERTY_EXCEPTIONS =
CHECK_ABSTRACT_SCRIPT = flow/slice/abstract_report.tcl

# EARLY SIGN-OFF
SIGNOFF_EARLY_JOBS = 4

# FLOORPLAN CHECK
# The slice's plan: outline, macro roles, orientations and halos, pin edges
# and layers, wiring layers, utilization and the scan chains of the clock
# tree stage.
CHECK_FLOORPLAN = python3 scripts/check_slice_floorplan.py $(FINAL).def $(SCAN_CHAIN_LIST) --chains $(SCAN_CHAINS) \
  --max-length $(SCAN_MAX_LENGTH)

# The check must fail with the E leaf lifted 2 um off the outer edge in R0,
# and with the first flop of chain 5 left out of the chain list.
SLICE_FLOORPLAN_BAD = $(BUILD)/check_floorplan_test

.PHONY: check-floorplan-test

check-floorplan-test: $(BUILD)/final/$(DESIGN_NAME)_final.def
	rm -rf $(SLICE_FLOORPLAN_BAD)
	mkdir -p $(SLICE_FLOORPLAN_BAD)
	sed 's/\(u_eheap\.u_leaf\.u_macro fakeram_256x128 + FIXED\) ( 0 0 ) FN/\1 ( 0 2000 ) N/' $(FINAL).def \
	  > $(SLICE_FLOORPLAN_BAD)/lifted_leaf.def
	! cmp -s $(FINAL).def $(SLICE_FLOORPLAN_BAD)/lifted_leaf.def
	sed '/^chain 5 /{n;d}' $(SCAN_CHAIN_LIST) > $(SLICE_FLOORPLAN_BAD)/scan_chains.txt
	! cmp -s $(SCAN_CHAIN_LIST) $(SLICE_FLOORPLAN_BAD)/scan_chains.txt
	python3 scripts/check_slice_floorplan.py $(SLICE_FLOORPLAN_BAD)/lifted_leaf.def $(SLICE_FLOORPLAN_BAD)/scan_chains.txt \
	  --chains $(SCAN_CHAINS) --max-length $(SCAN_MAX_LENGTH) > $(SLICE_FLOORPLAN_BAD)/check.txt; \
	  status=$$?; cat $(SLICE_FLOORPLAN_BAD)/check.txt; test $$status -eq 1
	grep -q '^MISS macro .*u_eheap.u_leaf.* (E leaf) stands 2.000 um above the outer edge' $(SLICE_FLOORPLAN_BAD)/check.txt
	grep -q '^MISS macro .*u_eheap.u_leaf.* (E leaf) has orientation N, not FN' $(SLICE_FLOORPLAN_BAD)/check.txt
	length=$$(awk '/^chain 5 /{print $$NF; exit}' $(SCAN_CHAIN_LIST) | tr -dc 0-9); \
	  grep -q "^MISS chain 5: header gives $$length flops, $$((length - 1)) listed" $(SLICE_FLOORPLAN_BAD)/check.txt
	@echo "PASS check-floorplan-test: the check failed on the lifted macro and the short chain list"

# EQUIVALENCE TESTS
# Each proof must fail with credit_valid inverted at the cell that drives
# the port: the final netlist's buffer, the synthesized netlist's inverter.
SLICE_EQUIVALENCE_BAD = $(BUILD)/equivalence_test

.PHONY: equivalence-test equivalence-final-test

equivalence-test: $(BUILD)/synth/$(DESIGN_NAME).v
	rm -rf $(SLICE_EQUIVALENCE_BAD)/synth
	mkdir -p $(SLICE_EQUIVALENCE_BAD)/synth
	python3 tests/cases/make_bad_netlist.py $< $(SLICE_EQUIVALENCE_BAD)/synth/inverted_credit_valid.v --invert-output credit_valid
	! $(LEC_RUN) $(SLICE_EQUIVALENCE_BAD)/synth/work $(SLICE_EQUIVALENCE_BAD)/synth/inverted_credit_valid.v $(BUILD)/synth/hints \
	  $(RTL_FILES) > $(SLICE_EQUIVALENCE_BAD)/synth/check.log 2>&1
	$(LEC_DIFFERS) $(SLICE_EQUIVALENCE_BAD)/synth/work
	@echo "PASS equivalence-test: the proof failed on the bad netlist"

equivalence-final-test: $(BUILD)/final/$(DESIGN_NAME)_final.v
	rm -rf $(SLICE_EQUIVALENCE_BAD)/final
	mkdir -p $(SLICE_EQUIVALENCE_BAD)/final
	python3 tests/cases/make_bad_netlist.py $< $(SLICE_EQUIVALENCE_BAD)/final/inverted_credit_valid.v --invert-output credit_valid
	! LEC_SCAN=1 $(LEC_RUN) $(SLICE_EQUIVALENCE_BAD)/final/work $(SLICE_EQUIVALENCE_BAD)/final/inverted_credit_valid.v \
	  $(BUILD)/synth/hints $(RTL_FILES) > $(SLICE_EQUIVALENCE_BAD)/final/check.log 2>&1
	$(LEC_DIFFERS) $(SLICE_EQUIVALENCE_BAD)/final/work
	@echo "PASS equivalence-final-test: the proof failed on the bad netlist"
