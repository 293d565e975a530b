#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/top"
mkdir -p "$out"

# The whole RTL is used by default. With the argument "standin" the pipeline
# comes from a stand-in kept in the build folder, for use while the real one
# does not elaborate yet.
shared=("$root/rtl/ecs_pkg.sv" "$root/rtl/ecs_sync_cell.sv" "$root/rtl/ecs_reset_sync.sv"
        "$root/rtl/ecs_strobe_port.sv" "$root/rtl/ecs_credit_port.sv" "$root/rtl/ecs_axi_slave.sv"
        "$root/rtl/ecs_global_ctrl.sv" "$root/rtl/ecs.sv")
if [ "${1:-}" = standin ]; then
  [ -f "$out/ecs_pipeline_standin.sv" ] || { echo "FAIL run_top_smoke: no stand-in in $out" >&2; exit 1; }
  sources=("${shared[@]}" "$out/ecs_pipeline_standin.sv")
else
  sources=("$root"/rtl/*.sv)
  if [ -d "$root/macros" ]; then
    sources+=("$root"/macros/*.sv)
  fi
fi
sources+=("$root/tests/unit/top_smoke_tb.sv")
printf '%s\n' "${sources[@]}" > "$out/files.f"

# Verilator
verilator --binary --timing -j 4 --top-module top_smoke_tb --timescale 1ps/1ps -Wno-fatal -Werror-INITIALDLY \
  --Mdir "$out/verilator" -f "$out/files.f" > "$out/verilator_build.log" 2>&1 \
  || { tail -30 "$out/verilator_build.log"; echo "FAIL run_top_smoke: Verilator build"; exit 1; }
"$out/verilator/Vtop_smoke_tb" > "$out/verilator_run.log" 2>&1 || true
grep -q '^PASS top_smoke_tb' "$out/verilator_run.log" \
  || { tail -30 "$out/verilator_run.log"; echo "FAIL run_top_smoke: Verilator run"; exit 1; }
echo "Verilator: $(grep -E '^(PASS|core-reset)' "$out/verilator_run.log" | tr '\n' ' ')"

# Four-state simulator
cd "$out"
"$root/tools/sim_unit.sh" "$out/files.f" top_smoke_tb 1 > "$out/four_state_run.log" 2>&1 \
  || { tail -30 "$out/four_state_run.log"; echo "FAIL run_top_smoke: four-state run"; exit 1; }
grep -q '^PASS top_smoke_tb' "$out/four_state_run.log" \
  || { tail -30 "$out/four_state_run.log"; echo "FAIL run_top_smoke: four-state run"; exit 1; }
echo "Four-state: $(grep -E '^(PASS|core-reset)' "$out/four_state_run.log" | tr '\n' ' ')"

# Four-state simulator from random start states
for seed in 1 2 3; do
  "$root/tools/sim_unit.sh" "$out/files.f" top_smoke_tb "$seed" --random-start ecs \
    > "$out/random_start_$seed.log" 2>&1 \
    || { tail -30 "$out/random_start_$seed.log"; echo "FAIL run_top_smoke: random start $seed"; exit 1; }
  grep -q '^PASS top_smoke_tb' "$out/random_start_$seed.log" \
    || { tail -30 "$out/random_start_$seed.log"; echo "FAIL run_top_smoke: random start $seed"; exit 1; }
done
echo "Random start states 1 to 3: PASS"
echo "top smoke unit test: PASS"
