# Hold is repaired at the fast corner. The macros have one typical view,
# which stands in for both corners.
FAST_LIB_FILES = $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

export FAST_LIB_FILES

# A hardened level also hands off a typical view. The SRAM macros keep their
# one view.
TYPICAL_LIB_FILES = $(subst _SS_,_TT_,$(LIB_FILES))
VIEW_CORNERS ?= slow fast

# CLOCK TREE
# SLVT clock buffers gave 265 ps of insertion at four pipelines, where RVT
# gave 415 ps.
CTS_VT = SL
CTS_MAX_SKEW = 30
CTS_MAX_SLEW = 60
CTS_SETUP_MARGIN = 10
CTS_HOLD_MARGIN = 10
CTS_CLUSTER_SIZE = 20
CTS_CLUSTER_DIAMETER = 25
export CTS_VT CTS_MAX_SKEW CTS_MAX_SLEW CTS_SETUP_MARGIN CTS_HOLD_MARGIN CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER

# ROUTING
ROUTE_SETUP_MARGIN = 10
ROUTE_HOLD_MARGIN = 15
ROUTE_SHIFT_HOLD_MARGIN = 10
ROUTE_TIME_LIMIT = 3600
export ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN ROUTE_SHIFT_HOLD_MARGIN ROUTE_TIME_LIMIT

BACKEND_SESSION = flow/backend_session.tcl
PLACED_ODB = $(basename $(PLACED_DEF)).odb
CTS_ODB = $(BUILD)/cts/$(DESIGN_NAME)_cts.odb
ROUTED_ODB = $(BUILD)/route/$(DESIGN_NAME)_routed.odb
FINAL = $(BUILD)/final/$(DESIGN_NAME)_final

.PHONY: cts route final gds final-picture abstract abstract-check clock-skew clock-skew-test abstract-check-test

cts: $(CTS_ODB)
route: $(ROUTED_ODB)
final: $(FINAL).def

backend_SETTINGS = $(FAST_LIB_FILES)
cts_SETTINGS = $(CTS_VT) $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) $(CTS_SETUP_MARGIN) $(CTS_HOLD_MARGIN) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER)
route_SETTINGS = $(ROUTE_SETUP_MARGIN) $(ROUTE_HOLD_MARGIN) $(ROUTE_SHIFT_HOLD_MARGIN) $(ROUTE_TIME_LIMIT)

$(PLACED_ODB): $(PLACED_DEF) ;

# CLOCK TREE AND TIMING REPAIR
$(CTS_ODB): $(call stamps,$(PLACED_ODB) $(BACKEND_SESSION) flow/cts.tcl flow/scan_reorder.tcl flow/stage_report.tcl $(SDC_FUNC)) \
    $(HASH)/pnr.settings $(HASH)/backend.settings $(HASH)/cts.settings
	rm -rf $(@D)
	mkdir -p $(@D)
	STAGE_INPUT=$(PLACED_ODB) STAGE_OUTPUT=$(basename $@) STAGE_STEPS="flow/cts.tcl flow/stage_report.tcl" STAGE_DEF=1 \
	  SDC_FILE=$(SDC_FUNC) REPORTS_DIR=$(@D) \
	  $(TIME) $(PNR_RUN) -log $(@D)/cts.log $(BACKEND_SESSION) > /dev/null 2>&1 || (tail -20 $(@D)/cts.log; false)
	cat $(@D)/summary.rpt

$(BUILD)/cts/scan_chains.txt: $(CTS_ODB) ;

# ROUTING
$(ROUTED_ODB): $(call stamps,$(CTS_ODB) $(BACKEND_SESSION) flow/route.tcl flow/stage_report.tcl $(SDC_FUNC)) \
    $(HASH)/pnr.settings $(HASH)/backend.settings $(HASH)/route.settings
	rm -rf $(@D)
	mkdir -p $(@D)
	STAGE_INPUT=$(CTS_ODB) STAGE_OUTPUT=$(basename $@) STAGE_STEPS="flow/route.tcl" CLOCK_TREE_BUILT=1 \
	  SDC_FILE=$(SDC_FUNC) REPORTS_DIR=$(@D) \
	  $(TIME) $(PNR_RUN) -log $(@D)/route.log $(BACKEND_SESSION) > /dev/null 2>&1 || (tail -20 $(@D)/route.log; false)
	cat $(@D)/summary.rpt
	grep -qx 'router violations 0' $(@D)/summary.rpt
	grep -qx 'antenna violations 0' $(@D)/summary.rpt
	grep -qx 'unrouted nets 0' $(@D)/summary.rpt

