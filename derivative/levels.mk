# CHECKS OF THE DERIVATIVE'S LEVELS
# Each reads the final layouts of both levels, so it runs at the default
# level. The checks run with at most four threads.
LEVELS_DIR = $(BUILD_ROOT)/x4/levels
LEVELS_RUN = $(PNR) -exit -no_splash -threads 4
SLICE_FINAL = $(BUILD_ROOT)/slice/final/ecs_slice_final
X4_FINAL = $(BUILD_ROOT)/x4/final/ecs_x4_final
SLICE_COPIES = 0 1 2 3

.PHONY: levels-ir levels-ir-test levels-sources levels-sources-check levels-sources-check-test \
  levels-slvt levels-slvt-test levels-utilization levels-utilization-test levels-clock levels-clock-test

# STATIC IR DROP
# The slice is analysed at each copy's alignment to the chip's M8 straps of
# the top's frame, under both power models of scripts/levels_ir.tcl (the
# workload's from the slice's own sign-off run), and the top from its own
# feed points under the specification's model, all at the typical corner.
IR_LIB_FILES = $(subst _SS_,_TT_,$(LIB_FILES))
SLICE_POWER = $(BUILD_ROOT)/slice/signoff/power/instances.tsv

# Arguments: the final layout's path without extension, the SDC, the feed
# points, the output prefix and, for the workload's model, the power table.
ir_analysis = \
  IR_DATABASE=$(1).odb IR_SDC=$(2) IR_SPEF=$(1).spef IR_SOURCES=$(3) IR_OUTPUT=$(4) \
    $(if $(5),IR_INSTANCE_POWER=$(5)) IR_LIB_FILES='$(IR_LIB_FILES)' \
    $(LEVELS_RUN) -log $(4).log scripts/levels_ir.tcl > /dev/null 2>&1 || { tail -5 $(4).log; exit 1; }

# Arguments: the work folder, the M8 pitch in um.
levels_ir = \
  rm -rf $(1) && mkdir -p $(1) && \
  { test $(SLICE_POWER) -nt $(SLICE_FINAL).def \
    || { echo "levels IR: $(SLICE_POWER) is missing or older than the slice's layout"; exit 1; }; } && \
  for copy in $(SLICE_COPIES); do \
    python3 scripts/power_sources.py $(SLICE_FINAL).def $(1)/slice_$$copy.toml $(2) --copy $(X4_FINAL).def "u_slice[$$copy]" \
      || exit 1; \
    $(call ir_analysis,$(SLICE_FINAL),constraints/ecs_slice_func.sdc,$(1)/slice_$$copy.toml,$(1)/slice_$$copy.specification); \
    $(call ir_analysis,$(SLICE_FINAL),constraints/ecs_slice_func.sdc,$(1)/slice_$$copy.toml,$(1)/slice_$$copy.workload,$(SLICE_POWER)); \
  done && \
  python3 scripts/power_sources.py $(X4_FINAL).def $(1)/x4.toml $(2) && \
  { $(call ir_analysis,$(X4_FINAL),constraints/ecs_x4_func.sdc,$(1)/x4.toml,$(1)/x4); } && \
  { $(call levels_ir_summary,$(1),signoff/pending) > $(1)/levels_ir.txt; \
    status=$$?; cat $(1)/levels_ir.txt; exit $$status; }

# Arguments: the work folder of an analysis, the pending list.
levels_ir_summary = \
  python3 scripts/levels_ir.py \
    $(foreach copy,$(SLICE_COPIES),$(foreach model,specification workload,--slice $(model) 'u_slice[$(copy)]' $(1)/slice_$(copy).$(model))) \
    --top $(1)/x4 --signoff workload '$(SLICE_SIGNOFF_COPY)' --pending $(2)

levels-ir:
	$(call levels_ir,$(LEVELS_DIR)/ir,20)

# The check must fail on the slice when the chip's M8 straps stand 60 um apart,
# and on the top's listed misses when the pending figures are below the drops.
levels-ir-test:
	! ( $(call levels_ir,$(LEVELS_DIR)/ir_test,60) )
	grep -q '^MISS VDD: slice as u_slice' $(LEVELS_DIR)/ir_test/levels_ir.txt
	grep -q '^MISS VSS: slice as u_slice' $(LEVELS_DIR)/ir_test/levels_ir.txt
	echo 'levels_ir  listed up to top 0.30%, sum 2.05%: figures below the drops' > $(LEVELS_DIR)/pending_low
	! $(call levels_ir_summary,$(LEVELS_DIR)/ir,$(LEVELS_DIR)/pending_low)
	@echo "levels IR check failed on the slice fed every 60 um and on pending figures below the drops, as it must"

# FEED POINTS FOR SIGN-OFF
# Sign-off judges the slice at one copy's feed points, and levels-ir fails
# unless that copy drops the most under sign-off's own power. With it the R0
# copy drops more than the MX copies, whose M8 straps pass over the level-3
# SRAMs' supply pins, though the MX copies drop more under the
# specification's model (run record Checks across the derivative's levels).
SLICE_SIGNOFF_COPY = u_slice[0]
sources_files = \
  mkdir -p $(1) && \
  python3 scripts/power_sources.py $(SLICE_FINAL).def $(1)/ecs_slice.sources.toml --copy $(X4_FINAL).def '$(2)' && \
  python3 scripts/power_sources.py $(X4_FINAL).def $(1)/ecs_x4.sources.toml

levels-sources:
	$(call sources_files,signoff,$(SLICE_SIGNOFF_COPY))

