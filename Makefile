include tools/tools.mk

# LEVELS
# The released block is the default level. The derivative's levels, the
# slice and the four-pipeline top, set their names, sources and build folder
# in a file of their own (make LEVEL=ecs_slice ...).
LEVEL ?= ecs
BUILD_ROOT = build

DESIGN_NAME = ecs
BUILD = $(BUILD_ROOT)
HASH = $(BUILD)/hash
TIME = /usr/bin/time -v -o $(@D)/time.txt

RTL_FILES = rtl/ecs_pkg.sv $(filter-out rtl/ecs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC = constraints/ecs_func.sdc
SDC_SHIFT = constraints/ecs_shift.sdc
SIGNOFF_CONFIG = signoff/ecs.toml

# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_LIST = LVT RVT SLVT
MACROS = fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram_32x46
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Slow corner only: placement and its repair are timed at SS.
LIB_FILES = $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Flops without a scan twin, latches and the fractional sizes, whose pins
# crowd the M1 tracks, are never used. Synthesis also leaves out the scan
# flops, which replace the plain ones after the floorplan.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx*
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) SDF*
CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R

export DESIGN_NAME PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS MAKE_TRACKS LIB_FILES \
  DONT_USE_CELLS SYNTH_DONT_USE_CELLS CLOCK_GATE_CELL

# SCAN
SCAN_CHAINS = 32
SCAN_AXI_CHAINS = 1
SCAN_MAX_LENGTH = 1000
export SCAN_CHAINS SCAN_AXI_CHAINS SCAN_MAX_LENGTH

# PLACEMENT
PLACE_DENSITY = 0.70
PLACE_SETUP_MARGIN = 10
PLACE_LEGAL_REPAIR = 1
export PLACE_DENSITY PLACE_SETUP_MARGIN PLACE_LEGAL_REPAIR

FLOORPLAN_STEPS = flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/fences.tcl flow/pdn.tcl flow/taps.tcl
PLACE_STEPS = tools/repair_price.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/place.tcl

ifneq ($(LEVEL),ecs)
include derivative/$(LEVEL).mk
endif

SYNTH_NETLIST = $(BUILD)/synth/$(DESIGN_NAME).v
FLOORPLAN_DEF = $(BUILD)/floorplan/$(DESIGN_NAME)_floorplan.def
PLACED_DEF = $(BUILD)/place/$(DESIGN_NAME)_placed.def

.PHONY: ci-block signoff signoff-run synth floorplan place early equivalence equivalence-placed equivalence-final final-slack-check slack-check-test check-floorplan vt-share slack-check function picture bench unit ci FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DEF)
place: $(PLACED_DEF)
equivalence: $(BUILD)/equivalence/report.json
equivalence-placed: $(BUILD)/equivalence_placed/report.json
equivalence-final: $(BUILD)/equivalence_final/report.json
ci-block: unit function bench-fault-test bench-four-state place early equivalence equivalence-placed check-floorplan vt-share \
  slack-check slack-check-test \
  final gds equivalence-final final-slack-check clock-skew clock-skew-test abstract-check-test scan-shift four-state \
  eco-design-json-check eco-bench eco-function eco eco-check-floorplan eco-final-slack-check eco-vt-share eco-clock-skew \
  eco-equivalence eco-equivalence-test eco-scan-shift eco-four-state \
  handoff handoff-check handoff-check-test liberty-check liberty-check-test

# CONTENT STAMPS
# A stamp is rewritten only when the content of its file or of its settings
# changes, so a stage reruns on new content and never on a new date alone.
stamps = $(patsubst %,$(HASH)/%.sha256,$(1))

$(HASH)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ 2>/dev/null || sha256sum $< > $@

$(HASH)/%.settings: FORCE
	@mkdir -p $(@D)
	@echo '$($*_SETTINGS)' | cmp -s - $@ 2>/dev/null || echo '$($*_SETTINGS)' > $@

