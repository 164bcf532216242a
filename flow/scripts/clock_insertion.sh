#!/usr/bin/env bash
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
SDC=${INSERTION_SDC:-$root/flow/sdc/fie_engine.sdc}
CORNERS=${INSERTION_CORNERS:-slow typical fast}
CLOCKS=${INSERTION_CLOCKS:-clk ring_clk}
TIMEOUT=${INSERTION_TIMEOUT:-1800}
MACROS="fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64"

# exit 1 when a corner gives no figures, 2 when the measurement cannot start
die() {
  echo "clock_insertion: $*" >&2
  exit 2
}

command -v sta > /dev/null || die "sta is not on PATH"
command -v timeout > /dev/null || die "timeout is not on PATH"
for name in ENGINE_NETLIST CLUSTER_NETLIST ENGINE_SPEF_DIR CLUSTER_SPEF_DIR OUT; do
  [[ -n ${!name:-} ]] || die "$name is not set"
done
for file in "$ENGINE_NETLIST" "$CLUSTER_NETLIST" "$SDC" ${INSERTION_OVERLAY:-}; do
  [[ -s $file ]] || die "missing or empty file $file"
done
overlays=""
for file in ${INSERTION_OVERLAY:-}; do
  overlays+="$(realpath "$file") "
done

# sign-off names its parasitics by the kit's corners
spef_of() {
  local folder=$1 corner=$2
  local kit
  kit=$(case $corner in slow) echo SS ;; typical) echo TT ;; fast) echo FF ;; esac)
  for file in "$folder/$corner.spef" "$folder/$kit.spef"; do
    if [[ -s $file ]]; then
      realpath "$file"
      return
    fi
  done
  die "no SPEF for $corner in $folder"
}

libraries() {
  printf 'print:\n\t@echo $(LIB_FILES_%s) $(MACRO_LIBS)\n' "$1" |
    make --no-print-directory -s -f "$root/flow/platform.mk" -f - print FLOW_HOME="$FLOW_HOME" MACROS="$MACROS"
}

mkdir -p "$OUT" || die "cannot make $OUT"
OUT=$(realpath "$OUT")

# one corner a session
# With several corners loaded, the mean of each would be measured on the
# same timing graph as the others, which is not how sign-off times them.
failed=0
table="corner   clock     group       registers  min      mean     max      earliest latest"
for corner in $CORNERS; do
  libs=$(libraries "${corner^^}")
  [[ -n $libs ]] || die "no Liberty list for $corner from flow/platform.mk"
  for lib in $libs; do
    [[ -s $lib ]] || die "missing Liberty $lib"
  done
  engine_spef=$(spef_of "$ENGINE_SPEF_DIR" "$corner") || exit 2
  cluster_spef=$(spef_of "$CLUSTER_SPEF_DIR" "$corner") || exit 2

  session=$OUT/$corner
  rm -rf "$session"
  mkdir -p "$session"
  (
    cd "$root" &&
      SIGNOFF_MODE=func INSERTION_RESULT=$session/result.txt INSERTION_LIBS="$libs" \
        ENGINE_SPEF="$engine_spef" CLUSTER_SPEF="$cluster_spef" INSERTION_SDC="$SDC" \
        INSERTION_OVERLAY="$overlays" INSERTION_CLOCKS="$CLOCKS" \
        ENGINE_NETLIST="$(realpath "$ENGINE_NETLIST")" CLUSTER_NETLIST="$(realpath "$CLUSTER_NETLIST")" \
        timeout "$TIMEOUT" sta -no_init -no_splash -threads 1 -exit "$here/clock_insertion.tcl" \
        > "$session/log" 2>&1
  )
  status=$?

  # a session that stopped, warned or left out a clock gives no figures
  if [[ $status != 0 ]] || grep -q -E '^(Error|Warning)|\[(ERROR|WARNING)' "$session/log" ||
    ! grep -q '^done$' "$session/result.txt" 2> /dev/null; then
    echo "clock_insertion: $corner failed (status $status), see $session/log" >&2
    grep -m 3 -E '^(Error|Warning)|\[(ERROR|WARNING)' "$session/log" >&2
    failed=1
    continue
  fi
  if ! grep -q '^unclocked 0$' "$session/result.txt"; then
    echo "clock_insertion: $corner: registers without a clock arrival: $(grep '^unclocked' "$session/result.txt")" >&2
    failed=1
  fi
  for clock in $CLOCKS; do
    if ! grep -q "^latency $clock top " "$session/result.txt"; then
      echo "clock_insertion: $corner: no figures for $clock" >&2
      failed=1
    fi
  done
  while read -r key clock group count minimum mean maximum earliest latest; do
    case $key in
      latency)
        figures=$(printf '%s\n' "$minimum" "$mean" "$maximum" "$earliest" "$latest" | grep -c -x -E -- '-?[0-9]+\.[0-9]')
        if [[ ! $count =~ ^[1-9][0-9]*$ || $figures != 5 ]]; then
          echo "clock_insertion: $corner: bad figures in '$key $clock $group $count $minimum $mean $maximum $earliest $latest'" >&2
          failed=1
          continue
        fi
        table+=$'\n'$(printf '%-8s %-9s %-11s %-10s %-8s %-8s %-8s %-8s %s' "$corner" "$clock" "$group" \
          "$count" "$minimum" "$mean" "$maximum" "$earliest" "$latest")
        ;;
      spef | overlay | unclocked | done) ;;
      *)
        echo "clock_insertion: $corner: unparsed result line '$key $clock $group'" >&2
        failed=1
        ;;
    esac
  done < "$session/result.txt"
done

{
  echo "clock insertion delay of fie_engine from its clock ports, ps, func mode"
  echo "engine $(realpath "$ENGINE_NETLIST"), partition $(realpath "$CLUSTER_NETLIST")"
  [[ -n $overlays ]] && echo "constraint overlays: $overlays"
  echo
  echo "$table"
} > "$OUT/summary.txt"
echo "$table"

if ((failed)); then
  echo "clock_insertion: FAIL"
  exit 1
fi
echo "clock_insertion: done"
