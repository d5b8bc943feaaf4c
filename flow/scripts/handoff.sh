#!/usr/bin/env bash
# Hand-off views of one level: GDS, LEF, Liberty at each corner, netlist, SPEF at each corner
# and the SDC of each mode
# usage: handoff.sh LEVEL SOURCE_DIR FUNC_SDC OUT_DIR [CLUSTER_DIR EXCHANGE_DIR]
#   SOURCE_DIR holds the level's 6_final.{odb,gds,v,spef}; a tile also names the folders of the
#   partition views that it was closed with.
set -euo pipefail

level=$1
source_dir=$2
func_sdc=$3
out=$4
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
: "${FLOW_HOME:?FLOW_HOME must point at the ORFS flow directory}"
export THREADS=${THREADS:-4}

setting() {
  make --no-print-directory -s -f "flow/$level/config.mk" -E 'value-%: ; @echo $($*)' "value-$1"
}

for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do
  [ -f "$source_dir/$file" ] || { echo "handoff $level: $source_dir/$file is missing" >&2; exit 1; }
done
mkdir -p "$out"

# Layout, netlist and constraints
cp "$source_dir/6_final.gds" "$out/$level.gds"
cp "$source_dir/6_final.v" "$out/$level.v"
cp "$func_sdc" "$out/${level}_func.sdc"
cp "constraints/${level}_shift.sdc" "$out/${level}_shift.sdc"

# The kit has one set of extraction rules, so every corner's SPEF is the same extraction.
for corner in slow typical fast; do
  cp "$source_dir/6_final.spef" "$out/${level}_$corner.spef"
done

# Timing views and abstract, one corner a session
if [ "$level" = ep_tile ]; then
  cluster=$5
  exchange=$6
  export MACRO_LEFS="$cluster/ep_cluster.lef $exchange/ep_exchange.lef"
else
  export MACRO_LEFS=$(setting ADDITIONAL_LEFS)
  export MACRO_LIBS=$(setting ADDITIONAL_LIBS)
fi
for corner in slow typical fast; do
  if [ "$level" = ep_tile ]; then
    export MACRO_LIBS="$cluster/ep_cluster_$corner.lib $exchange/ep_exchange_$corner.lib"
  fi
  LEVEL=$level HANDOFF_CORNER=$corner HANDOFF_OUT=$out HANDOFF_DB=$source_dir/6_final.odb \
    HANDOFF_SDC=$func_sdc HANDOFF_SPEF=$source_dir/6_final.spef \
    openroad -no_init -no_splash -exit flow/scripts/handoff_view.tcl > "$out/view_$corner.log" 2>&1 \
    || { tail -n 20 "$out/view_$corner.log" >&2; exit 1; }
  [ -f "$out/${level}_$corner.lib" ] || { echo "handoff $level: no $corner view, see $out/view_$corner.log" >&2; exit 1; }
done
[ -f "$out/$level.lef" ] || { echo "handoff $level: no LEF written" >&2; exit 1; }
echo "handoff $level: $(ls "$out" | grep -v '\.log$' | wc -l) files in $out"
