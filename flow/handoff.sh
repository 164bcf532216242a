#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
OUT=${HANDOFF_DIR:-build/handoff}
THREADS=${NUM_THREADS:-2}
LEVELS="fie_cluster fie_engine"
CORNERS="slow fast typical"
MODES="func shift"
export FLOW_HOME

fail() {
  echo "handoff: $*" >&2
  exit 1
}

need() {
  for file in "$@"; do
    [[ -s $file ]] || fail "missing or empty input $file"
  done
}

for tool in openroad make cmp; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done

# settings of a level, from the flow's own makefiles
level_settings() {
  local names="TOP PLATFORM_DIR LIB_FILES_SLOW LIB_FILES_FAST LIB_FILES_TYPICAL MACRO_LIBS SDC_FILE BLOCKS
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER"
  printf 'print:\n\t@$(foreach v,%s,echo "export $(v)='"'"'$($(v))'"'"'";)\n' "$(echo $names)" |
    make --no-print-directory -s -f flow/platform.mk -f "flow/$1.mk" -f - print FLOW_HOME="$FLOW_HOME"
}

# sign-off names its parasitics by the kit's corners
kit_corner() {
  case $1 in
    slow) echo SS ;;
    fast) echo FF ;;
    typical) echo TT ;;
  esac
}

# Liberty as sign-off reads it, the kit's files but where sign-off keeps
# its own copy (the clock gates' arcs without their when condition, which
# changes the timing of shift mode)
signoff_libraries() {
  local level=$1 file
  shift
  for file in "$@"; do
    if [[ -s build/signoff/$level/liberty$file ]]; then
      echo "build/signoff/$level/liberty$file"
    else
      echo "$file"
    fi
  done | paste -sd ' '
}

run_tool() {
  local log=$1
  shift
  "$@" > "$log" 2>&1 || fail "$(basename "$log" .log) failed, see $log"
}

# inputs, all before anything is written
for level in $LEVELS; do
  need build/$level/6_final.{odb,v,gds} signoff/$level.limits.toml
  need build/signoff/$level/layout/final.{odb,v}
  for corner in $CORNERS; do
    need build/signoff/$level/parasitics/$(kit_corner $corner).spef
  done
  # The parasitics are sign-off's, so its layout must be this build's.
  cmp -s build/signoff/$level/layout/final.odb build/$level/6_final.odb ||
    fail "build/signoff/$level/layout/final.odb differs from build/$level/6_final.odb, sign-off is not of this layout"
  cmp -s build/signoff/$level/layout/final.v build/$level/6_final.v ||
    fail "build/signoff/$level/layout/final.v differs from build/$level/6_final.v, sign-off is not of this layout"
done
need build/fie_cluster/fie_cluster.lef
for corner in $CORNERS; do
  need build/fie_cluster/views/fie_cluster_$corner.lib
done

rm -rf "$OUT"
mkdir -p "$OUT/work" || fail "cannot make $OUT"
work=$OUT/work

