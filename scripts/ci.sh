#!/usr/bin/env bash
# Continuous integration steps, run by `make ci`; prints one line per step and a closing count
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo pass >"build/ci/$name.status"
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    echo fail >"build/ci/$name.status"
    echo "FAIL  $name ($((SECONDS - start)) s), log $log"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# The SRAM Liberty views that both sign-off configurations name
step kit-libs make kit-libs

# Function checks of both levels, beside the partition's flow
step function-rdu_part signoff run signoff/rdu_part.toml --only lock,design,bench,mutants,coverage -j 3 --out build/ci/rdu_part &
sleep 5
step function-iris_rdu signoff run signoff/iris_rdu.toml --only lock,design,bench,mutants,coverage -j 3 \
  -D part_views=build/iris_rdu/abstract --out build/ci/iris_rdu &

# Partition through global placement, with the floorplan check and its bad case
step flow-rdu_part make ci-flow NUM_CORES=8
step abstract-rdu_part make abstract-part NUM_CORES=8
step early-rdu_part signoff run signoff/rdu_part.toml --early build/rdu_part/placed.odb --out build/ci/rdu_part.early
step synth-iris_rdu make synth-top NUM_CORES=8
step early-iris_rdu signoff run signoff/iris_rdu.toml --early build/iris_rdu/synth.v \
  -D part_views=build/iris_rdu/abstract --out build/ci/iris_rdu.early
step four-state make four-state four-state-bad
wait

# Every step leaves its verdict, the background ones too
passed=$(grep -l '^pass$' build/ci/*.status | wc -l)
failed=$(grep -L '^pass$' build/ci/*.status | wc -l)
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
