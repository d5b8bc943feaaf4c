#!/usr/bin/env bash
# Run one step of revision B at one level.
# usage: eco/run.sh LEVEL STEP    (LEVEL: ep_exchange ep_tile; STEP: eco final gds abstract image)
# Revision A's final views are read from REVB_START/LEVEL (default build/LEVEL), and revision B
# is written to build/LEVEL_revb.
set -euo pipefail

level=$1
step=$2
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
: "${FLOW_HOME:?FLOW_HOME must point at the ORFS flow directory}"

start_root=${REVB_START:-build}
[[ $start_root = /* ]] || start_root=$root/$start_root
export FLOW_DIR=$root/flow
export THREADS=${THREADS:-3}
export LEVEL=$level
export BUILD_DIR=$root/build/${level}_revb
export REVB_START=$start_root/$level
# REVB_EXCHANGE_VIEWS=FOLDER times the tile against other exchange views, such as revision A's.
exchange=${REVB_EXCHANGE_VIEWS:-$root/build/ep_exchange_revb}
cluster=$start_root/ep_cluster

setting() {
  make --no-print-directory -s -f "$1" -E 'value-%: ; @echo $($*)' "value-$2"
}

mkdir -p "$BUILD_DIR/logs" "$BUILD_DIR/reports"

# Constraints: the level's functional SDC with revision B's patch, in the build folder
sdc=constraints/${level}_func.sdc
export SDC_FILE=$BUILD_DIR/${level}_func.sdc
patch -s --fuzz=0 -o - "$sdc" "eco/${level}_func.patch" > "$SDC_FILE.tmp"
mv "$SDC_FILE.tmp" "$SDC_FILE"

config=flow/$level/config.mk
export DONT_USE_CELLS=$(setting "$config" DONT_USE_CELLS)
if [ "$level" = ep_tile ]; then
  # The clusters are revision A's, the exchange revision B's.
  export MACRO_LEFS="$cluster/ep_cluster.lef $exchange/ep_exchange.lef"
  export MACRO_LIBS=
  export TILE_SLOW_LIBS="$cluster/ep_cluster_slow.lib $exchange/ep_exchange_slow.lib"
  export TILE_FAST_LIBS="$cluster/ep_cluster_fast.lib $exchange/ep_exchange_fast.lib"
  partition_gds="$cluster/6_final.gds $exchange/6_final.gds"
  final=flow/ep_tile/final.tcl
else
  export CLOCK_SDC_FILE=$root/constraints/ep_partition_clock.sdc
  export MACRO_LEFS=$(setting "$config" ADDITIONAL_LEFS)
  export MACRO_LIBS=$(setting "$config" ADDITIONAL_LIBS)
  partition_gds=
  final=flow/scripts/final.tcl
fi

cores=$(nproc)
cpus=${CPUS:-$(( cores > THREADS ? cores - THREADS : 0 ))-$(( cores - 1 ))}
openroad_run() {
  taskset -c "$cpus" /usr/bin/time -v openroad -no_init -no_splash -exit "$@"
}

log=$BUILD_DIR/logs/$step.log
echo "$level revision B $step: log in $log"
start=$(date +%s)
case $step in
  eco)
    for file in "$REVB_START/6_final.odb" "$REVB_START/6_final.spef"; do
      [ -f "$file" ] || { echo "missing $file" >&2; exit 1; }
    done
    # The router can stop on a pin left without an access point (DRT-1231). The session then
    # runs again with that pin's net routed from scratch.
    : > "$log"
    extra=
    for attempt in 1 2 3; do
      start_line=$(wc -l < "$log")
      if ECO_EXTRA_PINS="$extra" openroad_run "eco/${level#ep_}.tcl" >> "$log" 2>&1; then
        break
      fi
      pins=$(tail -n +"$start_line" "$log" | sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p')
      if [ -z "$pins" ] || [ $attempt = 3 ]; then
        echo "$level revision B eco failed, see $log" >&2
        exit 1
      fi
      extra="$extra $pins"
      echo "$level revision B eco: again with the nets of $(echo $pins) rerouted" | tee -a "$log"
    done
    ;;
  final)
    openroad_run "$final" > "$log" 2>&1
    ;;
  gds)
    flow/scripts/gds.sh "$BUILD_DIR" "$level" $partition_gds > "$log" 2>&1
    ;;
  abstract)
    : > "$log"
    for corner in slow fast typical; do
      if [ "$level" = ep_tile ]; then
        export MACRO_LIBS=$(echo "$cluster/ep_cluster_$corner.lib $exchange/ep_exchange_$corner.lib")
      fi
      ABSTRACT_CORNER=$corner ABSTRACT_SOURCE=6_final openroad_run flow/scripts/abstract.tcl >> "$log" 2>&1
    done
    ;;
  image)
    QT_QPA_PLATFORM=offscreen IMAGE_STAGE=6_final IMAGE_SMALL_WIDTH=900 openroad_run flow/ep_tile/image.tcl > "$log" 2>&1
    ;;
  *)
    echo "unknown step $step" >&2
    exit 1
    ;;
esac
echo "$level revision B $step: done in $(( $(date +%s) - start )) s" | tee -a "$BUILD_DIR/logs/runs.txt"