# FILL AND FINAL VIEWS
# The final report is timed in a session of its own on the extracted
# parasitics, so that the port budgets count from the register that the
# hand-off SDC names.
$(FINAL).def: $(call stamps,$(ROUTED_ODB) $(BACKEND_SESSION) flow/finish.tcl flow/stage_report.tcl $(SDC_FUNC)) \
    $(HASH)/pnr.settings $(HASH)/backend.settings
	rm -rf $(@D)
	mkdir -p $(@D)
	STAGE_INPUT=$(ROUTED_ODB) FINAL_OUTPUT=$(FINAL) STAGE_STEPS=flow/finish.tcl CLOCK_TREE_BUILT=1 \
	  SDC_FILE=$(SDC_FUNC) REPORTS_DIR=$(@D) \
	  $(TIME) $(PNR_RUN) -log $(@D)/final.log $(BACKEND_SESSION) > /dev/null 2>&1 || (tail -20 $(@D)/final.log; false)
	STAGE_INPUT=$(FINAL).odb STAGE_PARASITICS=$(FINAL).spef STAGE_STEPS=flow/stage_report.tcl CLOCK_TREE_BUILT=1 \
	  SDC_FILE=$(SDC_FUNC) REPORTS_DIR=$(@D) \
	  /usr/bin/time -v -o $(@D)/report_time.txt $(PNR_RUN) -log $(@D)/report.log $(BACKEND_SESSION) > /dev/null 2>&1 \
	  || (tail -20 $(@D)/report.log; false)
	cat $(@D)/summary.rpt

$(FINAL).odb $(FINAL).v $(FINAL).spef: $(FINAL).def ;

# GDS
# The merge needs a Python with the klayout module, which the machine names in PYTHON_EXE.
PYTHON_EXE ?= /opt/eda/bin/python3
# The SRAM macros of the platform have no layout and stay empty cells.
GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fakeram.*
# A level above hardened blocks names their layouts here (--block-gds).
GDS_MERGE_OPTIONS =

$(FINAL).gds: $(FINAL).def scripts/gds_merge.py
	/usr/bin/time -v -o $(@D)/gds_time.txt $(PYTHON_EXE) scripts/gds_merge.py --def $(FINAL).def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_FILES) $(GDS_MERGE_OPTIONS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ \
	  > $(@D)/gds.log 2>&1 || (cat $(@D)/gds.log; false)
	cat $(@D)/gds.log

gds: $(FINAL).gds

final-picture: $(FINAL).def
	PICTURE_DEF=$(FINAL).def PICTURE_FILE=$(BUILD)/final/$(DESIGN_NAME)_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(BUILD)/final/picture.log 2>&1 || (tail -5 $(BUILD)/final/picture.log; false)

# HAND-OFF VIEWS
# Views are written one corner a session, from the func constraints less
# set_driving_cell, which would count the input driver into every arc.
# The typical view is timed in the session's slow corner loaded with the TT
# libraries, since the stage session knows the slow and fast corners only.
# Arguments: the stage's files without extension, the folder of the views,
# the folder of the logs.
write_views = \
  grep -v '^set_driving_cell' $(SDC_FUNC) > $(3)/$(DESIGN_NAME)_views.sdc && \
  for corner in $(VIEW_CORNERS); do \
    libs=$$(test $$corner = typical && echo "$(TYPICAL_LIB_FILES)" || echo "$$LIB_FILES"); \
    session=$$(test $$corner = fast && echo fast || echo slow); \
    LIB_FILES="$$libs" STAGE_CORNERS=$$session VIEW_NAME=$$corner \
      STAGE_INPUT=$(1).odb STAGE_STEPS=flow/abstract.tcl CLOCK_TREE_BUILT=1 SDC_FILE=$(3)/$(DESIGN_NAME)_views.sdc \
      FINAL_SPEF=$(1).spef VIEWS_OUTPUT=$(2) ABSTRACT_LEF=$$(test $$corner = slow && echo 1 || echo 0) \
      /usr/bin/time -v -o $(3)/time_$$corner.txt $(PNR_RUN) -log $(3)/views_$$corner.log $(BACKEND_SESSION) > /dev/null 2>&1 || { tail -20 $(3)/views_$$corner.log; exit 1; }; \
  done

# The abstract is read back in a fresh session, which reports its outline,
# notch, pins and obstructions. A level without a notch names its own
# read-back. Arguments: the abstract, the report folder.
CHECK_ABSTRACT_SCRIPT ?= scripts/check_abstract.tcl
check_abstract = \
  TECH_LEF=$(TECH_LEF) ABSTRACT_LEF=$(1) ABSTRACT_REPORT=$(2)/abstract.rpt \
    $(PNR_RUN) -log $(2)/abstract_check.log $(CHECK_ABSTRACT_SCRIPT) > /dev/null 2>&1 || { cat $(2)/abstract.rpt; false; }

VIEWS = $(BUILD)/views

$(VIEWS)/$(DESIGN_NAME).lef: $(call stamps,$(FINAL).odb $(FINAL).spef $(BACKEND_SESSION) flow/abstract.tcl $(SDC_FUNC)) \
    $(HASH)/pnr.settings $(HASH)/backend.settings
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call write_views,$(FINAL),$(@D),$(@D))

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(corner).lib): $(VIEWS)/$(DESIGN_NAME).lef ;

