# NETLIST
# A stitched netlist, by default the final one, and the chain list as the
# clock-tree stage reordered it.
NETLIST ?= $(BUILD)/final/$(DESIGN_NAME)_final.v
SCAN_CHAIN_LIST ?= $(BUILD)/cts/scan_chains.txt
NETSIM = $(BUILD)/netsim
NETSIM_DIR ?= $(NETSIM)/$(subst /,_,$(patsubst $(BUILD)/%,%,$(basename $(NETLIST))))
NETLIST_BENCH = tools/netlist_bench.sh
MACRO_MODELS ?= $(foreach macro,$(MACROS),macros/$(macro).sv)

# CELL MODELS
# The kit models only the RVT cells, so the LVT and SLVT cells, which behave
# alike, get renamed copies. Every flop output is delayed by 20 ps, because
# in a zero-delay run a flop clocked through more buffers or a clock gate than
# its scan neighbour may otherwise take the neighbour's new value.
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_SOURCES = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v) $(CELL_MODEL_DIR)/empty.v
CELL_MODELS = $(foreach vt,R L SL,$(NETSIM)/cells/asap7_$(vt).v)

$(NETSIM)/cells/asap7_R.v: $(CELL_MODEL_SOURCES)
	mkdir -p $(@D)
	sed 's/^\(\s*buf\) (\(QN\?, int_fwire_IQN\?\));/\1 #0.02 (\2);/' $^ > $@
	grep -q '#0.02 (QN, int_fwire_IQN)' $@

$(NETSIM)/cells/asap7_%.v: $(NETSIM)/cells/asap7_R.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

netlist_files = $(abspath $(CELL_MODELS)) $(addprefix $(CURDIR)/,$(MACRO_MODELS)) $(abspath $(1)) $(CURDIR)/$(2)
pipelines = $$(sed -n 's/^ *input \[\([0-9]*\):0\] status_valid;/\1/p' $(1) | awk '{ print $$1 + 1 }')

# SCAN SHIFT
# A level of the derivative names its testbench top with SCAN_SHIFT_DEFINES.
SCAN_SHIFT_DEFINES ?=

# The chain walk checks the netlist against the chain list of the stitch and
# writes each chain's length and polarity. The shift runs even when the walk
# fails, so that a broken chain is also seen at scan_out. Arguments: netlist,
# chain list, work folder.
scan_shift = mkdir -p $(3) && \
  { python3 scripts/scan_chain_walk.py $(1) $(2) $(3)/scan_chains.svh; walk=$$?; \
    printf '%s\n' +incdir+$(abspath $(3)) $(SCAN_SHIFT_DEFINES) $(call netlist_files,$(1),tests/netlist/scan_shift_tb.sv) \
      > $(3)/scan_shift.f; \
    /usr/bin/time -f 'scan shift: %e s, %M kB' $(NETLIST_BENCH) $(3)/scan_shift.f scan_shift_tb $(3)/scan_shift.log; \
    shift=$$?; \
    test $$walk -eq 0 -a $$shift -eq 0; }

# FOUR-STATE RESET
# Arguments: netlist, work folder.
four_state = mkdir -p $(2) && \
  printf '%s\n' $(call netlist_files,$(1),tests/netlist/four_state_tb.sv) > $(2)/four_state.f && \
  /usr/bin/time -f 'four-state: %e s, %M kB' $(NETLIST_BENCH) $(2)/four_state.f four_state_tb $(2)/four_state.log \
    PIPELINES=$(call pipelines,$(1))

.PHONY: scan-shift four-state scan-shift-broken four-state-broken

scan-shift: $(CELL_MODELS) $(NETLIST)
	$(call scan_shift,$(NETLIST),$(SCAN_CHAIN_LIST),$(NETSIM_DIR))

four-state: $(CELL_MODELS) $(NETLIST)
	$(call four_state,$(NETLIST),$(NETSIM_DIR))

# BAD INPUTS
# Each check runs on copies of the netlist with one fault made by
# tests/cases/make_bad_netlist.py. These targets pass only when the
# testbench ran to its end and failed on every copy.
BROKEN_DIR = $(NETSIM_DIR)/broken
SCAN_BROKEN_SWAP ?= 0 200 31 50

scan-shift-broken: $(CELL_MODELS)
	mkdir -p $(BROKEN_DIR)
	python3 tests/cases/make_bad_netlist.py $(NETLIST) $(BROKEN_DIR)/scan_cut.v --chain-list $(SCAN_CHAIN_LIST) \
	  --cut-scan 3 100
	python3 tests/cases/make_bad_netlist.py $(NETLIST) $(BROKEN_DIR)/scan_swap.v --chain-list $(SCAN_CHAIN_LIST) \
	  --swap-scan $(SCAN_BROKEN_SWAP)
	! ( $(call scan_shift,$(BROKEN_DIR)/scan_cut.v,$(SCAN_CHAIN_LIST),$(BROKEN_DIR)/scan_cut) )
	grep -q ': FAIL scan_shift_tb$$' $(BROKEN_DIR)/scan_cut/scan_shift.log
	! ( $(call scan_shift,$(BROKEN_DIR)/scan_swap.v,$(SCAN_CHAIN_LIST),$(BROKEN_DIR)/scan_swap) )
	grep -q ': FAIL scan_shift_tb$$' $(BROKEN_DIR)/scan_swap/scan_shift.log
	@echo "PASS scan-shift-broken: the shift failed on both broken netlists"

four-state-broken: $(CELL_MODELS)
	mkdir -p $(BROKEN_DIR)
	python3 tests/cases/make_bad_netlist.py $(NETLIST) $(BROKEN_DIR)/undriven_irq.v --undriven-output irq
	python3 tests/cases/make_bad_netlist.py $(NETLIST) $(BROKEN_DIR)/open_bvalid.v \
	  --open-register 'u_axi.axi_bvalid$$_DFFE_PP_'
	! ( $(call four_state,$(BROKEN_DIR)/undriven_irq.v,$(BROKEN_DIR)/undriven_irq) )
	grep -q ': FAIL four_state_tb$$' $(BROKEN_DIR)/undriven_irq/four_state.log
	! ( $(call four_state,$(BROKEN_DIR)/open_bvalid.v,$(BROKEN_DIR)/open_bvalid) )
	grep -q ': FAIL four_state_tb$$' $(BROKEN_DIR)/open_bvalid/four_state.log
	@echo "PASS four-state-broken: the check failed on both bad netlists"
