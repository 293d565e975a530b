#!/usr/bin/env bash
# Usage: tools/sim_bench.sh FILELIST TOP SEED [PLUSARG ...]
set -euo pipefail
files=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$files" --top "$top" --seed "$seed" --threads "${SIM_THREADS:-4}" "$@"
