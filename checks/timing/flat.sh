#!/usr/bin/env bash
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
SDC=$root/flow/sdc/fie_engine.sdc
FLAT_TIMEOUT=${FLAT_TIMEOUT:-1200}
FLAT_THREADS=${FLAT_THREADS:-1}
FLAT_JOBS=${FLAT_JOBS:-4}
NO_SPEF=${NO_SPEF:-0}
MACROS="fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64"

# exit 1 on a timing or annotation failure, 2 when the check cannot run
die() {
  echo "flat: $*" >&2
  exit 2
}

for tool in sta make timeout; do
  command -v $tool > /dev/null || die "$tool is not on PATH"
done
for name in ENGINE_NETLIST CLUSTER_NETLIST OUT; do
  [[ -n ${!name:-} ]] || die "$name is not set"
done
for file in "$ENGINE_NETLIST" "$CLUSTER_NETLIST" "$SDC" ${SDC_OVERLAY:-}; do
  [[ -s $file ]] || die "missing or empty file $file"
done
ENGINE_NETLIST=$(realpath "$ENGINE_NETLIST")
CLUSTER_NETLIST=$(realpath "$CLUSTER_NETLIST")
overlays=""
for file in ${SDC_OVERLAY:-}; do
  overlays+="$(realpath "$file") "
done

# parasitics of a level at a corner, from the corner's file in the level's
# folder or from one file for both corners
spef_of() {
  local level=$1 corner=$2
  local folder=${level}_SPEF_DIR single=${level}_SPEF
  local file=""
  if [[ -n ${!folder:-} ]]; then
    # the sign-off run names its files by the kit's corners
    file=${!folder}/$corner.spef
    [[ -e $file ]] || file=${!folder}/$(case $corner in slow) echo SS ;; fast) echo FF ;; *) echo "$corner" ;; esac).spef
  elif [[ -n ${!single:-} ]]; then
    file=${!single}
  fi
  if [[ -n $file ]]; then
    [[ -s $file ]] || die "missing or empty SPEF $file"
    realpath "$file"
  elif [[ $NO_SPEF != 1 ]]; then
    die "no SPEF for ${level,,} at $corner (set ${level}_SPEF_DIR or ${level}_SPEF, or NO_SPEF=1 for a development run)"
  fi
}

# liberty, taken from the flow's own platform lists
libraries() {
  printf 'print:\n\t@echo $(LIB_FILES_%s) $(MACRO_LIBS)\n' "$1" |
    make --no-print-directory -s -f "$root/flow/platform.mk" -f - print FLOW_HOME="$FLOW_HOME" MACROS="$MACROS"
}

mkdir -p "$OUT" || die "cannot make $OUT"
OUT=$(realpath "$OUT")

# every session reads one copy of the SDC, in case it changes during the run
cp "$SDC" "$OUT/fie_engine.sdc" || die "cannot copy $SDC"
SDC=$OUT/fie_engine.sdc
# port budgets from the top's registers only, as the specification and
# sign-off count them (checks/timing/top_reference.tcl)
helpers='source /opt/signoff/sdc.tcl'
[[ $(grep -cx "$helpers" "$SDC") == 1 ]] || die "the SDC does not source the port budget helpers exactly once"
sed -i "\|^$helpers\$|a source $here/top_reference.tcl" "$SDC" || die "cannot edit $SDC"
[[ $(grep -c "top_reference.tcl" "$SDC") == 1 ]] || die "cannot add top_reference.tcl to $SDC"

# run-time copies of the SEQ Liberty files
# OpenSTA passes no clock edge through an ICG cell whose CLK->GCLK arc has a
# when condition once SE is held by case analysis, so in shift most registers
# went untimed. The copies drop that condition from the arc, as sign-off's own
# run-time copies do, and the check stops when the kit's file no longer has it.
mkdir -p "$OUT/liberty" || die "cannot make $OUT/liberty"
ungate='
function release(i) {
  for (i = 1; i <= held; i++)
    if (i != drop)
      print buffer[i]
  held = 0
}

{
  text = $0
  opens = gsub(/\{/, "", text)
  closes = gsub(/\}/, "", text)
}

