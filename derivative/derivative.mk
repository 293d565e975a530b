# FOUR-PIPELINE DERIVATIVE: SOURCES
# The released RTL stays as it is. The derivative's sources are a copy of it
# patched as the ECO is, with the slice and the four-pipeline top added, and
# the bench patched for four pipelines on top of the ECO's bench patch.
# The released files are listed by folder, since a derivative level sets
# RTL_FILES to the copy that this rule makes.
DERIVATIVE_SRC = $(BUILD_ROOT)/derivative/src
DERIVATIVE_RTL = derivative/rtl/ecs_slice.sv derivative/rtl/ecs_x4.sv
DERIVATIVE_PATCHES = $(wildcard derivative/*.patch)
DERIVATIVE_SOURCES = $(wildcard rtl/*.sv) $(wildcard macros/*.sv model/*.sv tb/*.sv) tb/ecs_tb.f \
  $(ECO_PATCHES) $(DERIVATIVE_RTL) $(DERIVATIVE_PATCHES)

# The slice is the patched pipeline and the units below it. The top's own
# files are the rest, less the flat block's top.
SLICE_UNITS = ecs_pkg ecs_pipeline ecs_credit_egress ecs_flow_state ecs_flow_table ecs_heap ecs_heap_first \
  ecs_heap_least ecs_heap_node ecs_heap_reorder ecs_pipe_regs ecs_slot_ctrl ecs_sram_256x128 ecs_sram_256x64 \
  ecs_sram_32x46 ecs_sram_64x256 ecs_status_ingress ecs_tag_unit
X4_UNITS = ecs_pkg ecs_axi_slave ecs_credit_port ecs_global_ctrl ecs_reset_sync ecs_strobe_port ecs_sync_cell
SLICE_RTL_FILES = $(foreach unit,$(SLICE_UNITS),$(DERIVATIVE_SRC)/rtl/$(unit).sv) $(DERIVATIVE_SRC)/rtl/ecs_slice.sv
X4_RTL_FILES = $(foreach unit,$(X4_UNITS),$(DERIVATIVE_SRC)/rtl/$(unit).sv) $(DERIVATIVE_SRC)/rtl/ecs_x4.sv
X4_ALL_RTL_FILES = $(SLICE_RTL_FILES) $(filter-out $(DERIVATIVE_SRC)/rtl/ecs_pkg.sv,$(X4_RTL_FILES))

.PHONY: derivative-src

derivative-src: $(DERIVATIVE_SRC)/ecs_x4_tb.f

$(DERIVATIVE_SRC)/ecs_x4_tb.f: $(DERIVATIVE_SOURCES) derivative/derivative.mk
	rm -rf $(DERIVATIVE_SRC)
	mkdir -p $(DERIVATIVE_SRC)
	cp -r rtl macros model tb $(DERIVATIVE_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(DERIVATIVE_SRC) < $$patch || exit 1; \
	done
	cp $(DERIVATIVE_RTL) $(DERIVATIVE_SRC)/rtl/
	for patch in $(DERIVATIVE_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(DERIVATIVE_SRC) < $$patch || exit 1; \
	done
	rm $(DERIVATIVE_SRC)/rtl/ecs.sv
	for file in $(X4_ALL_RTL_FILES) $(DERIVATIVE_SRC)/macros/*.sv $(DERIVATIVE_SRC)/model/*.sv $(DERIVATIVE_SRC)/tb/*.sv; do \
	  test -f $$file || exit 1; \
	  echo $$file; \
	done > $@
