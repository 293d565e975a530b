# CONTINUOUS INTEGRATION
# The block with its ECO and the derivative share no build files, so CI runs
# them side by side: the block, the derivative's bench and function checks,
# and the derivative's layouts with the checks across its levels. Each part
# prints its lines with its name in front, and the target fails if any part
# failed.
CI_PARTS = block derivative-function derivative-layout

.PHONY: ci ci-derivative-function ci-derivative-layout ci-slice ci-x4 derivative-function slice-power

ci:
	mkdir -p $(BUILD_ROOT)
	rm -f $(foreach part,$(CI_PARTS),$(BUILD_ROOT)/ci-$(part).status)
	for part in $(CI_PARTS); do \
	  { { $(MAKE) ci-$$part 2>&1; echo $$? > $(BUILD_ROOT)/ci-$$part.status; } | sed "s/^/[$$part] /"; } & \
	done; \
	wait
	status=0; \
	for part in $(CI_PARTS); do \
	  code=$$(cat $(BUILD_ROOT)/ci-$$part.status 2>/dev/null || echo missing); \
	  echo "ci-$$part: exit status $$code"; \
	  test "$$code" = 0 || status=1; \
	done; \
	exit $$status

# BENCH AND FUNCTION
# Sign-off's function checks of both levels need only the patched sources.
derivative-function: derivative-src
	signoff run signoff/ecs_x4.toml --only lock,design,bench,mutants,coverage --out $(BUILD_ROOT)/x4/signoff-function -j 6
	signoff run signoff/ecs_slice.toml --only lock,design,bench,mutants,coverage --out $(BUILD_ROOT)/slice/signoff-function -j 6

ci-derivative-function: derivative-design-json-check x4-bench x4-bench-four-state x4-bench-fault-test derivative-function

# LAYOUTS
# The slice to GDS and views, then the top on the slice's views, then the
# checks that read both. The IR check takes the workload power of the slice's
# own sign-off power run. The slice's Liberty check stays in make signoff
# only, where it fails on its listed hold miss (signoff/pending,
# slice_liberty_check).
SLICE_CI = synth place early slack-check equivalence equivalence-test vt-share final gds equivalence-final \
  equivalence-final-test final-slack-check check-floorplan check-floorplan-test clock-skew scan-shift scan-shift-broken \
  abstract abstract-check handoff handoff-check
X4_CI = synth place early slack-check equivalence equivalence-test vt-share pin-order-check pin-order-check-test \
  strap-check strap-check-test final gds equivalence-final equivalence-final-test final-slack-check x4-layout-check \
  x4-layout-check-test clock-skew abstract abstract-check handoff handoff-check
LEVELS_CI = flat-timing flat-timing-test flat-scan-shift flat-scan-shift-test flat-four-state flat-four-state-test \
  levels-sources-check levels-sources-check-test levels-slvt levels-slvt-test levels-utilization \
  levels-utilization-test levels-clock levels-clock-test slice-power levels-ir levels-ir-test
SLICE_POWER_RUN = $(BUILD_ROOT)/slice/signoff-power

ci-slice:
	$(MAKE) LEVEL=ecs_slice $(SLICE_CI)

ci-x4:
	$(MAKE) LEVEL=ecs_x4 $(X4_CI)

slice-power:
	signoff run signoff/ecs_slice.toml --only power --out $(SLICE_POWER_RUN) -j 4

ci-derivative-layout:
	$(MAKE) ci-slice
	$(MAKE) ci-x4
	$(MAKE) $(LEVELS_CI) SLICE_POWER=$(SLICE_POWER_RUN)/power/instances.tsv

# SIGN-OFF
# After the block and the ECO, the slice and then the top, one sign-off run at
# a time, each with the level's own scripts, then the checks across levels.
SLICE_SIGNOFF = signoff-run check-floorplan vt-share final-slack-check clock-skew abstract-check scan-shift liberty-check
X4_SIGNOFF = signoff-run x4-layout-check pin-order-check strap-check vt-share final-slack-check clock-skew abstract-check
DERIVATIVE_SIGNOFF_PARTS = signoff-slice signoff-x4 signoff-levels

.PHONY: signoff-slice signoff-x4 signoff-levels

signoff-slice:
	$(MAKE) -k LEVEL=ecs_slice $(SLICE_SIGNOFF)

signoff-x4: signoff-slice
	$(MAKE) -k LEVEL=ecs_x4 $(X4_SIGNOFF)

signoff-levels: signoff-x4
	$(MAKE) -k flat-timing flat-scan-shift flat-four-state levels-slvt levels-utilization levels-clock levels-ir \
	  levels-sources-check
