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