abstract: $(VIEWS)/$(DESIGN_NAME).lef

abstract-check: $(VIEWS)/$(DESIGN_NAME).lef
	$(call check_abstract,$<,$(VIEWS))
	cat $(VIEWS)/abstract.rpt

# HAND-OFF
# The hand-off of one stage's database, by default the final one. An ECO
# hands off its own stage with
#   make handoff HANDOFF_STAGE=<stage files without extension> HANDOFF=$(BUILD)/handoff/eco
# and that stage must make the .odb, .gds, .v and .spef beside each other,
# with its summary.rpt for the timing check.
HANDOFF_STAGE ?= $(FINAL)
HANDOFF ?= $(BUILD)/handoff/block
HANDOFF_RECORD_NAME ?= $(DESIGN_NAME)
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_MODES = func:$(SDC_FUNC) shift:$(SDC_SHIFT)
HANDOFF_CORNERS ?= slow fast
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF)/$(DESIGN_NAME)_$(firstword $(subst :, ,$(mode)))_$(corner).sdc))
HANDOFF_FILES = $(addprefix $(HANDOFF)/$(DESIGN_NAME),.gds .lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) .v .spef) \
  $(HANDOFF_SDCS)

.PHONY: handoff handoff-stage handoff-check handoff-check-stage handoff-check-test pin-table

# The signed-off block's views go to $(BUILD)/handoff/block and the ECO's to
# $(BUILD)/handoff/eco. A derivative level has no ECO and hands off its
# final stage alone.
HANDOFF_ECO = HANDOFF_STAGE=$(ECO_FINAL) HANDOFF=$(BUILD)/handoff/eco HANDOFF_RECORD_NAME=$(DESIGN_NAME)_eco
HANDOFF_WITH_ECO ?= 1

handoff:
	$(MAKE) handoff-stage
	$(if $(HANDOFF_WITH_ECO),$(MAKE) handoff-stage $(HANDOFF_ECO))

handoff-check:
	status=0; \
	$(MAKE) handoff-check-stage || status=1; \
	$(if $(HANDOFF_WITH_ECO),$(MAKE) handoff-check-stage $(HANDOFF_ECO) || status=1;) \
	exit $$status

handoff-stage: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS
	cat $(HANDOFF_LOGS)/abstract.rpt

# The layout, netlist and parasitics go as the stage wrote them. The flow
# extracts one set of parasitics, which serves both corners.
$(addprefix $(HANDOFF)/$(DESIGN_NAME),.gds .v .spef): $(HANDOFF)/$(DESIGN_NAME)%: $(HANDOFF_STAGE)%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN_NAME).lef: $(call stamps,$(HANDOFF_STAGE).odb $(HANDOFF_STAGE).spef $(BACKEND_SESSION) flow/abstract.tcl $(SDC_FUNC)) \
    $(HASH)/pnr.settings $(HASH)/backend.settings
	rm -rf $(HANDOFF_LOGS)/views
	mkdir -p $(HANDOFF_LOGS)/views
	$(call write_views,$(HANDOFF_STAGE),$(@D),$(HANDOFF_LOGS)/views)
	$(call check_abstract,$@,$(HANDOFF_LOGS))

