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

# A run passes on exit status 0 with BENCH PASS as its one verdict and no
# ERROR line. A run still going after BENCH_TIMEOUT seconds is stopped and fails.
timeout_s=${BENCH_TIMEOUT:-600}
status=0
total=0

judge() {
  local name=$1 log=$2 code=$3 milliseconds=$4 verdict failed=0
  total=$(( total + milliseconds ))
  verdict=$(scripts/bench_verdict.sh "$code" "$log") || failed=1
  printf '%-28s %6d ms  %s\n' "$name" "$milliseconds" "$verdict"
  grep '^FIGURE' "$log" | sed 's/^/    /' || true
  if [[ $failed == 1 ]]; then
    grep -m 12 -A 3 '^ERROR' "$log" | sed 's/^/    /' || true
    status=1
  fi
}

if [[ -n $four_state ]]; then
  echo "four-state simulator, random start $four_state"
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$build/$name.four_state.log"
    start=$(date +%s%N)
    code=0
    timeout "$timeout_s" tools/four_state_bench.sh tb/ecs_tb.f ecs_tb ecs "$four_state" $run > "$log" 2>&1 || code=$?
    judge "$name" "$log" "$code" $(( ($(date +%s%N) - start) / 1000000 ))
  done
  printf 'all runs: %d ms\n' "$total"
  exit $status
fi

verilator --binary --timing -Wno-fatal -j 4 --top-module ecs_tb --Mdir "$build/verilator" \
  -f tb/ecs_tb.f > "$build/build.log" 2>&1 || { tail -n 40 "$build/build.log"; exit 1; }

for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  start=$(date +%s%N)
  code=0
  timeout "$timeout_s" "$build/verilator/Vecs_tb" $run +period_ns=0.851 > "$log" 2>&1 || code=$?
  judge "$name" "$log" "$code" $(( ($(date +%s%N) - start) / 1000000 ))
done
printf 'all runs: %d ms\n' "$total"
exit $status
