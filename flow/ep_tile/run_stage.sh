#!/usr/bin/env bash
# Run one stage of the tile, or one corner of a partition's abstract, when the content
# of its inputs has changed.
# usage: run_stage.sh STAGE                   (STAGE: synth floorplan pdn place cts groute route eco trim slew final gds image)
#        run_stage.sh abstract LEVEL CORNER   (CORNER: slow typical fast)
set -euo pipefail

stage=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

export FLOW_DIR=$root/flow
export THREADS=${THREADS:-8}
: "${FLOW_HOME:?FLOW_HOME must point at the ORFS flow directory}"

# Each openroad run is held to THREADS cores, by default the last ones of the machine.
cores=$(nproc)
export CPUS=${CPUS:-$(( cores > THREADS ? cores - THREADS : 0 ))-$(( cores - 1 ))}

setting() {
  make --no-print-directory -s -f "$1" -E 'value-%: ; @echo $($*)' "value-$2"
}

if [ "$stage" = abstract ]; then
  export LEVEL=$2
  export ABSTRACT_CORNER=$3
  export ABSTRACT_SOURCE=${ABSTRACT_SOURCE:-3_place}
  config=flow/$LEVEL/config.mk
  export BUILD_DIR=${BUILD_ROOT:-$root/build}/$LEVEL
  export SDC_FILE=$(setting "$config" SDC_FILE)
  export MACRO_LEFS=$(setting "$config" ADDITIONAL_LEFS)
  export MACRO_LIBS=$(setting "$config" ADDITIONAL_LIBS)
  # The tile's own view reads the partitions' views of the same corner.
  if [ "$LEVEL" = ep_tile ]; then
    export MACRO_LIBS=$(setting "$config" TILE_$(echo "$ABSTRACT_CORNER" | tr a-z A-Z)_LIBS)
  fi
  inputs=("$BUILD_DIR/$ABSTRACT_SOURCE.odb" "$SDC_FILE" flow/scripts/abstract.tcl flow/ep_tile/run_stage.sh $MACRO_LIBS)
  [ -f "$BUILD_DIR/$ABSTRACT_SOURCE.spef" ] && inputs+=("$BUILD_DIR/$ABSTRACT_SOURCE.spef")
  outputs=("$BUILD_DIR/${LEVEL}_$ABSTRACT_CORNER.lib")
  [ "$ABSTRACT_CORNER" = slow ] && outputs+=("$BUILD_DIR/$LEVEL.lef")
  name=abstract_$ABSTRACT_CORNER
  script=flow/scripts/abstract.tcl
