#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/pipe
mkdir -p "$out"
cd "$root"

files="rtl/ecs_pkg.sv $(ls rtl/ecs_heap*.sv rtl/ecs_sram_*.sv macros/*.sv)
rtl/ecs_flow_state.sv rtl/ecs_status_ingress.sv rtl/ecs_tag_unit.sv rtl/ecs_slot_ctrl.sv
rtl/ecs_flow_table.sv rtl/ecs_credit_egress.sv rtl/ecs_pipe_regs.sv rtl/ecs_pipeline.sv
model/ecs_model.sv tests/unit/pipeline_tb.sv"
printf '%s\n' $files > "$out/files.f"

tests=${TESTS:-"lone weights stale parity overrun one_bank registers enable two_keys wrap random random_wide"}
random_seeds=${RANDOM_SEEDS:-"1 2 3"}

runs=""
for test in $tests; do
  if [ "$test" = random ] || [ "$test" = random_wide ]; then
    for seed in $random_seeds; do
      runs="$runs $test:$seed"
    done
  else
    runs="$runs $test:1"
  fi
done

verilator --binary --timing --assert --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module pipeline_tb -Mdir "$out/verilator" -o pipeline_tb -f "$out/files.f" \
  > "$out/verilator_build.log" 2>&1 || { tail -20 "$out/verilator_build.log"; exit 1; }

status=0
for run in $runs; do
  test=${run%:*}
  seed=${run#*:}
  log=$out/verilator_${test}_$seed.log
  code=0
  "$out/verilator/pipeline_tb" +test=$test +seed=$seed > "$log" 2>&1 || code=$?
  if [ $code -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "ERROR\|BENCH FAIL\|%Error" "$log"; then
    echo "verilator $test seed $seed: pass ($(grep "^test " "$log" | cut -d: -f2-))"
  else
    echo "verilator $test seed $seed: FAIL (see $log)"
    status=1
  fi
done

for run in $runs; do
  test=${run%:*}
  seed=${run#*:}
  log=$out/simulator_${test}_$seed.log
  code=0
  tools/sim_unit.sh "$out/files.f" pipeline_tb "$seed" +test=$test +seed=$seed > "$log" 2>&1 || code=$?
  if [ $code -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "ERROR\|BENCH FAIL\|%Error" "$log"; then
    echo "simulator $test seed $seed: pass"
  else
    echo "simulator $test seed $seed: FAIL (see $log)"
    status=1
  fi
done

if [ $status = 0 ]; then
  echo "pipeline unit test: PASS"
else
  echo "pipeline unit test: FAIL"
fi
exit $status