$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).lib): $(HANDOFF)/$(DESIGN_NAME).lef ;

# One SDC a mode and corner, with each port budget resolved against the built
# tree of the stage, so that it needs neither the sign-off helper nor a tree
# of its own to be measured.
$(firstword $(HANDOFF_SDCS)): $(call stamps,$(HANDOFF_STAGE).odb $(HANDOFF_STAGE).spef $(BACKEND_SESSION) flow/handoff_sdc.tcl \
    $(SDC_FUNC) $(SDC_SHIFT)) $(HASH)/pnr.settings $(HASH)/backend.settings
	rm -rf $(HANDOFF_LOGS)/sdc
	mkdir -p $(HANDOFF_LOGS)/sdc
	for entry in $(HANDOFF_MODES); do \
	  mode=$${entry%%:*}; sdc=$${entry#*:}; \
	  for corner in $(HANDOFF_CORNERS); do \
	    libs=$$(test $$corner = typical && echo "$(TYPICAL_LIB_FILES)" || echo "$$LIB_FILES"); \
	    session=$$(test $$corner = fast && echo fast || echo slow); \
	    LIB_FILES="$$libs" STAGE_CORNERS=$$session \
	    STAGE_INPUT=$(HANDOFF_STAGE).odb STAGE_STEPS=flow/handoff_sdc.tcl CLOCK_TREE_BUILT=1 SDC_FILE=$$sdc \
	      STAGE_SPEF=$(HANDOFF_STAGE).spef HANDOFF_SDC=$(@D)/$(DESIGN_NAME)_$${mode}_$$corner.sdc \
	      $(PNR_RUN) -log $(HANDOFF_LOGS)/sdc/$${mode}_$$corner.log $(BACKEND_SESSION) > /dev/null 2>&1 \
	      || { tail -20 $(HANDOFF_LOGS)/sdc/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done

$(wordlist 2,$(words $(HANDOFF_SDCS)),$(HANDOFF_SDCS)): $(firstword $(HANDOFF_SDCS)) ;

# HAND-OFF TIMING
# The hand-off netlist, parasitics and SDC are timed in fresh sessions, one
# a mode and corner, and so are the flow's own constraints. The comparison
# fails on a missing or unreadable SDC, on a port that only one of them
# constrains, and on slack that moves by more than its tolerance. It reads
# the hand-off folder as it stands and builds nothing.
# Arguments: the folder of the SDCs under test, the work folder.
handoff_timing = \
  rm -rf $(2) && mkdir -p $(2) && \
  for entry in $(HANDOFF_MODES); do \
    mode=$${entry%%:*}; flow_sdc=$${entry\#*:}; \
    for corner in $(HANDOFF_CORNERS); do \
      libs=$$(case $$corner in slow) echo "$$LIB_FILES";; typical) echo "$(TYPICAL_LIB_FILES)";; *) echo "$$FAST_LIB_FILES";; esac); \
      for source in handoff flow; do \
        sdc=$$(test $$source = flow && echo $$flow_sdc || echo $(1)/$(DESIGN_NAME)_$${mode}_$$corner.sdc); \
        test -f $$sdc || { echo "missing $$sdc"; continue; }; \
        CHECK_LIBS="$$libs" CHECK_NETLIST=$(HANDOFF)/$(DESIGN_NAME).v CHECK_SPEF=$(HANDOFF)/$(DESIGN_NAME).spef \
          CHECK_SDC=$$sdc CHECK_FLOW_SDC=$$(test $$source = flow && echo 1 || echo 0) \
          CHECK_REPORT=$(2)/$${mode}_$${corner}_$$source.rpt \
          $(PNR_RUN) -log $(2)/$${mode}_$${corner}_$$source.log scripts/handoff_timing.tcl > /dev/null 2>&1 \
          || { echo "$$sdc: the $$corner session failed"; tail -3 $(2)/$${mode}_$${corner}_$$source.log; }; \
      done; \
    done; \
  done; \
  python3 scripts/compare_handoff_timing.py --reports $(2) --sdc $(addprefix $(1)/,$(notdir $(HANDOFF_SDCS))) \
    --summary $(dir $(HANDOFF_STAGE))summary.rpt --record runs/signoff.csv --record-name $(HANDOFF_RECORD_NAME) \
    --corners $(HANDOFF_CORNERS) > $(2)/compare.txt; \
  status=$$?; cat $(2)/compare.txt; test $$status -eq 0

