#!/usr/bin/env bash
# Usage: tools/sim_unit.sh FILELIST TOP SEED [--timescale UNIT/PRECISION] [--param NAME=VALUE ...] [--random-start MODULE] [PLUSARG ...]
set -euo pipefail
files=$1
top=$2
seed=$3
shift 3
options=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --timescale) options+=(--timescale "$2"); shift 2 ;;
    --param) options+=("-G$2"); shift 2 ;;
    --random-start) options+=(--two-state=random:"$seed" --two-state-module "$2"); shift 2 ;;
    *) break ;;
  esac
done
exec poppy sim -f "$files" --top "$top" --seed "$seed" --threads "${SIM_THREADS:-4}" "${options[@]}" "$@"
