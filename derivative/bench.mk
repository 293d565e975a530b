# FOUR-PIPELINE DERIVATIVE: TESTBENCH
# The bench is the ECO's, patched for ecs_x4 at four pipelines
# (derivative/x4_bench.patch), and runs the ECO's runs with their seeds.
X4_BENCH_FILES = $(DERIVATIVE_SRC)/ecs_x4_tb.f
X4_BENCH = $(BUILD_ROOT)/x4/bench
X4_RUNS = $(ECO_RUNS)

# The same optimization as sign-off's build of the bench, which takes about
# half the compile time of the default for the same run times.
VERILATE_X4_BENCH = $(VERILATE_BENCH) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: x4-bench x4-bench-four-state x4-bench-fault-test

# A run passes on exit status 0 with BENCH PASS as its one verdict line and
# no ERROR line, and fails when still going after BENCH_TIMEOUT seconds.
x4-bench: $(X4_BENCH_FILES)
	rm -rf $(X4_BENCH)
	mkdir -p $(X4_BENCH)
	$(VERILATE_X4_BENCH) --Mdir $(X4_BENCH)/verilator -f $(X4_BENCH_FILES) > $(X4_BENCH)/build.log 2>&1 \
	  || (tail -n 40 $(X4_BENCH)/build.log; false)
	status=0; \
	for run in $(X4_RUNS); do \
	  code=0; \
	  start=$$(date +%s%N); \
	  timeout $(BENCH_TIMEOUT) $(X4_BENCH)/verilator/V$(BENCH_TOP) +$$(echo $$run | sed 's/,/ +/g') +period_ns=0.851 \
	    > $(X4_BENCH)/$$run.log 2>&1 || code=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$($(BENCH_VERDICT) $$code $(X4_BENCH)/$$run.log) || status=1; \
	  printf '%-24s %6d ms  %s\n' $$run $$milliseconds "$$verdict"; \
	  grep -E '^(ERROR|FIGURE|leaf parity)' $(X4_BENCH)/$$run.log | sed 's/^/    /'; \
	done; \
	exit $$status

# Two short runs from a random two-state start of ecs_x4.
X4_BENCH_FOUR_STATE = $(BUILD_ROOT)/x4/bench_four_state
X4_BENCH_FOUR_STATE_RUNS = test=regs test=workload

x4-bench-four-state: $(X4_BENCH_FILES)
	rm -rf $(X4_BENCH_FOUR_STATE)
	mkdir -p $(X4_BENCH_FOUR_STATE)
	status=0; \
	for run in $(X4_BENCH_FOUR_STATE_RUNS); do \
	  code=0; \
	  timeout $(BENCH_TIMEOUT) $(FOUR_STATE_BENCH) $(X4_BENCH_FILES) $(BENCH_TOP) ecs_x4 $(SEED) +$$(echo $$run | sed 's/,/ +/g') \
	    > $(X4_BENCH_FOUR_STATE)/$$run.log 2>&1 || code=$$?; \
	  verdict=$$($(BENCH_VERDICT) $$code $(X4_BENCH_FOUR_STATE)/$$run.log) || status=1; \
	  printf '%-24s %s\n' $$run "$$verdict"; \
	  grep -E '^(ERROR|FIGURE)' $(X4_BENCH_FOUR_STATE)/$$run.log | sed 's/^/    /'; \
	done; \
	exit $$status

# PLANTED FAULT
# A copy of the slice without its event registers raises the interrupt at
# the flat block's cycle, one clk cycle early. The target passes only when
# the meetings run exits non-zero and prints BENCH FAIL, in both simulators,
# and fails on an edit that leaves the file as it was.
X4_BENCH_FAULT = $(BUILD_ROOT)/x4/bench_fault
X4_BENCH_FAULT_FILE = $(DERIVATIVE_SRC)/rtl/ecs_slice.sv
X4_BENCH_FAULT_EDIT = -e 's/always_ff @(posedge clk) begin/always_comb begin/' -e 's/\(_event\) <= /\1 = /'
X4_BENCH_FAULT_RUN = +test=meetings

x4-bench-fault-test: $(X4_BENCH_FILES)
	rm -rf $(X4_BENCH_FAULT)
	mkdir -p $(X4_BENCH_FAULT)
	sed $(X4_BENCH_FAULT_EDIT) $(X4_BENCH_FAULT_FILE) > $(X4_BENCH_FAULT)/$(notdir $(X4_BENCH_FAULT_FILE))
	! cmp -s $(X4_BENCH_FAULT_FILE) $(X4_BENCH_FAULT)/$(notdir $(X4_BENCH_FAULT_FILE))
	sed 's|^$(X4_BENCH_FAULT_FILE)$$|$(X4_BENCH_FAULT)/$(notdir $(X4_BENCH_FAULT_FILE))|' $(X4_BENCH_FILES) \
	  > $(X4_BENCH_FAULT)/ecs_x4_tb.f
	grep -qx '$(X4_BENCH_FAULT)/$(notdir $(X4_BENCH_FAULT_FILE))' $(X4_BENCH_FAULT)/ecs_x4_tb.f
	timeout $(BENCH_TIMEOUT) $(FOUR_STATE_BENCH) $(X4_BENCH_FAULT)/ecs_x4_tb.f $(BENCH_TOP) ecs_x4 $(SEED) \
	  $(X4_BENCH_FAULT_RUN) > $(X4_BENCH_FAULT)/four_state.log 2>&1; \
	  $(call bench_fault_caught,$(X4_BENCH_FAULT)/four_state.log)
	$(VERILATE_X4_BENCH) --Mdir $(X4_BENCH_FAULT)/verilator -f $(X4_BENCH_FAULT)/ecs_x4_tb.f \
	  > $(X4_BENCH_FAULT)/build.log 2>&1 || (tail -n 40 $(X4_BENCH_FAULT)/build.log; false)
	timeout $(BENCH_TIMEOUT) $(X4_BENCH_FAULT)/verilator/V$(BENCH_TOP) $(X4_BENCH_FAULT_RUN) +period_ns=0.851 \
	  > $(X4_BENCH_FAULT)/verilator.log 2>&1; \
	  $(call bench_fault_caught,$(X4_BENCH_FAULT)/verilator.log)

# SIGN-OFF DESCRIPTIONS
# signoff/ecs_x4.json and signoff/ecs_slice.json are written from the ECO's
# description by this generator, with each level's RTL as listed above.
derivative_design_json = python3 scripts/derivative_design_json.py signoff/ecs_eco.json $(1) $(2) \
  --eco-src build/eco/src --src $(DERIVATIVE_SRC) --top-files '$(X4_ALL_RTL_FILES)' --slice-files '$(SLICE_RTL_FILES)'

.PHONY: derivative-design-json derivative-design-json-check

derivative-design-json:
	$(call derivative_design_json,signoff/ecs_x4.json,signoff/ecs_slice.json)

derivative-design-json-check:
	mkdir -p $(BUILD_ROOT)/x4 $(BUILD_ROOT)/slice
	$(call derivative_design_json,$(BUILD_ROOT)/x4/design.json,$(BUILD_ROOT)/slice/design.json)
	diff signoff/ecs_x4.json $(BUILD_ROOT)/x4/design.json
	diff signoff/ecs_slice.json $(BUILD_ROOT)/slice/design.json