handoff-check-stage:
	$(call handoff_timing,$(HANDOFF),$(HANDOFF_LOGS)/check)

# The check must fail on an SDC that lost the setup delay of one input group,
# on one that cannot be read, on a missing one and on one whose hold budget
# of one output group is 1 ps off.
HANDOFF_BAD = $(BUILD)/handoff_check_test
handoff-check-test: $(HANDOFF_SDCS)
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/sdc
	cp $(HANDOFF_SDCS) $(HANDOFF_BAD)/sdc
	sed -i '/^set_input_delay .*-max .*credit_slot/d' $(HANDOFF_BAD)/sdc/$(DESIGN_NAME)_func_slow.sdc
	! cmp -s $(HANDOFF)/$(DESIGN_NAME)_func_slow.sdc $(HANDOFF_BAD)/sdc/$(DESIGN_NAME)_func_slow.sdc
	echo 'set_load 10 [all_outputs' >> $(HANDOFF_BAD)/sdc/$(DESIGN_NAME)_func_fast.sdc
	rm $(HANDOFF_BAD)/sdc/$(DESIGN_NAME)_shift_fast.sdc
	awk '/^set_output_delay .* -min .*status_ready/ { $$5 = sprintf("%.3f", $$5 + 1) } { print }' \
	  $(HANDOFF_BAD)/sdc/$(DESIGN_NAME)_func_slow.sdc > $(HANDOFF_BAD)/func_slow.sdc
	! cmp -s $(HANDOFF_BAD)/func_slow.sdc $(HANDOFF_BAD)/sdc/$(DESIGN_NAME)_func_slow.sdc
	mv $(HANDOFF_BAD)/func_slow.sdc $(HANDOFF_BAD)/sdc/$(DESIGN_NAME)_func_slow.sdc
	! ( $(call handoff_timing,$(HANDOFF_BAD)/sdc,$(HANDOFF_BAD)/work) ) > $(HANDOFF_BAD)/check.txt
	grep -q 'credit_slot\[0\] max path is constrained by the flow.s SDC only' $(HANDOFF_BAD)/check.txt
	grep -q 'func_fast_handoff.rpt: missing' $(HANDOFF_BAD)/check.txt
	grep -q 'shift_fast.sdc: missing' $(HANDOFF_BAD)/check.txt
	grep -q 'func slow: status_ready\[[0-9]*\] min slack .* from the flow.s SDC' $(HANDOFF_BAD)/check.txt
	grep -E '^(MISS|FAIL)' $(HANDOFF_BAD)/check.txt | head -8
	@echo "PASS handoff-check-test: the check failed on all four bad inputs"

