#!/usr/bin/env bash
# The scan shift simulation must fail on tests/cases/scan_shift_bad.v, and for the right reasons
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/scan_shift/bad

if python3 scripts/scan_shift.py --top scan_case --out $out --jobs 1 tests/cases/scan_shift_bad.v; then
  echo "scan_shift passed tests/cases/scan_shift_bad.v"
  exit 1
fi

# Chain 0 shifts, chains 1 and 4 mismatch in simulation, chains 2 and 3 fail the trace
report=$out/report.txt
expected=(
  '^ *0 +3 +4 +[0-9]+ +0 *$'
  '^ *1 +3 +3 +[0-9]+ +[1-9][0-9]* +cycle'
  '^ *4 +2 +2 +[0-9]+ +[1-9][0-9]* +cycle'
  '^FAIL chain 2: .*stops at net chain2_g after 1 flops'
  '^FAIL chain 3: .*holds no flops'
)
for pattern in "${expected[@]}"; do
  if ! grep -Eq "$pattern" $report; then
    echo "scan_shift failed on tests/cases/scan_shift_bad.v, but $report lacks /$pattern/"
    exit 1
  fi
done
echo "scan_shift failed on tests/cases/scan_shift_bad.v, as it must"
