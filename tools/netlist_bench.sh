#!/usr/bin/env bash
# Usage: tools/netlist_bench.sh FILELIST TOP LOG [PARAMETER=VALUE ...]
set -uo pipefail
files=$1
top=$2
log=$3
shift 3

parameters=()
for parameter in "$@"; do
  parameters+=(-G "$parameter")
done

# Zero-delay gate models: timing checks and specify paths are off.
poppy sim -f "$files" --top "$top" --seed 1 --threads 4 -nospecify "${parameters[@]}" > "$log" 2>&1
status=$?
grep -E "^(scan shift|four-state|PASS|FAIL|ERROR|poppy: error)" "$log" || true
if [ $status -ne 0 ] || ! grep -q "^PASS $top\$" "$log"; then
  echo "FAIL $top: simulator exit $status, see $log"
  exit 1
fi
