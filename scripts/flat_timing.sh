#!/usr/bin/env bash
# Flat timing of iris_rdu at the slow and fast corners, with the partition alone for comparison.
#   scripts/flat_timing.sh [--corner slow|fast] [--out DIR] [--sdc FILE] [--ideal-clocks]
#     [--part-netlist FILE] [--part-spef FILE] [--top-netlist FILE] [--top-spef FILE] [--no-alone]
# A SPEF name may hold {CORNER}, which becomes SS or FF. Defaults: sign-off's own extraction.
set -u
cd "$(dirname "$0")/.."

corners="slow fast"
out=build/flat/signoff
part_netlist=build/signoff/rdu_part/layout/final.v
part_spef="build/signoff/rdu_part/parasitics/{CORNER}.spef"
top_netlist=build/signoff/iris_rdu/layout/final.v
top_spef="build/signoff/iris_rdu/parasitics/{CORNER}.spef"
sdc=""
clocks=propagated
alone=1

while [ $# -gt 0 ]; do
  case "$1" in
    --corner) corners="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    --sdc) sdc="$2"; shift 2 ;;
    --part-netlist) part_netlist="$2"; shift 2 ;;
    --part-spef) part_spef="$2"; shift 2 ;;
    --top-netlist) top_netlist="$2"; shift 2 ;;
    --top-spef) top_spef="$2"; shift 2 ;;
    --ideal-clocks) clocks=ideal; shift ;;
    --no-alone) alone=0; shift ;;
    *) echo "flat_timing.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done

if ! command -v sta >/dev/null; then
  echo "flat_timing.sh: sta not found" >&2
  exit 2
fi

# One corner: the partition alone, then the flat top
run_corner() {
  local corner=$1
  local kit
  case "$corner" in
    slow) kit=SS ;;
    fast) kit=FF ;;
    *) echo "flat_timing.sh: corner $corner is neither slow nor fast" >&2; return 2 ;;
  esac
  local part_out=$out/rdu_part.$corner
  local top_out=$out/iris_rdu.$corner
  mkdir -p "$part_out" "$top_out"
  export FLAT_CORNER=$corner FLAT_CLOCKS=$clocks
  export FLAT_PART_NETLIST=$part_netlist FLAT_TOP_NETLIST=$top_netlist
  export FLAT_PART_SPEF=${part_spef//\{CORNER\}/$kit} FLAT_TOP_SPEF=${top_spef//\{CORNER\}/$kit}
  local part_status=0 alone_hold=""
  if [ $alone -eq 1 ]; then
    FLAT_DESIGN=rdu_part FLAT_OUT=$part_out FLAT_SDC="" \
      sta -no_init -exit scripts/flat_timing.tcl >"$part_out/sta.log" 2>&1
    part_status=$?
    alone_hold=$part_out/inside_hold.tsv
    echo "== $corner: rdu_part alone exit $part_status"
    grep -E '^(fault|result|setup_wns|setup_tns|hold_wns|hold_tns)' "$part_out/summary.txt"
  fi
  FLAT_DESIGN=iris_rdu FLAT_OUT=$top_out FLAT_SDC="$sdc" FLAT_ALONE_HOLD=$alone_hold \
    sta -no_init -exit scripts/flat_timing.tcl >"$top_out/sta.log" 2>&1
  local top_status=$?
  echo "== $corner: iris_rdu flat exit $top_status"
  grep -E '^(fault|result|setup_wns|setup_tns|hold_wns|hold_tns|hold_inside|loaded_unannotated)' "$top_out/summary.txt"
  # A session that stopped on a Tcl error leaves no result line
  [ $part_status -eq 0 ] && [ $top_status -eq 0 ] && grep -q '^result	PASS' "$top_out/summary.txt" &&
    { [ $alone -eq 0 ] || grep -q '^result	PASS' "$part_out/summary.txt"; }
}

# The corners run side by side, one thread each
mkdir -p "$out"
status=0
pids=()
for corner in $corners; do
  run_corner "$corner" >"$out/$corner.txt" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
for corner in $corners; do
  cat "$out/$corner.txt"
done
exit $status
