#!/bin/sh
# Passes only when the equivalence job in folder $1 ended with a difference
# found: a crash, a time-out or an inconclusive job is no catch.
set -eu
verdict=$(grep -o 'Verdict: [A-Z-]*' "$1/eqcheck.log" | tail -n 1 || true)
echo "equivalence job in $1: ${verdict:-no verdict}"
test "$verdict" = "Verdict: NOT-EQUIVALENT"
