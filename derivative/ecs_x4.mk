# FOUR-PIPELINE TOP
# Four hardened slices (u_slice[0..3]) on the requirements' L, with the top's
# own logic in the channels and the lower-left strip.
DESIGN_NAME = ecs_x4
BUILD = $(BUILD_ROOT)/x4
SDC_FUNC = constraints/ecs_x4_func.sdc
SDC_SHIFT = constraints/ecs_x4_shift.sdc
SIGNOFF_CONFIG = signoff/ecs_x4.toml

PNR_THREADS = 4
SYNTH_THREADS = 4

# SOURCES
# The top's own files, package first, and the slice's wrapper, which only
# declares the black box. derivative.mk is read after this file, and names in
# prerequisites are expanded as they are read, so the list of its X4_RTL_FILES
# is written out here.
X4_SOURCE_DIR = $(BUILD_ROOT)/derivative/src/rtl
RTL_FILES = $(addprefix $(X4_SOURCE_DIR)/,ecs_pkg.sv ecs_axi_slave.sv ecs_credit_port.sv ecs_global_ctrl.sv \
  ecs_reset_sync.sv ecs_strobe_port.sv ecs_sync_cell.sv ecs_slice.sv ecs_x4.sv)
SYNTH_BLACKBOXES = ecs_slice
export SYNTH_BLACKBOXES

$(RTL_FILES): $(BUILD_ROOT)/derivative/src/ecs_x4_tb.f ;

# SLICE VIEWS
# The slice's final views once they exist, else the early abstract of its
# floorplan, which has no timing model.
SLICE_BUILD = $(BUILD_ROOT)/slice
SLICE_LEF = $(firstword $(wildcard $(SLICE_BUILD)/views/ecs_slice.lef) $(SLICE_BUILD)/floorplan/ecs_slice_floorplan.lef)
SLICE_SLOW_LIB = $(wildcard $(SLICE_BUILD)/views/ecs_slice_slow.lib)
SLICE_FAST_LIB = $(wildcard $(SLICE_BUILD)/views/ecs_slice_fast.lib)
SLICE_GDS = $(SLICE_BUILD)/final/ecs_slice_final.gds

MACROS =
ADDITIONAL_LEFS = $(SLICE_LEF)
LIB_FILES += $(SLICE_SLOW_LIB)

# A new slice layout keeps the views' names, so every stage also reruns on
# their content.
SLICE_VIEW_STAMPS = $(patsubst %,$(HASH)/%.sha256,$(SLICE_LEF) $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB))
$(addprefix $(BUILD)/,synth/$(DESIGN_NAME).v floorplan/$(DESIGN_NAME)_floorplan.def place/$(DESIGN_NAME)_placed.def \
  cts/$(DESIGN_NAME)_cts.odb route/$(DESIGN_NAME)_routed.odb final/$(DESIGN_NAME)_final.def): $(SLICE_VIEW_STAMPS)

# SCAN
# The slices' 32 chains pass through the top as wired in the RTL. The top
# stitches its own two, chain 32 on clk and chain 33 on aclk.
SCAN_CHAINS = 2
SCAN_AXI_CHAINS = 1
SCAN_FIRST_CHAIN = 32
export SCAN_FIRST_CHAIN

# HAND-OFF
# The top has no ECO. Its views are the block's: the L's abstract, slow and
# fast timing models, and SDCs at both corners.
HANDOFF_WITH_ECO =

# EARLY SIGN-OFF
# make LEVEL=ecs_x4 early runs sign-off's early checks on the placed DEF.
SIGNOFF_EARLY_JOBS = 4

# EQUIVALENCE
# Both clocks and both active-low resets, as in the block. The slices stay
# black boxes on both sides (SYNTH_BLACKBOXES).
LEC_CLOCKS = clk aclk
LEC_RESET = rst_n: 0, aresetn: 0
LEC_THREADS = 4
export LEC_CLOCKS LEC_RESET LEC_THREADS

# STEPS
FLOORPLAN_STEPS = flow/x4/floorplan.tcl flow/x4/slices.tcl flow/x4/pins.tcl flow/x4/fences.tcl flow/pdn.tcl flow/x4/straps.tcl \
  flow/x4/blockages.tcl flow/x4/taps.tcl
PLACE_STEPS = flow/scan_swap.tcl flow/scan_stitch.tcl flow/x4/place.tcl flow/x4/route_trial.tcl
PLACE_MAX_WIRE_LENGTH = 150
export PLACE_MAX_WIRE_LENGTH
override place_SETTINGS = $(SCAN_CHAINS) $(SCAN_AXI_CHAINS) $(SCAN_FIRST_CHAIN) $(SCAN_MAX_LENGTH) $(PLACE_DENSITY) \
  $(PLACE_SETUP_MARGIN) $(PLACE_MAX_WIRE_LENGTH)

