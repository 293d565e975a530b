# ECO: HEAP PARITY
# The signed-off RTL stays as it is. The ECO's RTL and bench are patches,
# applied to a copy in $(ECO_SRC). They must apply without fuzz, so that a
# change of the files beneath them shows as a failed hunk to rebase.
ECO_SRC = $(BUILD)/eco/src
ECO_TB = $(BUILD)/eco/tb
ECO_PATCHES = eco/heap_parity_rtl.patch eco/heap_parity_bench.patch
ECO_SOURCES = $(RTL_FILES) $(wildcard macros/*.sv model/*.sv tb/*.sv) tb/ecs_tb.f
ECO_RUNS = test=workload test=random,seed=1 test=random,seed=2 test=full_heaps,seed=1 test=review \
  test=resets test=reset_crossing test=regs test=parity_empty test=model_check test=meetings \
  test=heap_parity,seed=1 test=heap_parity,seed=2 test=heap_parity,seed=3

.PHONY: eco-src eco-bench

eco-src: $(ECO_SRC)/ecs_tb.f

$(ECO_SRC)/ecs_tb.f: $(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl macros model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	sed 's|^|$(ECO_SRC)/|' tb/ecs_tb.f > $@

# A run passes on exit status 0 with BENCH PASS as its one verdict line and
# no ERROR line, and fails when still going after BENCH_TIMEOUT seconds.
eco-bench: $(ECO_SRC)/ecs_tb.f
	rm -rf $(ECO_TB)
	mkdir -p $(ECO_TB)
	$(VERILATE_BENCH) --Mdir $(ECO_TB)/verilator \
	  -f $(ECO_SRC)/ecs_tb.f > $(ECO_TB)/build.log 2>&1 || (tail -n 40 $(ECO_TB)/build.log; false)
	status=0; \
	for run in $(ECO_RUNS); do \
	  code=0; \
	  timeout $(BENCH_TIMEOUT) $(ECO_TB)/verilator/Vecs_tb +$$(echo $$run | sed 's/,/ +/g') +period_ns=0.851 \
	    > $(ECO_TB)/$$run.log 2>&1 || code=$$?; \
	  verdict=$$($(BENCH_VERDICT) $$code $(ECO_TB)/$$run.log) || status=1; \
	  printf '%-24s %s\n' $$run "$$verdict"; \
	  grep -E '^(ERROR|leaf parity)' $(ECO_TB)/$$run.log | sed 's/^/    /'; \
	done; \
	exit $$status

# SIGN-OFF DESCRIPTION
# signoff/ecs_eco.json is written from design.json by this generator: the
# patched sources, and the block's bench runs with the injection runs added.
# Sign-off takes at most 12 bench runs, so it runs the first injection seed
# beside the block's 11 runs; eco-bench runs all three seeds. A comma stands
# for the space between one run's plusargs.
ECO_DESIGN_RUNS = +test=heap_parity,+seed=1
eco_design_json = python3 scripts/eco_design_json.py design.json $(1) --src $(ECO_SRC) \
  $(foreach run,$(ECO_DESIGN_RUNS),--run '$(subst $(comma), ,$(run))')
comma = ,

.PHONY: eco-design-json eco-design-json-check

eco-design-json:
	$(call eco_design_json,signoff/ecs_eco.json)

eco-design-json-check:
	mkdir -p $(BUILD)/eco
	$(call eco_design_json,$(BUILD)/eco/design.json)
	diff signoff/ecs_eco.json $(BUILD)/eco/design.json
