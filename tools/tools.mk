# SYNTHESIS
SYNTH_THREADS ?= 8
SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl
# The ECO's patched RTL at low effort, whose cones copy into the routed block
# with the fewest cells: on the release 1.2 block low copied 1,174 cells,
# medium 1,292 and high 1,361, against the ECO's bound of 1,500 with the
# layout's own additions (medium copied 1,174 on release 1.1).
ECO_SYNTH_RUN = env SYNTH_EFFORT=low $(SYNTH) tools/synth.tcl
# The same synthesis with every module kept, for the area of each unit.
SYNTH_UNITS_RUN = $(SYNTH) tools/synth_units.tcl
# Prints the summary lines of a synthesis log, and fails if it has none.
SYNTH_LOG_CHECK = grep -E 'FLOW-040|PROOF-001'

# PLACE AND ROUTE
PNR_THREADS ?= 8
PNR = laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(PNR_THREADS)

# SIMULATION
SIM = poppy
# The testbench from an unknown start, and from a random two-state start of
# the block. Both take FILELIST TOP [DUT_MODULE] SEED and then plusargs.
SIM_BENCH = tools/sim_bench.sh
FOUR_STATE_BENCH = tools/four_state_bench.sh

# EQUIVALENCE
LEC = eqcheck
LEC_RUN = tools/eqcheck.sh
# Passes only when the job in the folder given found a difference.
LEC_DIFFERS = tools/eqcheck_differs.sh
LEC_WALL_S ?= 3600
LEC_THREADS ?= 8

export SYNTH_THREADS LEC LEC_WALL_S LEC_THREADS SYNTH