else
  export LEVEL=ep_tile
  config=flow/ep_tile/config.mk
  export BUILD_DIR=${BUILD_ROOT:-$root/build}/$LEVEL
  export SDC_FILE=${SDC_FILE:-$(setting "$config" SDC_FILE)}
  export MACRO_LEFS=$(setting "$config" ADDITIONAL_LEFS)
  export MACRO_LIBS=
  export TILE_SLOW_LIBS=$(setting "$config" TILE_SLOW_LIBS)
  export TILE_FAST_LIBS=$(setting "$config" TILE_FAST_LIBS)
  export DONT_USE_CELLS=$(setting "$config" DONT_USE_CELLS)
  scripts=(flow/scripts/load.tcl flow/ep_tile/load.tcl flow/ep_tile/run_stage.sh $MACRO_LEFS)
  # The floorplan and the grid read the partitions' views but do not depend on them.
  views=($TILE_SLOW_LIBS $TILE_FAST_LIBS)
  case $stage in
    synth)
      generated=$(setting "$config" TILE_BUILD)/partitions.v
      sources=$(setting "$config" VERILOG_FILES)
      inputs=("$config" flow/scripts/synth.mk "$SDC_FILE" flow/ep_tile/run_stage.sh
              ${sources/$generated/} $(setting "$config" PARTITION_RTL))
      outputs=("$BUILD_DIR/1_synth.v")
      ;;
    floorplan)
      inputs=("$BUILD_DIR/1_synth.v" "$SDC_FILE" "${scripts[@]}" flow/ep_tile/floorplan.tcl
              flow/scripts/scan_swap.tcl flow/ep_tile/ring.tcl)
      outputs=("$BUILD_DIR/2_floorplan.odb")
      ;;
    pdn)
      inputs=("$BUILD_DIR/2_floorplan.odb" "${scripts[@]}" flow/ep_tile/pdn.tcl flow/ep_tile/grid.tcl)
      outputs=("$BUILD_DIR/2_pdn.odb")
      ;;
    place)
      inputs=("$BUILD_DIR/2_pdn.odb" "$SDC_FILE" "${scripts[@]}" "${views[@]}" flow/ep_tile/place.tcl
              flow/ep_tile/scan_stitch.tcl)
      outputs=("$BUILD_DIR/3_place.odb" "$BUILD_DIR/3_1_global_place.odb")
      ;;
    cts)
      inputs=("$BUILD_DIR/3_place.odb" "$SDC_FILE" "${scripts[@]}" "${views[@]}" flow/ep_tile/cts.tcl)
      outputs=("$BUILD_DIR/4_cts.odb")
      ;;
    groute)
      inputs=("$BUILD_DIR/4_cts.odb" "$SDC_FILE" "${scripts[@]}" "${views[@]}" flow/ep_tile/groute.tcl)
      outputs=("$BUILD_DIR/5_1_grt.odb")
      ;;
    route)
      inputs=("$BUILD_DIR/5_1_grt.odb" "$SDC_FILE" "${scripts[@]}" "${views[@]}" flow/ep_tile/route.tcl)
      outputs=("$BUILD_DIR/5_route.odb")
      ;;
    eco)
      inputs=("$BUILD_DIR/5_route.odb" "$SDC_FILE" "${scripts[@]}" "${views[@]}" flow/scripts/extract.tcl
              flow/ep_tile/eco.tcl flow/ep_tile/balance.tcl)
      outputs=("$BUILD_DIR/5_3_eco.odb")
      ;;
    trim)
      inputs=("$BUILD_DIR/5_3_eco.odb" "$SDC_FILE" "${scripts[@]}" "${views[@]}" flow/scripts/extract.tcl
              flow/ep_tile/trim.tcl)
      outputs=("$BUILD_DIR/5_4_trim.odb")
      ;;
    slew)
      inputs=("$BUILD_DIR/5_4_trim.odb" "$SDC_FILE" "${scripts[@]}" "${views[@]}" flow/scripts/extract.tcl
              flow/ep_tile/slew.tcl)
      outputs=("$BUILD_DIR/5_5_slew.odb")
      ;;
    final)
      inputs=("$BUILD_DIR/5_5_slew.odb" "$SDC_FILE" "${scripts[@]}" "${views[@]}" flow/ep_tile/final.tcl)
      outputs=("$BUILD_DIR/6_final.odb" "$BUILD_DIR/6_final.def" "$BUILD_DIR/6_final.v" "$BUILD_DIR/6_final.spef")
      ;;
    gds)
      # The partitions' layouts are merged in, so the tile's GDS follows theirs.
      partition_gds=$(for level in ep_cluster ep_exchange; do echo "${BUILD_ROOT:-$root/build}/$level/6_final.gds"; done)
      inputs=("$BUILD_DIR/6_final.def" flow/scripts/gds.sh $partition_gds)
      outputs=("$BUILD_DIR/6_final.gds")
      ;;
    image)
      inputs=("$BUILD_DIR/3_place.odb" flow/ep_tile/image.tcl flow/scripts/image.tcl flow/ep_tile/run_stage.sh $MACRO_LEFS)
      outputs=("$BUILD_DIR/3_place.png")
      ;;
    *)
      echo "unknown stage $stage" >&2
      exit 1
      ;;
  esac
  name=$stage
  script=flow/ep_tile/$stage.tcl
