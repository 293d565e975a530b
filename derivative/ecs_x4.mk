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

# SCAN
# The slices' 32 chains pass through the top as wired in the RTL. The top
# stitches its own two, chain 32 on clk and chain 33 on aclk.
SCAN_CHAINS = 2
SCAN_AXI_CHAINS = 1
SCAN_FIRST_CHAIN = 32
export SCAN_FIRST_CHAIN

# STEPS
FLOORPLAN_STEPS = flow/x4/floorplan.tcl flow/x4/slices.tcl flow/x4/pins.tcl flow/x4/fences.tcl flow/x4/pdn.tcl \
  flow/x4/blockages.tcl flow/x4/taps.tcl
PLACE_STEPS = flow/scan_swap.tcl flow/scan_stitch.tcl flow/place.tcl flow/x4/route_trial.tcl

# CLOCK TREE AND FINAL VIEWS
override FAST_LIB_FILES = $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib) \
  $(SLICE_FAST_LIB)

# The floorplan's settings are read by every floorplan step.
$(BUILD)/floorplan/$(DESIGN_NAME)_floorplan.def: $(HASH)/flow/x4/floorplan.cfg.tcl.sha256
