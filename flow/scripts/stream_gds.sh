#!/usr/bin/env bash
# Stream a level's GDS from its final DEF, merged with the kit's cell layouts
#
#   stream_gds.sh DESIGN FOLDER [LEF... -- GDS...]
#
# FOLDER holds final.def and receives final.gds. LEF and GDS files of macros
# follow the design name. Set GDS_ALLOW_EMPTY to a pattern of macros that
# have no layout (the fakeram SRAMs).
set -euo pipefail

design=$1
folder=$(realpath "$2")
shift 2
lefs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do lefs+=("$(realpath "$1")"); shift; done
[ $# -gt 0 ] && shift
layouts=()
while [ $# -gt 0 ]; do layouts+=("$(realpath "$1")"); shift; done

platform=$FLOW_HOME/platforms/asap7
mkdir -p "$folder/logs"

# The layer file finds its LEFs relative to the DEF's folder, so it is
# written there. Streamed from elsewhere, the GDS would lose its vias.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$folder/klayout.lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
    "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" "${lefs[@]}" \
  --reference-dir "$folder"

# def2stream exits with its count of missing and orphan cells.
klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$folder/final.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds ${layouts[*]}" \
  -rd seal_file= \
  -rd out_file="$folder/final.gds" \
  -rd tech_file="$folder/klayout.lyt" \
  -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$folder/logs/gds.log"
test -s "$folder/final.gds"