# CLOCK TREE AND FINAL VIEWS
override FAST_LIB_FILES = $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib) \
  $(SLICE_FAST_LIB)

# The floorplan's settings are read by every floorplan step, the grid's
# included.
GRID_SETTINGS = flow/x4/floorplan.cfg.tcl
export GRID_SETTINGS
$(BUILD)/floorplan/$(DESIGN_NAME)_floorplan.def: $(HASH)/flow/x4/floorplan.cfg.tcl.sha256

# FLOORPLAN CHECKS
# Status and credit pins on the notch's inner edges in pipeline order, the
# other ports on their edges, and every copy's M7 supply pins on top straps
# of their own net. Each test must see its check fail on a bad copy of the
# floorplan: P1's and P2's status_valid pins swapped, and u_slice[1]
# mirrored in x.
.PHONY: pin-order-check pin-order-check-test strap-check strap-check-test
X4_FLOORPLAN_DEF = $(BUILD)/floorplan/$(DESIGN_NAME)_floorplan.def
X4_BAD = $(BUILD)/floorplan_check_test

pin-order-check: $(X4_FLOORPLAN_DEF)
	python3 scripts/check_x4_pins.py $<

strap-check: $(X4_FLOORPLAN_DEF)
	python3 scripts/check_x4_straps.py $< --lef $(SLICE_LEF)

$(X4_BAD)/bad_pins.def $(X4_BAD)/bad_straps.def &: $(X4_FLOORPLAN_DEF) tests/cases/make_bad_x4_floorplan.py
	mkdir -p $(X4_BAD)
	python3 tests/cases/make_bad_x4_floorplan.py $< --pins $(X4_BAD)/bad_pins.def --straps $(X4_BAD)/bad_straps.def

pin-order-check-test: $(X4_BAD)/bad_pins.def
	python3 scripts/check_x4_pins.py $< > $(X4_BAD)/bad_pins.txt; test $$? -eq 1
	cat $(X4_BAD)/bad_pins.txt
	grep -q '^MISS pin status_valid\[1\] stands on the notch horizontal edge, not the notch vertical edge' $(X4_BAD)/bad_pins.txt
	grep -q '^MISS P2.s pins begin at .* before P1.s end' $(X4_BAD)/bad_pins.txt

strap-check-test: $(X4_BAD)/bad_straps.def
	python3 scripts/check_x4_straps.py $< --lef $(SLICE_LEF) > $(X4_BAD)/bad_straps.txt; test $$? -eq 1
	cat $(X4_BAD)/bad_straps.txt
	grep -q '^MISS u_slice\\\[1\\\] VDD pin' $(X4_BAD)/bad_straps.txt
	! grep -q '^MISS u_slice\\\[[023]' $(X4_BAD)/bad_straps.txt

# PICTURES
PICTURE_LEFS = $(SLICE_LEF)
export PICTURE_LEFS

.PHONY: floorplan-picture
floorplan-picture: $(X4_FLOORPLAN_DEF)
	mkdir -p $(BUILD)/picture
	PICTURE_DEF=$< PICTURE_FILE=$(BUILD)/picture/$(DESIGN_NAME)_floorplan.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(BUILD)/picture/floorplan.log 2>&1 || (tail -5 $(BUILD)/picture/floorplan.log; false)

# CLOCK TREE
# The slices stay sinks of the tree, which balances the top's registers
# against the insertion delay of the slice's timing model.
CTS_BLOCK_SINKS = ecs_slice
export CTS_BLOCK_SINKS
# The clock crosses up to 500 um of channel to the far slices and port
# registers, so tree buffers stand at most 40 um apart. On the slice's views
# of slice-be-4 the final setup slack at SS came to +35.0 ps at 40 um, -39.2
# at 60 um, +30.0 at 80 um and -39.5 at 100 um, the misses on the crossing
# from the AXI slave into global control, whose aclk tree the builder had
# delayed by about 490 ps to meet core_clk's 335 ps of skew (run record
# Four-pipeline top sign-off).
CTS_BUFFER_DISTANCE = 40
export CTS_BUFFER_DISTANCE
override cts_SETTINGS = $(CTS_VT) $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) $(CTS_SETUP_MARGIN) $(CTS_HOLD_MARGIN) \
  $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_BUFFER_DISTANCE) $(CTS_BLOCK_SINKS)

