#!/usr/bin/env bash
# GDS of a level from its final DEF, merged with the cells' layouts by the platform's KLayout script
# usage: gds.sh LEVEL "MACRO..." [BLOCK.gds...]
set -euo pipefail

level=$1
macros=$2
shift 2
platform=$FLOW_HOME/platforms/asap7
build=build/$level

lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for vt in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
done
for macro in $macros; do
  lefs+=("$platform/lef/$macro.lef")
done
for extra in "$@"; do
  lefs+=("${extra%.gds}.lef")
done

"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$build"

cell_gds="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds"
cell_gds+=" $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
for extra in "$@"; do
  cell_gds+=" $extra"
done

# The router's end stubs shorter than half a wire's width are folded into their wires, since
# KLayout draws them shorter than the database holds them (flow/common/def_stub_ends.py)
"${PYTHON_EXE:-python3}" "$(dirname "$0")/def_stub_ends.py" "$build/final.def" "$build/final_gds.def"

# The kit's SRAMs have no layout, so their cells stay empty in the GDS
GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*' klayout -zz -rd design_name="$level" -rd in_def="$build/final_gds.def" \
  -rd in_files="$cell_gds" -rd seal_file="" -rd out_file="$build/final.gds" \
  -rd tech_file="$build/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py" \
  2>&1 | tee "$build/gds.log"
grep -q "ERROR" "$build/gds.log" && { echo "gds.sh: errors in the merge"; exit 1; }
exit 0