for level in $LEVELS; do
  eval "$(level_settings $level)" || fail "no settings for $level from flow/$level.mk"
  [[ $TOP == "$level" ]] || fail "flow/$level.mk names its top $TOP"
  export BLOCK_LIBS=""
  for block in $BLOCKS; do
    BLOCK_LIBS+="build/$block/views/${block}_slow.lib "
  done
  folder=$OUT/$level
  mkdir -p "$folder" "$work/$level"

  # layout, netlist and limits as built
  cp build/$level/6_final.gds "$folder/$level.gds" || fail "cannot copy build/$level/6_final.gds"
  cp build/$level/6_final.v "$folder/$level.v" || fail "cannot copy build/$level/6_final.v"
  cp signoff/$level.limits.toml "$folder/" || fail "cannot copy signoff/$level.limits.toml"

  # parasitics, sign-off's extraction
  for corner in $CORNERS; do
    source_spef=build/signoff/$level/parasitics/$(kit_corner $corner).spef
    cp "$source_spef" "$folder/${level}_$corner.spef" || fail "cannot copy $source_spef"
  done

  # abstract and timing views
  # The partition's come from make abstract and make views. The top's are
  # made here the same way, with each partition by its view at the corner.
  if [[ -z $BLOCKS ]]; then
    cp build/$level/$level.lef "$folder/" || fail "cannot copy build/$level/$level.lef"
    for corner in $CORNERS; do
      cp build/$level/views/${level}_$corner.lib "$folder/" ||
        fail "cannot copy build/$level/views/${level}_$corner.lib"
    done
  else
    export BUILD_DIR=$work/$level REPORTS_DIR=$work/$level NUM_THREADS=$THREADS
    export ABSTRACT_ODB=build/$level/6_final.odb
    run_tool "$work/$level/abstract.log" openroad -no_init -no_splash -exit -threads "$THREADS" \
      flow/scripts/abstract.tcl
    need "$work/$level/$level.lef"
    mv "$work/$level/$level.lef" "$folder/"
    for corner in $CORNERS; do
      run_tool "$work/$level/views_$corner.log" env VIEW_CORNER=$corner SIGNOFF_MODE=func \
        openroad -no_init -no_splash -exit -threads "$THREADS" flow/scripts/views.tcl
      need "$work/$level/views/${level}_$corner.lib"
      mv "$work/$level/views/${level}_$corner.lib" "$folder/"
    done
  fi

  # constraints of each mode and corner, every value resolved
  for mode in $MODES; do
    for corner in $CORNERS; do
      name=${level}_${mode}_$corner
      libraries=LIB_FILES_${corner^^}
      run_tool "$work/$level/sdc_${mode}_$corner.log" env SIGNOFF_MODE=$mode HANDOFF_CORNER=$corner \
        $libraries="$(signoff_libraries $level ${!libraries})" \
        HANDOFF_ODB=build/$level/6_final.odb HANDOFF_SPEF="$folder/${level}_$corner.spef" \
        HANDOFF_SDC="$folder/$name.sdc" HANDOFF_SLACK="$work/$level/$name.slack" \
        openroad -no_init -no_splash -exit -threads "$THREADS" flow/scripts/handoff_sdc.tcl
      need "$folder/$name.sdc" "$work/$level/$name.slack"
    done
  done
done

# the engine with its four partition copies, one file
# The partition's module comes first, so that a reader that elaborates in
# order finds it before the top instantiates it.
flat=$OUT/fie_engine/fie_engine_flat.v
{
  echo "// fie_engine and its partition fie_cluster, joined by flow/handoff.sh from build/fie_cluster/6_final.v and build/fie_engine/6_final.v"
  cat build/fie_cluster/6_final.v build/fie_engine/6_final.v
} > "$flat" || fail "cannot write $flat"
modules=$(grep -c -E '^module ' "$flat")
copies=$(grep -c -E '^ *fie_cluster +u_cluster[0-3] ' "$flat")
[[ $modules == 2 && $copies == 4 ]] ||
  fail "$flat holds $modules modules and $copies fie_cluster copies, 2 and 4 expected"

echo "handoff: written to $OUT, logs in $work"

# the one extraction
# The kit's extraction rules hold a single process corner, so sign-off's
# three files carry the same wires. Only their header dates may differ.
for level in $LEVELS; do
  same=1
  for corner in fast typical; do
    cmp -s <(tail -n +4 "$OUT/$level/${level}_slow.spef") <(tail -n +4 "$OUT/$level/${level}_$corner.spef") || same=0
  done
  if ((same)); then
    echo "handoff: $level parasitics from build/signoff/$level/parasitics, one extraction for all three corners"
  else
    echo "handoff: $level parasitics from build/signoff/$level/parasitics, one file a corner"
  fi
done
find "$OUT" -path "$work" -prune -o -type f -printf '%s %p\n' | sort -k2 |
  awk '{ printf "%12d  %s\n", $1, $2 }'
