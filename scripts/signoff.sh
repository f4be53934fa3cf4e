#!/usr/bin/env bash
# Sign-off of both levels, run by `make signoff` after the flow has built them: the signoff
# command on each level, then the project's own checks. Prints one line per step and a count.
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/signoff_steps
mkdir -p $out
rm -f $out/*.status
threads=${NUM_CORES:-8}

step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo pass >"$out/$name.status"
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    echo fail >"$out/$name.status"
    echo "FAIL  $name ($((SECONDS - start)) s), log $log"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

# The signoff command, the partition first: the top's levels check reads its verdict
step signoff-rdu_part signoff run signoff/rdu_part.toml -j "$threads"
step signoff-iris_rdu signoff run signoff/iris_rdu.toml -j "$threads"

# Project checks
step four-state make four-state four-state-bad
step scan-shift make scan-shift scan-shift-bad
step flat-timing make flat-timing flat-timing-bad
step slvt-share make check-slvt check-slvt-bad
step channels make check-channels check-channels-bad
step macro-power make check-macro-power check-macro-power-bad
step ir-map make ir-map ir-map-bad

passed=$(grep -l '^pass$' $out/*.status | wc -l)
failed=$(grep -L '^pass$' $out/*.status | wc -l)
echo "signoff: $passed passed, $failed failed"
for level in rdu_part iris_rdu; do echo "$level: $(grep "^SIGNOFF" $out/signoff-$level.log | tail -n 1)"; done
[ "$failed" -eq 0 ]