synth_SETTINGS = $(RTL_FILES) $(LIB_FILES) $(SYNTH_DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(shell $(SYNTH) --version)
pnr_SETTINGS = $(LIB_FILES) $(SC_LEF) $(ADDITIONAL_LEFS) $(DONT_USE_CELLS) $(shell $(PNR) -version)
place_SETTINGS = $(SCAN_CHAINS) $(SCAN_AXI_CHAINS) $(SCAN_MAX_LENGTH) $(PLACE_DENSITY) $(PLACE_SETUP_MARGIN) $(PLACE_LEGAL_REPAIR)

# SYNTHESIS
$(SYNTH_NETLIST): $(call stamps,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl) $(HASH)/synth.settings
	rm -rf $(@D)
	mkdir -p $(@D)
	$(TIME) $(SYNTH_RUN) $(@D) $(SDC_FUNC) $(RTL_FILES) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	$(SYNTH_LOG_CHECK) $(@D)/synth.log

# FLOORPLAN
$(FLOORPLAN_DEF): $(call stamps,$(SYNTH_NETLIST) flow/session.tcl flow/floorplan.cfg.tcl $(FLOORPLAN_STEPS) $(SDC_FUNC)) $(HASH)/pnr.settings
	rm -rf $(@D)
	mkdir -p $(@D)
	STAGE_INPUT=$(SYNTH_NETLIST) STAGE_OUTPUT=$(basename $@) STAGE_STEPS="$(FLOORPLAN_STEPS)" SDC_FILE=$(SDC_FUNC) \
	  $(TIME) $(PNR_RUN) -log $(@D)/floorplan.log flow/session.tcl > /dev/null 2>&1 || (tail -20 $(@D)/floorplan.log; false)

# PLACEMENT
$(PLACED_DEF): $(call stamps,$(FLOORPLAN_DEF) flow/session.tcl $(PLACE_STEPS) $(SDC_FUNC)) $(HASH)/pnr.settings $(HASH)/place.settings
	rm -rf $(@D)
	mkdir -p $(@D)
	STAGE_INPUT=$(FLOORPLAN_DEF) STAGE_OUTPUT=$(basename $@) STAGE_STEPS="$(PLACE_STEPS)" SDC_FILE=$(SDC_FUNC) \
	  REPORTS_DIR=$(@D) $(TIME) $(PNR_RUN) -log $(@D)/place.log flow/session.tcl > /dev/null 2>&1 || (tail -20 $(@D)/place.log; false)
	cat $(@D)/summary.rpt

$(basename $(PLACED_DEF)).v: $(PLACED_DEF) ;

# CLOCK TREE, ROUTING, VIEWS AND NETLIST CHECKS
include flow/backend.mk
include flow/netlist_checks.mk
include flow/eco.mk

# CHECKS
SIGNOFF_EARLY_JOBS ?= 8

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early -j $(SIGNOFF_EARLY_JOBS)

$(BUILD)/equivalence/report.json: $(call stamps,$(SYNTH_NETLIST) $(RTL_FILES)) $(HASH)/synth.settings
	$(LEC_RUN) $(@D) $(SYNTH_NETLIST) $(BUILD)/synth/hints $(RTL_FILES)

# The placed netlist has its scan chains, so scan_out is compared on neither side.
$(BUILD)/equivalence_placed/report.json: $(call stamps,$(basename $(PLACED_DEF)).v $(RTL_FILES)) $(HASH)/synth.settings
	LEC_SCAN=1 $(LEC_RUN) $(@D) $(basename $(PLACED_DEF)).v $(BUILD)/synth/hints $(RTL_FILES)

$(BUILD)/equivalence_final/report.json: $(call stamps,$(FINAL).v $(RTL_FILES)) $(HASH)/synth.settings
	LEC_SCAN=1 $(LEC_RUN) $(@D) $(FINAL).v $(BUILD)/synth/hints $(RTL_FILES)

# SIGN-OFF
# The configurations read build/synth, build/final and build/eco, so this
# runs with the default BUILD. It signs off the block and then the ECO (flow/eco.mk), one
# sign-off run at a time. Every part runs, and the target fails if any part failed.
# The Liberty check makes the hand-off of both levels and checks both.
SIGNOFF_PARTS = signoff-run check-floorplan vt-share final-slack-check clock-skew abstract-check scan-shift four-state \
  liberty-check

signoff:
	$(MAKE) -k $(SIGNOFF_PARTS) $(ECO_SIGNOFF_PARTS) $(DERIVATIVE_SIGNOFF_PARTS)

signoff-run: $(FINAL).def $(FINAL).gds
	signoff run $(SIGNOFF_CONFIG) --record --out $(BUILD)/signoff -j 4

# Sign-off's function checks that need only the sources.
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-function -j 8

# Placement may leave up to 43 ps of setup slack, 5% of the 851 ps period,
# to the clock tree's repair (README, targets).
PLACE_SETUP_ALLOWANCE = 43

slack-check: $(PLACED_DEF)
	python3 scripts/check_slack.py $(BUILD)/place/summary.rpt signoff/pending place $(PLACE_SETUP_ALLOWANCE)

final-slack-check: $(FINAL).def
	python3 scripts/check_slack.py $(BUILD)/final/summary.rpt signoff/pending final

# The check must fail on negative slack that the pending list does not carry,
# and at placement on setup slack below the allowance.
slack-check-test:
	! python3 scripts/check_slack.py tests/cases/summary_negative_slack.rpt tests/cases/pending_without_slack
	! python3 scripts/check_slack.py tests/cases/summary_placed_setup_miss.rpt tests/cases/pending_without_slack place $(PLACE_SETUP_ALLOWANCE)

# The outline is sized for the routed cells, so the check reads the final DEF.
# A derivative level names its own check.
CHECK_FLOORPLAN ?= python3 scripts/check_floorplan.py $(FINAL).def

check-floorplan: $(FINAL).def
	$(CHECK_FLOORPLAN)

vt-share: $(SYNTH_NETLIST) $(PLACED_DEF)
	python3 scripts/slvt_share.py $(SYNTH_NETLIST)
	python3 scripts/slvt_share.py $(PLACED_DEF)

picture: $(PLACED_DEF)
	mkdir -p $(BUILD)/picture
	PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$(BUILD)/picture/$(DESIGN_NAME).png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl

# AREA
# Cell area by unit from a synthesis that keeps the hierarchy, and the routed
# cells by class and origin.
.PHONY: synth-units area-breakdown
$(BUILD)/synth_units/units.rpt: $(call stamps,$(RTL_FILES) $(SDC_FUNC) tools/synth_units.tcl) $(HASH)/synth.settings
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH_UNITS_RUN) $(@D) $(SDC_FUNC) $(RTL_FILES) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)

