#!/usr/bin/env bash
# Stream a level's final DEF to GDS with the kit's cell layouts and any partitions' GDS
# usage: gds.sh BUILD_DIR LEVEL [GDS ...]
set -euo pipefail

build=$1
level=$2
shift 2
platform=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-python3}

# The tech file's LEF paths count from the DEF's folder, so it is written next to the DEF.
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for vt in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
done
lefs+=($MACRO_LEFS)
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$build"

gds_files=""
for vt in L R SL; do
  gds_files+=" $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done
for file in "$@"; do
  gds_files+=" $file"
done

# The kit's SRAM macros have no layout, so they stay empty cells in the GDS.
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$level" -rd in_def="$build/6_final.def" \
  -rd in_files="$gds_files" -rd seal_file="" -rd out_file="$build/6_final.gds" \
  -rd tech_file="$build/klayout.lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"

# The stream carries the time it was written, so the same database gave a new GDS each time and
# a partition streamed again no longer matched its own sign-off run. Written again without time
# stamps, the same DEF always gives the same bytes.
"$python" - "$build/6_final.gds" <<'PYTHON'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(sys.argv[1], options)
PYTHON