depth == 1 && /^[ \t]*cell[ \t]*\(/ {
  gate = /\([ \t]*ICG/
  cells += gate
}
gate && depth == 2 && /^[ \t]*pin[ \t]*\([ \t]*GCLK[ \t]*\)/ { output = 1 }
output && depth == 3 && /^[ \t]*timing[ \t]*\(/ { arc = 1; drop = 0; clock = 0 }

arc {
  buffer[++held] = $0
  if ($0 ~ /^[ \t]*related_pin[ \t]*:[ \t]*"CLK"[ \t]*;/)
    clock = 1
  if ($0 ~ /^[ \t]*when[ \t]*:[ \t]*"\(ENA\) \+ \(!ENA \* SE\)"[ \t]*;[ \t]*$/)
    drop = held
}
!arc { print }

{ depth += opens - closes }
arc && depth == 3 {
  if (clock && drop)
    dropped++
  else
    drop = 0
  release()
  arc = 0
}
output && depth == 2 { output = 0 }
gate && depth == 1 { gate = 0 }

END { print cells + 0, dropped + 0 > counts }
'

sessions=()
for corner in slow fast; do
  libs=$(libraries "${corner^^}")
  [[ -n $libs ]] || die "no Liberty list for $corner from flow/platform.mk"
  session_libs=""
  gated=0
  for lib in $libs; do
    [[ -s $lib ]] || die "missing Liberty $lib"
    if [[ $(basename "$lib") == *_SEQ_* ]]; then
      copy=$OUT/liberty/$(basename "$lib")
      awk -v counts="$copy.counts" "$ungate" "$lib" > "$copy" || die "cannot write $copy"
      read -r cells dropped < "$copy.counts" || die "no counts from $copy"
      changed=$(diff "$lib" "$copy" | grep -c '^[<>]')
      if ((cells == 0 || dropped != cells || changed != cells)); then
        die "$lib has $cells ICG cells and $dropped CLK->GCLK arcs with when \"(ENA) + (!ENA * SE)\" ($changed lines changed), expected one arc per cell, so the clock gates cannot be opened for shift"
      fi
      lib=$copy
      gated=$((gated + cells))
    fi
    session_libs+="$lib "
  done
  ((gated > 0)) || die "no SEQ Liberty file with ICG cells for $corner from flow/platform.mk"
  libs=$session_libs
  engine_spef=$(spef_of ENGINE $corner) || exit 2
  cluster_spef=$(spef_of CLUSTER $corner) || exit 2
  for mode in func shift; do
    while (($(jobs -rp | wc -l) >= FLAT_JOBS)); do
      wait -n
    done
    session=$OUT/${mode}_$corner
    rm -rf "$session"
    mkdir -p "$session"
    (
      cd "$root" &&
        SIGNOFF_MODE=$mode FLAT_SESSION=$session FLAT_LIBS="$libs" \
          FLAT_ENGINE_SPEF="$engine_spef" FLAT_CLUSTER_SPEF="$cluster_spef" FLAT_SDC="$SDC" \
          FLAT_OVERLAY="$overlays" ENGINE_NETLIST="$ENGINE_NETLIST" CLUSTER_NETLIST="$CLUSTER_NETLIST" \
          timeout "$FLAT_TIMEOUT" sta -no_init -no_splash -threads "$FLAT_THREADS" -exit "$here/flat.tcl" \
          > "$session/log" 2>&1
      echo $? > "$session/status"
    ) &
    sessions+=("$session")
  done
done
wait

# results
# Every line of a session's result must be known, and its log must hold no
# warning or error, since a constraint that matched nothing only warns.
failed=0
broken=0
table="mode   corner  setup WNS   setup TNS    hold WNS    hold TNS     unannotated  verdict"
paths=""
cells=""
for session in "${sessions[@]}"; do
  name=$(basename "$session")
  mode=${name%_*}
  corner=${name#*_}
  status=$(cat "$session/status" 2> /dev/null || echo none)
  if [[ $status == 124 ]]; then
    echo "flat: $name timed out after $FLAT_TIMEOUT s, see $session/log" >&2
    broken=1
    continue
  fi
  if [[ $status != 0 ]]; then
    echo "flat: $name ended with status $status, see $session/log" >&2
    grep -m 3 -E '^(Error|Warning)' "$session/log" >&2
    broken=1
    continue
  fi
  if grep -q -E '^(Error|Warning)|\[(ERROR|WARNING)' "$session/log"; then
    echo "flat: $name logged warnings or errors, see $session/log" >&2
    grep -m 3 -E '^(Error|Warning)|\[(ERROR|WARNING)' "$session/log" >&2
    broken=1
    continue
  fi
  unset setup_wns setup_tns hold_wns hold_tns unannotated partial done
  floating=0
  copies=()
  session_paths=""
  while read -r key rest; do
    case $key in
      setup_wns | setup_tns | hold_wns | hold_tns)
        [[ $rest =~ ^-?[0-9]+\.[0-9]{4}$ ]] || { echo "flat: $name: bad value in '$key $rest'" >&2; broken=1; }
        printf -v "$key" '%s' "$rest"
        ;;
      unannotated | partial)
        read -r loaded unloaded <<< "$rest"
        [[ $loaded =~ ^[0-9]+$ && $unloaded =~ ^[0-9]+$ ]] || { echo "flat: $name: bad count in '$key $rest'" >&2; broken=1; }
        printf -v "$key" '%s' "$loaded"
        floating=$((floating + unloaded))
        ;;
      setup_path | hold_path)
        session_paths+="  ${key%_path}  $rest"$'\n'
        ;;
      cluster_cells)
        copies+=("${rest#* }")
        ;;
      top_cells | spef | overlay) ;;
      done) done=1 ;;
      *)
        echo "flat: $name: unparsed result line '$key $rest'" >&2
        broken=1
        ;;
    esac
  done < "$session/result.txt"
  if [[ -z ${done:-} || -z ${setup_wns:-} || -z ${hold_wns:-} || -z ${unannotated:-} || -z ${partial:-} ]]; then
    echo "flat: $name: incomplete result, see $session/log" >&2
    broken=1
    continue
  fi
  if [[ ${#copies[@]} != 4 || $(printf '%s\n' "${copies[@]}" | sort -u | wc -l) != 1 || ${copies[0]} -le 0 ]]; then
    echo "flat: $name: the four cluster copies differ or are empty (${copies[*]})" >&2
    broken=1
    continue
  fi
  cells="top $(awk '$1 == "top_cells" {print $2}' "$session/result.txt") cells, each cluster ${copies[0]} cells"
  verdict=PASS
  if awk -v s="$setup_wns" -v h="$hold_wns" 'BEGIN { exit !(s < 0 || h < 0) }'; then
    verdict=FAIL
  fi
  missing=$((unannotated + partial))
  if ((missing > 0)); then
    if [[ $NO_SPEF == 1 ]]; then
      [[ $verdict == PASS ]] && verdict=DEV
    else
      verdict=FAIL
    fi
  fi
  [[ $verdict == FAIL ]] && failed=1
  table+=$'\n'$(printf '%-6s %-7s %-11s %-12s %-11s %-12s %-12s %s' "$mode" "$corner" \
    "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns" "$missing" "$verdict")
  paths+="$mode $corner, worst paths (slack ps, start, end), $floating floating drivers not counted"$'\n'$session_paths
done

{
  echo "flat timing of fie_engine with four fie_cluster copies, times in ps"
  [[ -n $cells ]] && echo "$cells"
  [[ -n $overlays ]] && echo "constraint overlays: $overlays"
  echo
  echo "$table"
  echo
  printf '%s' "$paths"
} > "$OUT/summary.txt"
[[ -n $paths ]] && echo "$table"

if ((broken)); then
  echo "flat: FAIL, the check did not complete"
  exit 2
fi
if ((failed)); then
  echo "flat: FAIL, a negative slack or an unannotated net, see $OUT/summary.txt"
  exit 1
fi
if [[ $NO_SPEF == 1 ]]; then
  echo "flat: NO_SPEF=1 development run, not a pass"
  exit 3
fi
echo "flat: PASS"