synth-units: $(BUILD)/synth_units/units.rpt

area-breakdown: $(FINAL).def
	python3 scripts/area_breakdown.py $(FINAL).def $(SC_LEF) $(ADDITIONAL_LEFS)

# TESTBENCH
# A run passes on exit status 0 with BENCH PASS as its one verdict line and
# no ERROR line. A run still going after BENCH_TIMEOUT seconds is stopped and
# fails.
BENCH_FILES = tb/ecs_tb.f
BENCH_TOP = ecs_tb
BENCH_DUT = ecs
SEED = 1
BENCH_TIMEOUT = 600
BENCH_VERDICT = scripts/bench_verdict.sh
VERILATE_BENCH = verilator --binary --timing -Wno-fatal -j 4 --top-module $(BENCH_TOP)

.PHONY: bench-four-state bench-fault-test

bench:
	mkdir -p $(BUILD)/bench
	timeout $(BENCH_TIMEOUT) $(SIM_BENCH) $(BENCH_FILES) $(BENCH_TOP) $(SEED) > $(BUILD)/bench/bench.log 2>&1; \
	  $(BENCH_VERDICT) $$? $(BUILD)/bench/bench.log

# Two short runs from a random two-state start of the block.
BENCH_FOUR_STATE_RUNS = +test=regs +test=workload

bench-four-state:
	BENCH_BUILD=$(BUILD)/bench_four_state BENCH_TIMEOUT=$(BENCH_TIMEOUT) \
	  tests/unit/run_bench.sh --four-state $(SEED) $(BENCH_FOUR_STATE_RUNS)