fi
mkdir -p "$BUILD_DIR/logs" "$BUILD_DIR/reports"

# A missing input fails the stage; it is never skipped.
for file in "${inputs[@]}"; do
  [ -f "$file" ] || { echo "$LEVEL $name: missing input $file" >&2; exit 1; }
done

# Inputs are named in the key relative to the checkout, with the build folder as build/, so
# that a stage run from another checkout or build root keeps its key.
key_path() {
  local path=$1
  if [ -n "${BUILD_ROOT:-}" ] && [[ $path == "$BUILD_ROOT"/* ]]; then
    path=build/${path#"$BUILD_ROOT"/}
  fi
  echo "${path#"$root"/}"
}
key=$( {
  echo "$THREADS ${DONT_USE_CELLS:-} ${ABSTRACT_SOURCE:-}"
  for file in "${inputs[@]}"; do
    echo "$(key_path "$file") $(sha256sum < "$file" | cut -d' ' -f1)"
  done
} | sha256sum | cut -d' ' -f1)
stamp=$BUILD_DIR/.$name.key

current=1
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ] || current=0
for file in "${outputs[@]}"; do
  [ -f "$file" ] || current=0
done
if [ $current = 1 ]; then
  echo "$LEVEL $name: up to date"
  exit 0
fi

rm -f "$stamp"
log=$BUILD_DIR/logs/$name.log
echo "$LEVEL $name: running on cores $CPUS, log in $log"
start=$(date +%s)
case $stage in
  synth)
    # Port-only black boxes of the partitions, straight from their RTL
    yosys -q -l "$log" -p "read_verilog -lib $(setting "$config" PARTITION_RTL); write_verilog -blackboxes $generated" 2>> "$log"
    # One job: ORFS runs the synthesis script once for each of its outputs under a parallel make
    orfs=(make -j 1 -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/$config" WORK_HOME="$BUILD_DIR/orfs"
          SDC_FILE="$SDC_FILE" NUM_CORES="$THREADS")
    results=$BUILD_DIR/orfs/results/asap7/$LEVEL/base
    "${orfs[@]}" clean_synth >> "$log" 2>&1
    taskset -c "$CPUS" /usr/bin/time -v "${orfs[@]}" "$results/1_2_yosys.v" >> "$log" 2>&1
    cp "$results/1_2_yosys.v" "$BUILD_DIR/1_synth.v"
    cp "$BUILD_DIR/orfs/reports/asap7/$LEVEL/base/synth_stat.txt" "$BUILD_DIR/reports/synth_stat.txt"
    ;;
  eco)
    # Three rounds, each on the extraction of the database before it. Buffers that the
    # second round put on long nets came back from routing with 340 to 376 ps at their
    # inputs (run r10), so a third round looks at the second's wires. A round with nothing
    # to repair routes nothing. A round whose database was written under the same inputs is
    # not run again, so a stage cut off between rounds goes on from the next one.
    [ -f "$BUILD_DIR/.5_3_eco_1.key" ] || : > "$log"
    source_db=$BUILD_DIR/5_route.odb
    drc=$BUILD_DIR/reports/5_route_drc.rpt
    for target in 5_3_eco_1 5_3_eco_2 5_3_eco; do
      round_key=$(echo "$key $target" | sha256sum | cut -d' ' -f1)
      if [ -f "$BUILD_DIR/$target.odb" ] && [ "$(cat "$BUILD_DIR/.$target.key" 2>/dev/null)" = "$round_key" ]; then
        echo "$LEVEL eco: $target up to date" | tee -a "$log"
        source_db=$BUILD_DIR/$target.odb
        drc=$BUILD_DIR/${target}_drc.rpt
        continue
      fi
      rm -f "$BUILD_DIR/.$target.key"
      EXTRACT_DB=$source_db taskset -c "$CPUS" /usr/bin/time -v openroad -no_init -no_splash -exit \
        flow/scripts/extract.tcl >> "$log" 2>&1
      # The router can stop on a pin left without an access point (DRT-1231); the round
      # then runs again with that pin's net routed from scratch.
      extra=
      for attempt in 1 2 3; do
        start_line=$(wc -l < "$log")
        if ECO_SOURCE=$source_db ECO_TARGET=$BUILD_DIR/$target.odb ECO_DRC=$drc ECO_EXTRA_PINS="$extra" \
            taskset -c "$CPUS" /usr/bin/time -v openroad -no_init -no_splash -exit flow/ep_tile/eco.tcl >> "$log" 2>&1; then
          break
        fi
        pins=$(tail -n +"$start_line" "$log" | sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p')
        if [ -z "$pins" ] || [ $attempt = 3 ]; then
          echo "$LEVEL eco: $target failed, see $log" >&2
          exit 1
        fi
        extra="$extra $pins"
        echo "$LEVEL eco: $target again with the nets of$(echo $pins | tr '\n' ' ') rerouted" | tee -a "$log"
      done
      echo "$round_key" > "$BUILD_DIR/.$target.key"
      source_db=$BUILD_DIR/$target.odb
      drc=$BUILD_DIR/${target}_drc.rpt
    done
    ;;
  groute)
    # A ring span that the global router keeps off M7 has its routing column opened, and the
    # tile is routed again, twice at most.
    : > "$log"
    open_columns=
    for pass in 1 2 3; do
      GROUTE_OPEN_COLUMNS="$open_columns" taskset -c "$CPUS" /usr/bin/time -v openroad -no_init -no_splash -exit \
        "$script" >> "$log" 2>&1
      spans=$BUILD_DIR/reports/5_1_spans_off_m7.txt
      if [ ! -s "$spans" ] || [ $pass = 3 ]; then
        break
      fi
      open_columns="$open_columns $(cut -d' ' -f2 "$spans" | tr '\n' ' ')"
      echo "$LEVEL groute: routed again with the columns of $(cut -d' ' -f1 "$spans" | tr '\n' ' ')open" | tee -a "$log"
    done
    ;;
  trim|slew)
    source_db=$BUILD_DIR/5_3_eco.odb
    [ "$stage" = slew ] && source_db=$BUILD_DIR/5_4_trim.odb
    EXTRACT_DB=$source_db taskset -c "$CPUS" /usr/bin/time -v openroad -no_init -no_splash -exit \
      flow/scripts/extract.tcl > "$log" 2>&1
    taskset -c "$CPUS" /usr/bin/time -v openroad -no_init -no_splash -exit "$script" >> "$log" 2>&1
    ;;
  gds)
    taskset -c "$CPUS" flow/scripts/gds.sh "$BUILD_DIR" "$LEVEL" $partition_gds > "$log" 2>&1 \
      || { tail -n 20 "$log" >&2; exit 1; }
    ;;
  image)
    QT_QPA_PLATFORM=offscreen taskset -c "$CPUS" /usr/bin/time -v openroad -no_init -no_splash -exit \
      "$script" > "$log" 2>&1
    [ -f "$BUILD_DIR/3_place.png" ] || { echo "no picture written, see $log" >&2; exit 1; }
    ;;
  *)
    taskset -c "$CPUS" /usr/bin/time -v openroad -no_init -no_splash -exit "$script" > "$log" 2>&1
    ;;
esac
elapsed=$(( $(date +%s) - start ))
peak=$(sed -n 's/.*Maximum resident set size (kbytes): //p' "$log" | sort -n | tail -1)
echo "$LEVEL $name: done in ${elapsed} s, peak ${peak:-?} kB" | tee -a "$BUILD_DIR/logs/runs.txt"
echo "$key" > "$stamp"