# The committed files must be those of today's layouts.
sources_check = \
  $(call sources_files,$(1),$(2)) && \
  for file in ecs_slice.sources.toml ecs_x4.sources.toml; do \
    cmp -s $(1)/$$file signoff/$$file || { echo "signoff/$$file is not that of the final layouts (make levels-sources)"; exit 1; }; \
  done && echo "signoff/ecs_slice.sources.toml and signoff/ecs_x4.sources.toml are up to date"

levels-sources-check:
	$(call sources_check,$(LEVELS_DIR)/sources,$(SLICE_SIGNOFF_COPY))

# The check must fail against an MX copy's feed points.
levels-sources-check-test:
	mkdir -p $(LEVELS_DIR)
	! ( $(call sources_check,$(LEVELS_DIR)/sources_test,u_slice[1]) ) > $(LEVELS_DIR)/sources_test.txt
	cat $(LEVELS_DIR)/sources_test.txt
	grep -q '^signoff/ecs_slice.sources.toml is not that of the final layouts' $(LEVELS_DIR)/sources_test.txt

# SLVT SHARE
levels-slvt:
	python3 scripts/levels_slvt.py $(SLICE_FINAL).v $(X4_FINAL).v

# The check must fail with a 40% SLVT netlist as the top, and as the slice.
levels-slvt-test:
	mkdir -p $(LEVELS_DIR)
	python3 scripts/levels_slvt.py $(SLICE_FINAL).v tests/cases/slvt_over_limit.v > $(LEVELS_DIR)/slvt_top_test.txt; \
	  status=$$?; cat $(LEVELS_DIR)/slvt_top_test.txt; test $$status -eq 1
	grep -q '^MISS top: SLVT share 40.0%' $(LEVELS_DIR)/slvt_top_test.txt
	python3 scripts/levels_slvt.py tests/cases/slvt_over_limit.v $(X4_FINAL).v > $(LEVELS_DIR)/slvt_slice_test.txt; \
	  status=$$?; cat $(LEVELS_DIR)/slvt_slice_test.txt; test $$status -eq 1
	grep -q '^MISS slice: SLVT share 40.0%' $(LEVELS_DIR)/slvt_slice_test.txt

# UTILIZATION
# A slice above 63% passes only while signoff/pending has a slice_utilization
# row whose first figure is at or above it.
LEVELS_LEFS = $(foreach lef,$(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef))

levels-utilization:
	python3 scripts/levels_utilization.py $(SLICE_FINAL).def $(X4_FINAL).def $(LEVELS_LEFS) --pending signoff/pending

# The check must fail when the slice's die is cut to 110 um tall, with no
# pending row and with a row below the figure, and pass with a row above it.
levels-utilization-test:
	mkdir -p $(LEVELS_DIR)
	sed 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) [0-9]* ) ;/DIEAREA ( 0 0 ) ( \1 110000 ) ;/' $(SLICE_FINAL).def > $(LEVELS_DIR)/short_slice.def
	! cmp -s $(SLICE_FINAL).def $(LEVELS_DIR)/short_slice.def
	echo 'slice_utilization  routed cells take 70.0% of the area left' > $(LEVELS_DIR)/pending_70
	echo 'slice_utilization  routed cells take 90.0% of the area left' > $(LEVELS_DIR)/pending_90
	for pending in tests/cases/pending_without_slack $(LEVELS_DIR)/pending_70; do \
	  python3 scripts/levels_utilization.py $(LEVELS_DIR)/short_slice.def $(X4_FINAL).def $(LEVELS_LEFS) \
	    --pending $$pending > $(LEVELS_DIR)/utilization_test.txt; \
	  status=$$?; cat $(LEVELS_DIR)/utilization_test.txt; test $$status -eq 1 || exit 1; \
	  grep -q '^MISS slice utilization' $(LEVELS_DIR)/utilization_test.txt || exit 1; \
	done
	python3 scripts/levels_utilization.py $(LEVELS_DIR)/short_slice.def $(X4_FINAL).def $(LEVELS_LEFS) \
	  --pending $(LEVELS_DIR)/pending_90 | tee $(LEVELS_DIR)/utilization_test.txt
	grep -q '^LISTED MISS slice utilization' $(LEVELS_DIR)/utilization_test.txt
	rm $(LEVELS_DIR)/short_slice.def

# CLOCK ACROSS LEVELS
# Insertion delay of every register and SRAM clock pin of the flat
# derivative at SS, and its port registers against the mean of all
# registers. Arguments: the report, the SDC.
levels_clock = \
  mkdir -p $(dir $(1)) && rm -f $(1) && \
  $(FLAT_INPUTS) FLAT_SDC=$(2) CLOCK_REPORT=$(1) $(LEVELS_RUN) -log $(1).log scripts/levels_clock.tcl > /dev/null 2>&1; \
  status=$$?; test -s $(1) || { tail -5 $(1).log; exit 2; }; cat $(1); exit $$status

levels-clock:
	$(call levels_clock,$(LEVELS_DIR)/clock.rpt,constraints/ecs_x4_func.sdc)

# The check must fail when 80 ps is added on the clock wire of one of P2's
# credit port registers.
levels-clock-test:
	mkdir -p $(LEVELS_DIR)/clock_test
	cat constraints/ecs_x4_func.sdc tests/cases/late_port_register.sdc > $(LEVELS_DIR)/clock_test/late.sdc
	! ( $(call levels_clock,$(LEVELS_DIR)/clock_test/clock.rpt,$(LEVELS_DIR)/clock_test/late.sdc) )
	grep -q '^MISS core_clk port register u_credit_port\[2\]' $(LEVELS_DIR)/clock_test/clock.rpt