# LIBERTY CHECK
# Each timing model is timed as the one cell of a wrapper with the block's
# ports and set against flat timing of the hand-off netlist and SPEF, port by
# port: setup at SS with the slow model, hold at FF with the fast one. The
# flow's SDC needs a clock tree that the wrapper has not, so both sides read
# the func hand-off SDC of the corner, and both leave out set_driving_cell, as
# the views did. Its budgets count from the clock at the pins, so neither side
# gives reconvergence credit on a port path. The reset ports are bounded only
# by a set_max_delay -to the synchronizers, which the models leave out, so
# they are listed and not compared. The timing reads the hand-off folder as
# it stands, and liberty-check makes the hand-off of both levels first.
# Arguments: the slow model, the fast model, the work folder.
LIBERTY_EXCEPTIONS ?= rst_n aresetn
# A level with a typical view also has it compared, setup and hold at TT.
LIBERTY_CORNERS = $(if $(filter typical,$(VIEW_CORNERS)),slow typical fast,slow fast)
LIBERTY_CHECKS = slow:max $(if $(filter typical,$(VIEW_CORNERS)),typical:max typical:min) fast:min
liberty_timing = \
  rm -rf $(3) && mkdir -p $(3) && \
  python3 scripts/liberty_wrapper.py $(HANDOFF)/$(DESIGN_NAME).v $(3)/$(DESIGN_NAME)_model.v --cell $(DESIGN_NAME) \
    --top $(DESIGN_NAME)_model > $(3)/wrapper.log 2>&1 || cat $(3)/wrapper.log; \
  for corner in $(LIBERTY_CORNERS); do \
    libs=$$(case $$corner in slow) echo "$$LIB_FILES";; typical) echo "$(TYPICAL_LIB_FILES)";; *) echo "$$FAST_LIB_FILES";; esac); \
    model=$$(case $$corner in slow) echo $(1);; typical) echo $(HANDOFF)/$(DESIGN_NAME)_typical.lib;; *) echo $(2);; esac); \
    sdc=$(HANDOFF)/$(DESIGN_NAME)_func_$$corner.sdc; \
    test -f $$sdc || { echo "missing $$sdc"; continue; }; \
    grep -v '^set_driving_cell' $$sdc > $(3)/func_$$corner.sdc; \
    for side in flat model; do \
      if test $$side = flat; then \
        netlist=$(HANDOFF)/$(DESIGN_NAME).v; spef=$(HANDOFF)/$(DESIGN_NAME).spef; top=$(DESIGN_NAME); lefs="$$ADDITIONAL_LEFS"; \
      else \
        libs="$$libs $$model"; netlist=$(3)/$(DESIGN_NAME)_model.v; spef=; top=$(DESIGN_NAME)_model; \
        lefs="$$ADDITIONAL_LEFS $(HANDOFF)/$(DESIGN_NAME).lef"; \
      fi; \
      CHECK_LIBS="$$libs" CHECK_NETLIST=$$netlist CHECK_SPEF=$$spef CHECK_TOP=$$top ADDITIONAL_LEFS="$$lefs" \
        CHECK_SDC=$(3)/func_$$corner.sdc CHECK_FLOW_SDC=0 CHECK_REPORT=$(3)/$${corner}_$$side.rpt \
        $(PNR_RUN) -log $(3)/$${corner}_$$side.log scripts/handoff_timing.tcl > /dev/null 2>&1 \
        || { echo "$$model: the $$corner $$side session failed"; tail -3 $(3)/$${corner}_$$side.log; }; \
    done; \
  done; \
  python3 scripts/compare_liberty_timing.py --reports $(3) --liberty slow=$(1) fast=$(2) \
    $(if $(filter typical,$(LIBERTY_CORNERS)),typical=$(HANDOFF)/$(DESIGN_NAME)_typical.lib) --check $(LIBERTY_CHECKS) \
    --exception $(LIBERTY_EXCEPTIONS) --table $(3)/ports.txt > $(3)/compare.txt; \
  status=$$?; cat $(3)/compare.txt; test $$status -eq 0

.PHONY: liberty-check liberty-check-stage liberty-check-test

liberty-check: handoff
	status=0; \
	$(MAKE) liberty-check-stage || status=1; \
	$(if $(HANDOFF_WITH_ECO),$(MAKE) liberty-check-stage $(HANDOFF_ECO) || status=1;) \
	exit $$status

liberty-check-stage:
	$(call liberty_timing,$(HANDOFF)/$(DESIGN_NAME)_slow.lib,$(HANDOFF)/$(DESIGN_NAME)_fast.lib,$(HANDOFF_LOGS)/liberty)