# GDS
# The slices' layout comes from the slice's own GDS, which holds its cells
# and its empty SRAM macros.
override GDS_MERGE_OPTIONS = --block-gds $(SLICE_GDS)
$(BUILD)/final/$(DESIGN_NAME)_final.gds: $(HASH)/$(SLICE_GDS).sha256

# EQUIVALENCE TESTS
# Each proof must fail on its netlist with irq inverted.
X4_EQUIVALENCE_BAD = $(BUILD)/equivalence_test

.PHONY: equivalence-test equivalence-final-test

equivalence-test: $(BUILD)/synth/$(DESIGN_NAME).v
	rm -rf $(X4_EQUIVALENCE_BAD)/synth
	mkdir -p $(X4_EQUIVALENCE_BAD)/synth
	python3 tests/cases/make_bad_netlist.py $< $(X4_EQUIVALENCE_BAD)/synth/inverted_irq.v --invert-output irq
	! $(LEC_RUN) $(X4_EQUIVALENCE_BAD)/synth/work $(X4_EQUIVALENCE_BAD)/synth/inverted_irq.v $(BUILD)/synth/hints \
	  $(RTL_FILES) > $(X4_EQUIVALENCE_BAD)/synth/check.log 2>&1
	$(LEC_DIFFERS) $(X4_EQUIVALENCE_BAD)/synth/work
	@echo "PASS equivalence-test: the proof failed on the bad netlist"

equivalence-final-test: $(BUILD)/final/$(DESIGN_NAME)_final.v
	rm -rf $(X4_EQUIVALENCE_BAD)/final
	mkdir -p $(X4_EQUIVALENCE_BAD)/final
	python3 tests/cases/make_bad_netlist.py $< $(X4_EQUIVALENCE_BAD)/final/inverted_irq.v --invert-output irq
	! LEC_SCAN=1 $(LEC_RUN) $(X4_EQUIVALENCE_BAD)/final/work $(X4_EQUIVALENCE_BAD)/final/inverted_irq.v \
	  $(BUILD)/synth/hints $(RTL_FILES) > $(X4_EQUIVALENCE_BAD)/final/check.log 2>&1
	$(LEC_DIFFERS) $(X4_EQUIVALENCE_BAD)/final/work
	@echo "PASS equivalence-final-test: the proof failed on the bad netlist"

# LAYOUT CHECK
# The final DEF against the requirements' L (522.45 x 348.3 um): notch
# blockages, copies only in R0 and MX on strap steps, wiring on M1 to M7 and
# the top's two chains, then the pin order and the strap check on the same
# DEF. The test must see it fail on a copy with u_slice[2] in MY, the notch's
# M3 blockage gone and a flop left out of chain 33.
X4_LAYOUT_CHECK = python3 scripts/check_x4_floorplan.py --width 522.45 --height 348.3 --first-chain $(SCAN_FIRST_CHAIN)
X4_LAYOUT_BAD = $(BUILD)/layout_check_test
X4_FINAL_DEF = $(BUILD)/final/$(DESIGN_NAME)_final.def

.PHONY: x4-layout-check x4-layout-check-test

x4-layout-check: $(X4_FINAL_DEF) $(BUILD)/cts/scan_chains.txt
	$(X4_LAYOUT_CHECK) $(X4_FINAL_DEF) --chain-list $(BUILD)/cts/scan_chains.txt
	python3 scripts/check_x4_pins.py $(X4_FINAL_DEF)
	python3 scripts/check_x4_straps.py $(X4_FINAL_DEF) --lef $(SLICE_LEF)

x4-layout-check-test: $(X4_FINAL_DEF) $(BUILD)/cts/scan_chains.txt
	mkdir -p $(X4_LAYOUT_BAD)
	python3 tests/cases/make_bad_x4_layout.py $(X4_FINAL_DEF) $(BUILD)/cts/scan_chains.txt $(X4_LAYOUT_BAD)/bad.def \
	  $(X4_LAYOUT_BAD)/bad_chains.txt
	$(X4_LAYOUT_CHECK) $(X4_LAYOUT_BAD)/bad.def --chain-list $(X4_LAYOUT_BAD)/bad_chains.txt > $(X4_LAYOUT_BAD)/check.txt; \
	  status=$$?; cat $(X4_LAYOUT_BAD)/check.txt; test $$status -eq 1
	grep -q '^MISS u_slice\[2\] stands FN' $(X4_LAYOUT_BAD)/check.txt
	grep -q '^MISS no routing blockage on M3 covers the notch' $(X4_LAYOUT_BAD)/check.txt
	grep -q '^MISS 1 scan flops of the DEF are in no chain' $(X4_LAYOUT_BAD)/check.txt
	@echo "PASS x4-layout-check-test: the check failed on each fault"
