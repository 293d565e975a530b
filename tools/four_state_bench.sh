#!/usr/bin/env bash
# Usage: tools/four_state_bench.sh FILELIST TOP DUT_MODULE SEED [PLUSARG ...]
set -euo pipefail
files=$1
top=$2
module=$3
seed=$4
shift 4
exec poppy sim -f "$files" --top "$top" --seed "$seed" --threads "${SIM_THREADS:-4}" \
  --two-state=random:"$seed" --two-state-module "$module" "$@"
