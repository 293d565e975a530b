#!/usr/bin/env bash
# Usage: scripts/bench_verdict.sh STATUS LOG
# STATUS is the exit status of the run that wrote LOG; 124 stands for a
# run stopped by its time-out. Prints the verdict and exits 0 only for a pass.
set -uo pipefail
status=$1
log=$2

if [[ ! -r $log ]]; then
  echo "FAIL: no log $log"
  exit 1
fi

verdicts=$(grep -cE '^(BENCH|MODEL) (PASS|FAIL)$' "$log")
verdict=$(grep -E '^(BENCH|MODEL) (PASS|FAIL)$' "$log" | tail -n 1)
errors=$(grep -c '^ERROR' "$log")

# Reasons
reasons=()
if [[ $status == 124 ]]; then
  reasons+=("time-out")
elif [[ $status != 0 ]]; then
  reasons+=("exit status $status")
fi
if [[ -z $verdict ]]; then
  reasons+=("no verdict")
elif [[ $verdict != "BENCH PASS" ]]; then
  reasons+=("$verdict")
fi
if [[ $verdicts -gt 1 ]]; then
  reasons+=("$verdicts verdict lines")
fi
if [[ $errors -gt 0 ]]; then
  reasons+=("$errors ERROR lines")
fi

if [[ ${#reasons[@]} -eq 0 ]]; then
  echo "BENCH PASS"
  exit 0
fi
joined=$(printf '%s, ' "${reasons[@]}")
echo "FAIL: ${joined%, }"
exit 1
