#!/bin/sh
# Runs the heap testbench in Verilator and in the simulator, several seeds each.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/heap
mkdir -p "$out"
cd "$root"

cat > "$out/files.f" <<EOF
rtl/ecs_pkg.sv
rtl/ecs_heap_least.sv
rtl/ecs_heap_first.sv
rtl/ecs_heap_reorder.sv
rtl/ecs_heap_node.sv
rtl/ecs_heap.sv
rtl/ecs_sram_32x46.sv
rtl/ecs_sram_64x256.sv
rtl/ecs_sram_256x128.sv
macros/fakeram_32x46.sv
macros/fakeram7_64x256.sv
macros/fakeram_256x128.sv
tests/unit/heap_tb.sv
EOF

verilator_seeds=${VERILATOR_SEEDS:-"1 2 3 4 5 6 7 8"}
verilator_ops=${VERILATOR_OPS:-300000}
simulator_seeds=${SIMULATOR_SEEDS:-"1 2 3 4"}
simulator_ops=${SIMULATOR_OPS:-300000}
status=0

# Plain F order without active bits, F as the pipeline has it (active bits,
# no rank order) and E (rank order).
for variant in plain f e; do
  case $variant in
    plain) rank_order=0; level1_flag=0 ;;
    f) rank_order=0; level1_flag=1 ;;
    e) rank_order=1; level1_flag=0 ;;
  esac
  parameters="-GRANK_ORDER=$rank_order -GLEVEL1_FLAG=$level1_flag"

  # Verilator, with registers and memories starting from random values.
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique $parameters \
    --top-module heap_tb -Mdir "$out/verilator_$variant" -o heap_tb -f "$out/files.f" \
    > "$out/verilator_${variant}_build.log" 2>&1 \
    || { tail -20 "$out/verilator_${variant}_build.log"; echo "heap unit test: FAIL (Verilator build)"; exit 1; }
  for seed in $verilator_seeds; do
    log=$out/verilator_${variant}_seed$seed.log
    "$out/verilator_$variant/heap_tb" +seed=$seed +ops=$verilator_ops +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 && code=0 || code=$?
    grep "heap_tb seed" "$log" || true
    if [ $code != 0 ] || [ "$(grep -c '^BENCH PASS$' "$log")" != 1 ] || grep -q "BENCH FAIL\|%Error" "$log"; then
      echo "verilator $variant seed $seed: FAIL ($log)"
      status=1
    fi
  done

  # The simulator, four-state, registers starting unknown.
  for seed in $simulator_seeds; do
    log=$out/simulator_${variant}_seed$seed.log
    tools/sim_unit.sh "$out/files.f" heap_tb $seed --timescale 1ns/1ps \
      --param RANK_ORDER=$rank_order --param LEVEL1_FLAG=$level1_flag +seed=$seed +ops=$simulator_ops > "$log" 2>&1 && code=0 || code=$?
    grep "heap_tb seed" "$log" || true
    if [ $code != 0 ] || [ "$(grep -c '^BENCH PASS$' "$log")" != 1 ] || grep -q "BENCH FAIL\|rror" "$log"; then
      echo "simulator $variant seed $seed: FAIL ($log)"
      status=1
    fi
  done
done

if [ $status = 0 ]; then
  echo "heap unit test: PASS"
else
  echo "heap unit test: FAIL"
fi
exit $status
