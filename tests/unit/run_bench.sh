#!/usr/bin/env bash
# Usage: tests/unit/run_bench.sh [--four-state SEED] [RUN ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/tb}

runs=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=full_heaps +seed=1"
  "+test=review"
  "+test=resets"
  "+test=reset_crossing"
  "+test=regs"
  "+test=parity_empty"
  "+test=model_check"
  "+test=meetings"
)

four_state=""
if [[ ${1:-} == --four-state ]]; then
  four_state=${2:?seed}
  shift 2
fi
if [[ $# -gt 0 ]]; then
  runs=("$@")
fi

mkdir -p "$build"
for file in rtl/*.sv macros/*.sv; do
  grep -qx "$file" tb/ecs_tb.f || { echo "tb/ecs_tb.f does not list $file"; exit 1; }
done

if [[ -n $four_state ]]; then
  status=0
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    echo "== $name (four-state, random start $four_state)"
    if ! tools/four_state_bench.sh tb/ecs_tb.f ecs_tb ecs "$four_state" $run > "$build/$name.four_state.log" 2>&1; then
      status=1
    fi
    grep -m 6 -E '^(ERROR|FIGURE|BENCH)|Time:' "$build/$name.four_state.log" || true
    tail -n 1 "$build/$name.four_state.log" | grep -qx 'BENCH PASS' || status=1
  done
  exit $status
fi

verilator --binary --timing -Wno-fatal -j 4 --top-module ecs_tb --Mdir "$build/verilator" \
  -f tb/ecs_tb.f > "$build/build.log" 2>&1 || { tail -n 40 "$build/build.log"; exit 1; }

status=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  start=$(date +%s%N)
  "$build/verilator/Vecs_tb" $run +period_ns=0.851 > "$build/$name.log" 2>&1 || true
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  total=$(( total + milliseconds ))
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$build/$name.log" | tail -n 1 || true)
  printf '%-28s %6d ms  %s\n' "$name" "$milliseconds" "${verdict:-no verdict}"
  grep '^FIGURE' "$build/$name.log" | sed 's/^/    /' || true
  if [[ $verdict != "BENCH PASS" ]] || grep -q '^ERROR' "$build/$name.log"; then
    grep -m 12 -A 3 '^ERROR' "$build/$name.log" | sed 's/^/    /' || true
    status=1
  fi
done
printf 'all runs: %d ms\n' "$total"
exit $status
