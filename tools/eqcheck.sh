#!/bin/sh
set -eu
work=$1
netlist=$2
hints=$3
shift 3

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the resolved folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
for file in "$@"; do
  realpath "$file"
done > "$work/in/rtl.f"

# REFERENCE
# Once the chains are stitched, scan_out is taken off both sides, and scan_en
# is held at 0 in any case. With LEC_GOLDEN_NETLIST the reference is that
# netlist instead of the RTL (an ECO's routed netlist against its own
# synthesis); the RTL file list is then empty and the hints folder is "-".
strip_scan_out() {
  python3 - "$1" "$2" <<'EDIT'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index("module ")
end = text.index(";", start)
ports = [port.strip() for port in text[text.index("(", start) + 1:text.rindex(")", start, end)].split(",")]
header = text[start:text.index("(", start)] + "(" + ", ".join(port for port in ports if port != "scan_out") + ");"
body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text[end + 1:], count=1)
open(sys.argv[2], "w").write(text[:start] + header + body)
EDIT
}
libs=""
for lib in $LIB_FILES; do
  libs="$libs --lib $lib"
done
# Hardened blocks of the level stay black boxes on both sides, as in synthesis.
for module in ${SYNTH_BLACKBOXES:-}; do
  libs="$libs --blackbox $module"
done
if [ -n "${LEC_GOLDEN_NETLIST:-}" ]; then
  strip_scan_out "$LEC_GOLDEN_NETLIST" "$work/in/ref.v"
  : > "$work/in/ref.v.boxes"
  strip_scan_out "$netlist" "$work/in/netlist.v"
elif [ "${LEC_SCAN:-0}" = 1 ]; then
  $SYNTH ref --top "$DESIGN_NAME" $libs --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" -f "$work/in/rtl.f"
  strip_scan_out "$netlist" "$work/in/netlist.v"
else
  $SYNTH ref --top "$DESIGN_NAME" $libs \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" -f "$work/in/rtl.f"
  cp "$netlist" "$work/in/netlist.v"
fi
hint_line=""
if [ "$hints" != "-" ]; then
  cp -r "$(realpath "$hints")" "$work/in/hints"
  hint_line="hints: ['in/hints']"
fi

# JOB
# LEC_CLOCK_GATES=as_enables lets a library clock gate stand for an enable,
# as gatesyn's hints ask; the ECO's job sets it.
liberty=$(for lib in $LIB_FILES; do printf "'%s', " "$(realpath "$lib")"; done)
# Clocks and reset values of the level; the block's by default.
clocks=$(printf "'%s', " ${LEC_CLOCKS:-clk aclk})
resets=${LEC_RESET:-"rst_n: 0, aresetn: 0"}
gates=""
if [ -n "${LEC_CLOCK_GATES:-}" ]; then
  gates="clock_gates: $LEC_CLOCK_GATES"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
control_rule: off
constants: {scan_en: 0}
reset: {$resets}
reset_cycles: 8
$gates
$hint_line
ignored_cells: ['TAPCELL_ASAP7_75t_R']
threads: $LEC_THREADS
budget_wall_s: $LEC_WALL_S
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
$LEC --config job.yaml