# The check must fail on a slow model whose setup tables of credit_slot[0]
# lie 2 ps earlier, so that it reads better than flat timing, and on one
# without the arcs of credit_valid[0].
LIBERTY_BAD = $(BUILD)/liberty_check_test
liberty-check-test: $(HANDOFF)/$(DESIGN_NAME)_slow.lib $(HANDOFF)/$(DESIGN_NAME)_fast.lib
	rm -rf $(LIBERTY_BAD)
	mkdir -p $(LIBERTY_BAD)
	python3 tests/cases/make_bad_liberty.py $(HANDOFF)/$(DESIGN_NAME)_slow.lib $(LIBERTY_BAD)/shifted_slow.lib \
	  --shift-setup 'credit_slot[0]' -2
	python3 tests/cases/make_bad_liberty.py $(HANDOFF)/$(DESIGN_NAME)_slow.lib $(LIBERTY_BAD)/no_arc_slow.lib \
	  --remove-arcs 'credit_valid[0]'
	! ( $(call liberty_timing,$(LIBERTY_BAD)/shifted_slow.lib,$(HANDOFF)/$(DESIGN_NAME)_fast.lib,$(LIBERTY_BAD)/shifted) ) \
	  > $(LIBERTY_BAD)/shifted.txt
	grep -q '^MISS slow: credit_slot\[0\] setup slack .* in the model against .* flat' $(LIBERTY_BAD)/shifted.txt
	test $$(grep -c '^MISS' $(LIBERTY_BAD)/shifted.txt) -eq 1
	! ( $(call liberty_timing,$(LIBERTY_BAD)/no_arc_slow.lib,$(HANDOFF)/$(DESIGN_NAME)_fast.lib,$(LIBERTY_BAD)/no_arc) ) \
	  > $(LIBERTY_BAD)/no_arc.txt
	grep -q '^MISS slow: credit_valid\[0\] max delay is timed by flat timing only' $(LIBERTY_BAD)/no_arc.txt
	test $$(grep -c '^MISS' $(LIBERTY_BAD)/no_arc.txt) -eq 1
	grep -hE '^(MISS|FAIL)' $(LIBERTY_BAD)/shifted.txt $(LIBERTY_BAD)/no_arc.txt
	@echo "PASS liberty-check-test: the check failed on both bad models"

# PIN TABLE
# The pin table of the integration notes, from the final DEF, with the run
# that made it named on the command line (make pin-table RUN=NAME).
pin-table: $(FINAL).def
	test -n "$(RUN)"
	python3 scripts/pin_table.py $(FINAL).def doc/integration_pins.rst --run $(RUN)

# CLOCK SKEW
$(BUILD)/cts/clock_skew.rpt: $(CTS_ODB) scripts/clock_skew.tcl
	SKEW_INPUT=$(CTS_ODB) SKEW_REPORT=$@ SDC_FILE=$(SDC_FUNC) $(PNR_RUN) -log $(@D)/clock_skew.log scripts/clock_skew.tcl > /dev/null 2>&1 \
	  || (tail -5 $(@D)/clock_skew.log; cat $@; false)
	cat $@

clock-skew: $(BUILD)/cts/clock_skew.rpt

# The check must pass on a balanced tree, fail on a late port register (exit 1)
# and refuse a clock with no tree (exit 2).
SKEW_CASES = tests/cases
clock-skew-test:
	mkdir -p $(BUILD)/clock_skew_test
	python3 $(SKEW_CASES)/make_clock_skew_cases.py
	for entry in good:0 bad:1 no_tree:2; do \
	  case=$${entry%:*}; expected=$${entry#*:}; \
	  SKEW_INPUT=$(SKEW_CASES)/clock_skew_$$case.def SKEW_REPORT=$(BUILD)/clock_skew_test/$$case.rpt SDC_FILE=$(SKEW_CASES)/clock_skew.sdc \
	    $(PNR_RUN) -log $(BUILD)/clock_skew_test/$$case.log scripts/clock_skew.tcl > /dev/null 2>&1; \
	  status=$$?; echo "clock_skew_$$case: exit $$status, expected $$expected"; \
	  test $$status -eq $$expected || exit 1; \
	done

# The abstract check must fail on an abstract that blocks the notch (exit 1).
abstract-check-test:
	mkdir -p $(BUILD)/abstract_check_test
	python3 tests/cases/make_bad_abstract.py
	TECH_LEF=$(TECH_LEF) ABSTRACT_LEF=tests/cases/bad_abstract.lef ABSTRACT_REPORT=$(BUILD)/abstract_check_test/bad.rpt \
	  $(PNR_RUN) -log $(BUILD)/abstract_check_test/bad.log scripts/check_abstract.tcl > /dev/null 2>&1; \
	  status=$$?; echo "bad_abstract: exit $$status, expected 1"; test $$status -eq 1
	cat $(BUILD)/abstract_check_test/bad.rpt