# PLANTED FAULT
# A copy of one RTL line flips bit 0 of every credit's sequence number. The
# target passes only when the run exits non-zero and prints BENCH FAIL, in
# both simulators, and fails on an edit that leaves the file as it was.
BENCH_FAULT = $(BUILD)/bench_fault
BENCH_FAULT_FILE = rtl/ecs_credit_port.sv
BENCH_FAULT_EDIT = s/credit_data <= egress_data;/credit_data <= egress_data ^ (egress_valid << 10);/
BENCH_FAULT_RUN = +test=regs
bench_fault_caught = status=$$?; grep -E '^(BENCH|ERROR)' $(1) | head -n 4; \
  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -qx 'BENCH FAIL' $(1); then \
    echo "planted fault caught: exit status $$status, BENCH FAIL"; \
  else \
    echo "planted fault missed: exit status $$status, see $(1)"; false; \
  fi

bench-fault-test:
	rm -rf $(BENCH_FAULT)
	mkdir -p $(BENCH_FAULT)
	sed '$(BENCH_FAULT_EDIT)' $(BENCH_FAULT_FILE) > $(BENCH_FAULT)/$(notdir $(BENCH_FAULT_FILE))
	! cmp -s $(BENCH_FAULT_FILE) $(BENCH_FAULT)/$(notdir $(BENCH_FAULT_FILE))
	sed 's|^$(BENCH_FAULT_FILE)$$|$(BENCH_FAULT)/$(notdir $(BENCH_FAULT_FILE))|' $(BENCH_FILES) > $(BENCH_FAULT)/ecs_tb.f
	grep -qx '$(BENCH_FAULT)/$(notdir $(BENCH_FAULT_FILE))' $(BENCH_FAULT)/ecs_tb.f
	timeout $(BENCH_TIMEOUT) $(FOUR_STATE_BENCH) $(BENCH_FAULT)/ecs_tb.f $(BENCH_TOP) $(BENCH_DUT) $(SEED) $(BENCH_FAULT_RUN) \
	  > $(BENCH_FAULT)/four_state.log 2>&1; \
	  $(call bench_fault_caught,$(BENCH_FAULT)/four_state.log)
	$(VERILATE_BENCH) --Mdir $(BENCH_FAULT)/verilator -f $(BENCH_FAULT)/ecs_tb.f > $(BENCH_FAULT)/build.log 2>&1 \
	  || (tail -n 40 $(BENCH_FAULT)/build.log; false)
	timeout $(BENCH_TIMEOUT) $(BENCH_FAULT)/verilator/V$(BENCH_TOP) $(BENCH_FAULT_RUN) +period_ns=0.851 \
	  > $(BENCH_FAULT)/verilator.log 2>&1; \
	  $(call bench_fault_caught,$(BENCH_FAULT)/verilator.log)

# UNIT BENCHES
# Short runs of the heap, pipeline and top smoke benches. Each script judges
# the verdict of every run it makes, and the target needs both its exit
# status and its closing verdict line.
UNIT_HEAP_RUNS = VERILATOR_SEEDS="1 2" VERILATOR_OPS=20000 SIMULATOR_SEEDS=1 SIMULATOR_OPS=5000
UNIT_LOGS = $(BUILD)/unit

unit:
	mkdir -p $(UNIT_LOGS)
	$(UNIT_HEAP_RUNS) tests/unit/run_heap.sh > $(UNIT_LOGS)/heap.log 2>&1 || (tail -n 20 $(UNIT_LOGS)/heap.log; false)
	grep -x 'heap unit test: PASS' $(UNIT_LOGS)/heap.log
	tests/unit/run_pipeline.sh > $(UNIT_LOGS)/pipeline.log 2>&1 || (tail -n 20 $(UNIT_LOGS)/pipeline.log; false)
	grep -x 'pipeline unit test: PASS' $(UNIT_LOGS)/pipeline.log
	tests/unit/run_top_smoke.sh > $(UNIT_LOGS)/top_smoke.log 2>&1 || (tail -n 20 $(UNIT_LOGS)/top_smoke.log; false)
	grep -x 'top smoke unit test: PASS' $(UNIT_LOGS)/top_smoke.log

include eco/eco.mk
include derivative/derivative.mk
include derivative/checks.mk
include derivative/levels.mk
include derivative/bench.mk
include derivative/ci.mk
