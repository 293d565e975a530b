# CHECKS ACROSS THE DERIVATIVE'S LEVELS
# They read both levels' final layouts, so they run at the default level.

# FLAT TIMING
# The top's netlist with the four slice netlists and their parasitics, in
# both modes, setup at SS and hold at FF, one corner a session. A report with
# negative slack, or one that is missing, fails the target.
FLAT_DIR = $(BUILD_ROOT)/x4/flat_timing
FLAT_MODES = func:constraints/ecs_x4_func.sdc shift:constraints/ecs_x4_shift.sdc
FLAT_INPUTS = FLAT_TOP=ecs_x4 FLAT_TOP_NETLIST=$(BUILD_ROOT)/x4/final/ecs_x4_final.v \
  FLAT_TOP_SPEF=$(BUILD_ROOT)/x4/final/ecs_x4_final.spef FLAT_BLOCK_NETLIST=$(BUILD_ROOT)/slice/final/ecs_slice_final.v \
  FLAT_BLOCK_SPEF=$(BUILD_ROOT)/slice/final/ecs_slice_final.spef \
  FLAT_INSTANCES='u_slice[0] u_slice[1] u_slice[2] u_slice[3]'

# Arguments: the report folder, the list of mode:SDC pairs.
flat_timing = \
  mkdir -p $(1) && status=0 && \
  for mode in $(2); do \
    for corner in slow fast; do \
      name=$${mode%%:*}_$$corner; \
      rm -f $(1)/$$name.rpt; \
      $(FLAT_INPUTS) FLAT_MODE=$${mode%%:*} FLAT_SDC=$${mode\#*:} FLAT_CORNER=$$corner FLAT_REPORT=$(1)/$$name.rpt \
        $(PNR_RUN) -log $(1)/$$name.log scripts/flat_timing.tcl > /dev/null 2>&1 || { tail -5 $(1)/$$name.log; status=1; }; \
      test -s $(1)/$$name.rpt || { echo "flat timing: no report for $$name"; status=1; continue; }; \
      cat $(1)/$$name.rpt; \
      awk '$$4 !~ /^-?[0-9.]+$$/ || $$4 < 0 { exit 1 }' $(1)/$$name.rpt || status=1; \
    done; \
  done; \
  exit $$status

.PHONY: flat-timing flat-timing-test

flat-timing:
	$(call flat_timing,$(FLAT_DIR),$(FLAT_MODES))

# The check must fail when the core clock is cut to 600 ps.
FLAT_TEST_DIR = $(BUILD_ROOT)/x4/flat_timing_test

flat-timing-test:
	mkdir -p $(FLAT_TEST_DIR)
	sed 's/-name core_clk -period 851/-name core_clk -period 600/' constraints/ecs_x4_func.sdc > $(FLAT_TEST_DIR)/cut_period.sdc
	! cmp -s constraints/ecs_x4_func.sdc $(FLAT_TEST_DIR)/cut_period.sdc
	! ( $(call flat_timing,$(FLAT_TEST_DIR),func:$(FLAT_TEST_DIR)/cut_period.sdc) )
	echo "flat timing check failed on the cut period, as it must"

# FLAT NETLIST
# The top's final netlist with the four slice netlists, written as one flat
# module, and the chain list of all 34 chains: each copy's eight chains from
# the slice's stitch, renumbered from 8p, and the top's chains 32 and 33.
FLAT_NETLIST_DIR = $(BUILD_ROOT)/x4/flat_netlist
FLAT_NETLIST = $(FLAT_NETLIST_DIR)/ecs_x4_flat.v
FLAT_CHAIN_LIST = $(FLAT_NETLIST_DIR)/scan_chains.txt
FLAT_SLICE_CHAINS = $(BUILD_ROOT)/slice/cts/scan_chains.txt
FLAT_TOP_CHAINS = $(BUILD_ROOT)/x4/cts/scan_chains.txt

$(FLAT_NETLIST): $(BUILD_ROOT)/x4/final/ecs_x4_final.v $(BUILD_ROOT)/slice/final/ecs_slice_final.v scripts/flat_netlist.tcl
	mkdir -p $(@D)
	$(FLAT_INPUTS) FLAT_BLOCK=ecs_slice FLAT_NETLIST=$@ \
	  $(PNR) -exit -no_splash -threads 4 -log $(@D)/flat_netlist.log scripts/flat_netlist.tcl > /dev/null 2>&1 \
	  || { tail -5 $(@D)/flat_netlist.log; exit 1; }

$(FLAT_CHAIN_LIST): $(FLAT_SLICE_CHAINS) $(FLAT_TOP_CHAINS) scripts/flat_chain_list.py
	mkdir -p $(@D)
	python3 scripts/flat_chain_list.py $(FLAT_SLICE_CHAINS) $(FLAT_TOP_CHAINS) $@ $(foreach copy,0 1 2 3,'u_slice[$(copy)]')

# FLAT SCAN SHIFT AND FOUR-STATE RESET
# The block's netlist testbenches on the flat netlist, with the derivative's
# SRAM models. The shift walks and shifts all 34 chains, and the reset leaves
# no control output unknown.
FLAT_NETSIM = $(BUILD_ROOT)/x4/netsim_flat
FLAT_BROKEN = $(FLAT_NETSIM)/broken

.PHONY: flat-scan-shift flat-scan-shift-test flat-four-state flat-four-state-test

flat-scan-shift: $(CELL_MODELS) $(FLAT_NETLIST) $(FLAT_CHAIN_LIST)
	$(call scan_shift,$(FLAT_NETLIST),$(FLAT_CHAIN_LIST),$(FLAT_NETSIM)/scan_shift)

# The shift must fail with a link of u_slice[1]'s second chain cut.
flat-scan-shift-test: $(CELL_MODELS) $(FLAT_NETLIST) $(FLAT_CHAIN_LIST)
	mkdir -p $(FLAT_BROKEN)
	python3 tests/cases/make_bad_netlist.py $(FLAT_NETLIST) $(FLAT_BROKEN)/scan_cut.v --chain-list $(FLAT_CHAIN_LIST) \
	  --cut-scan 9 100
	! ( $(call scan_shift,$(FLAT_BROKEN)/scan_cut.v,$(FLAT_CHAIN_LIST),$(FLAT_BROKEN)/scan_cut) )
	grep -q ': FAIL scan_shift_tb$$' $(FLAT_BROKEN)/scan_cut/scan_shift.log
	@echo "PASS flat-scan-shift-test: the shift failed on the cut chain"

flat_four_state = mkdir -p $(2) && \
  printf '%s\n' +define+NETLIST_TOP=ecs_x4 $(call netlist_files,$(1),tests/netlist/four_state_tb.sv) > $(2)/four_state.f && \
  /usr/bin/time -f 'four-state: %e s, %M kB' $(NETLIST_BENCH) $(2)/four_state.f four_state_tb $(2)/four_state.log \
    PIPELINES=4 SCAN_CHAINS=34

flat-four-state: $(CELL_MODELS) $(FLAT_NETLIST)
	$(call flat_four_state,$(FLAT_NETLIST),$(FLAT_NETSIM)/four_state)

# The reset check must fail with irq left undriven.
flat-four-state-test: $(CELL_MODELS) $(FLAT_NETLIST)
	mkdir -p $(FLAT_BROKEN)
	python3 tests/cases/make_bad_netlist.py $(FLAT_NETLIST) $(FLAT_BROKEN)/undriven_irq.v --undriven-output irq
	! ( $(call flat_four_state,$(FLAT_BROKEN)/undriven_irq.v,$(FLAT_BROKEN)/undriven_irq) )
	grep -q ': FAIL four_state_tb$$' $(FLAT_BROKEN)/undriven_irq/four_state.log
	@echo "PASS flat-four-state-test: the reset check failed with irq undriven"

flat-scan-shift flat-scan-shift-test flat-four-state flat-four-state-test: MACRO_MODELS = \
  $(foreach macro,$(MACROS),$(DERIVATIVE_SRC)/macros/$(macro).sv)
flat-scan-shift flat-scan-shift-test: SCAN_SHIFT_DEFINES = +define+NETLIST_TOP=ecs_x4
