#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
HANDOFF=${HANDOFF_DIR:-build/handoff}
THREADS=${NUM_THREADS:-2}
TIMEOUT=${HANDOFF_TIMEOUT:-1200}
# largest difference between a view's arc and the netlist's, in ps
TOLERANCE=${HANDOFF_TOLERANCE:-5.0}
PYTHON=${PYTHON_EXE:-python3}
LEVELS="fie_cluster fie_engine"
CORNERS="slow fast typical"
MODES="func shift"
export FLOW_HOME

# exit 1 when a view fails its check, 2 when a check cannot run
broken() {
  echo "handoff check: $*" >&2
  exit 2
}

for tool in openroad sta make timeout python3; do
  command -v $tool > /dev/null || broken "$tool is not on PATH"
done
"$PYTHON" -c "import klayout.db" 2> /dev/null || broken "$PYTHON has no klayout module"

libraries() {
  printf 'print:\n\t@echo $(LIB_FILES_%s) $(MACRO_LIBS)\n' "${2^^}" |
    make --no-print-directory -s -f flow/platform.mk -f "flow/$1.mk" -f - print FLOW_HOME="$FLOW_HOME"
}

# the level's constraints, whose derates both sides of the arc check take
constraints_of() {
  printf 'print:\n\t@echo $(SDC_FILE)\n' |
    make --no-print-directory -s -f flow/platform.mk -f "flow/$1.mk" -f - print FLOW_HOME="$FLOW_HOME"
}

# the Liberty of flow/handoff.sh's constraint sessions, as sign-off reads it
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

# sign-off's worst setup and hold slack of a mode at a corner, in ps
signoff_slack() {
  python3 -c '
import json, sys
figures = json.load(open(sys.argv[1]))["figures"]
print("%.4f %.4f" % tuple(figures["%s_slack_%s_%s_ns" % (side, sys.argv[2], sys.argv[3])] * 1000 for side in ("setup", "hold")))
' "$@"
}

kit_corner() {
  case $1 in
    slow) echo SS ;;
    fast) echo FF ;;
    typical) echo TT ;;
  esac
}

# one tool session, a log of its own, a time limit
run_tool() {
  local log=$1
  shift
  timeout "$TIMEOUT" "$@" > "$log" 2>&1
  local status=$?
  ((status == 124)) && broken "$(basename "$log" .log) timed out after $TIMEOUT s, see $log"
  ((status == 0)) || broken "$(basename "$log" .log) ended with status $status, see $log"
}

# the value of a keyed line of a result file
field() {
  local value
  value=$(awk -v key="$2" '$1 == key { $1 = ""; sub(/^ /, ""); print; found = 1 } END { exit !found }' "$1") ||
    broken "no '$2' in $1"
  echo "$value"
}

# every keyed line that a table reads, checked before any is read
require() {
  local file=$1 key
  shift
  for key in "$@"; do
    field "$file" "$key" > /dev/null
  done
}

work=$HANDOFF/work/check
rm -rf "$work"
mkdir -p "$work" || broken "cannot make $work"
failed=0
layers=""
for level in $LEVELS; do
  for file in "$HANDOFF/$level/$level".{lef,gds,v} build/$level/6_final.odb; do
    [[ -s $file ]] || broken "missing or empty file $file"
  done
done

# abstracts and layout against the die
layout_table="level        die (um)           LEF (um)           GDS box (um)       pins  LEF pins  differing  GDS top      verdict"
for level in $LEVELS; do
  result=$work/${level}_layout.txt
  run_tool "$work/${level}_layout.log" env LAYOUT_TOP=$level LAYOUT_ODB=build/$level/6_final.odb \
    LAYOUT_LEF="$HANDOFF/$level/$level.lef" LAYOUT_RESULT="$result" \
    openroad -no_init -no_splash -exit -threads "$THREADS" flow/scripts/handoff_layout.tcl
  require "$result" die lef pins pins_differing pin_layers obstructions done
  gds=$work/${level}_gds.txt
  blocks=$([[ $level == fie_engine ]] && echo fie_cluster)
  run_tool "$work/${level}_gds.log" env GDS_FILE="$HANDOFF/$level/$level.gds" GDS_BLOCKS="$blocks" \
    "$PYTHON" flow/scripts/handoff_gds.py
  mv "$work/${level}_gds.log" "$gds"
  require "$gds" top_cells done
  read -r x0 y0 x1 y1 <<< "$(field "$result" die)"
  read -r lef_width lef_height <<< "$(field "$result" lef)"
  read -r die_pins lef_pins <<< "$(field "$result" pins)"
  differing=$(field "$result" pins_differing)
  tops=$(field "$gds" top_cells)
  read -r g0 h0 g1 h1 <<< "$(field "$gds" bbox 2> /dev/null || echo none)"
  verdict=PASS
  # The GDS box may stand up to one manufacturing grid step off the die.
  awk -v x0="$x0" -v y0="$y0" -v x1="$x1" -v y1="$y1" -v w="$lef_width" -v h="$lef_height" \
    -v g0="$g0" -v h0="$h0" -v g1="$g1" -v h1="$h1" 'function off(a, b) { return a - b > 0.0005 || b - a > 0.0005 }
    function near(a, b) { return a - b <= 0.0205 && b - a <= 0.0205 }
    BEGIN { exit off(w, x1 - x0) || off(h, y1 - y0) || g0 == "none" ||
      !near(g0, x0) || !near(h0, y0) || !near(g1, x1) || !near(h1, y1) }' || verdict=FAIL
  ((die_pins > 0 && die_pins == lef_pins && differing == 0)) || verdict=FAIL
  [[ $tops == "$level" ]] || verdict=FAIL
  if [[ -n $blocks ]]; then
    copies=$(awk '$1 == "copies" { print $2, $3 }' "$gds")
    [[ $copies == "fie_cluster 4" ]] || verdict=FAIL
  fi
  [[ $verdict == FAIL ]] && failed=1
  layout_table+=$'\n'$(printf '%-12s %-18s %-18s %-18s %-5s %-9s %-10s %-12s %s' "$level" \
    "$(awk -v a="$x0" -v b="$x1" -v c="$y0" -v d="$y1" 'BEGIN { printf "%.3f x %.3f", b - a, d - c }')" \
    "$lef_width x $lef_height" "$(awk -v a="$g0" -v b="$g1" -v c="$h0" -v d="$h1" 'BEGIN { printf "%.3f x %.3f", b - a, d - c }')" \
    "$die_pins" "$lef_pins" "$differing" "$tops" "$verdict")
  layers+="$level pins by layer: $(field "$result" pin_layers)"$'\n'
  layers+="$level LEF obstructions: $(field "$result" obstructions)"$'\n'
  [[ -n $blocks ]] && layers+="$level GDS copies: ${copies:-none}"$'\n'
done

# the joined netlist, every partition copy linked to the partition's module
flat=$HANDOFF/fie_engine/fie_engine_flat.v
[[ -s $flat ]] || broken "missing or empty file $flat"
run_tool "$work/flat.log" env FLAT_LIBS="$(libraries fie_engine slow) $(libraries fie_cluster slow)" \
  FLAT_NETLIST="$flat" FLAT_RESULT="$work/flat.txt" \
  sta -no_init -no_splash -threads "$THREADS" -exit flow/scripts/handoff_flat.tcl
require "$work/flat.txt" top done
flat_copies=$(awk '$1 == "copy" { print $3 }' "$work/flat.txt" | sort -u)
flat_row="fie_engine_flat.v: top $(field "$work/flat.txt" top) cells, $(awk '$1 == "copy"' "$work/flat.txt" | wc -l) copies of fie_cluster"
if [[ $(awk '$1 == "copy"' "$work/flat.txt" | wc -l) == 4 && $(wc -w <<< "$flat_copies") == 1 && $flat_copies -gt 0 ]]; then
  flat_row+=" with $flat_copies cells each, PASS"
else
  flat_row+=" ($(awk '$1 == "copy" { printf "%s ", $3 }' "$work/flat.txt")cells), FAIL"
  failed=1
fi

# Liberty against the netlist, the same ports timed both ways
ports_of() {
  case $1 in
    fie_cluster) echo "bcast_*|leaf_*" ;;
    fie_engine) echo "in_valid in_data* in_kind in_tag* in_last score_ready|in_ready score_valid score_value* score_tag*" ;;
  esac
}
arc_table="level        corner   arc               ports  worst diff  at port              view      netlist   verdict"
for level in $LEVELS; do
  patterns=$(ports_of $level)
  inputs=${patterns%|*}
  outputs=${patterns#*|}
  netlist=$HANDOFF/$level/$level.v
  wrapper=$work/${level}_view.v
  constraints=$(constraints_of $level)
  [[ -n $constraints && -s $constraints ]] || broken "missing or empty constraints '$constraints' of $level"
  # the view alone, wrapped in a module with the level's ports
  declarations=$(grep -E '^\s*(input|output)\s' "$netlist")
  names=$(sed -E 's/.*\s([^ ;]+);\s*$/\1/' <<< "$declarations")
  {
    echo "module ${level}_view ($(paste -sd, <<< "$names"));"
    echo "$declarations"
    echo " $level u_view ($(sed -E 's/.*/.&(&)/' <<< "$names" | paste -sd,));"
    echo "endmodule"
  } > "$wrapper"
  for corner in $CORNERS; do
    view=$HANDOFF/$level/${level}_$corner.lib
    spef=$HANDOFF/$level/${level}_$corner.spef
    blocks=""
    [[ $level == fie_engine ]] && blocks=$HANDOFF/fie_cluster/fie_cluster_$corner.lib
    for file in "$view" "$spef" $blocks; do
      [[ -s $file ]] || broken "missing or empty file $file"
    done
    libs=$(libraries $level $corner)
    [[ -n $libs ]] || broken "no Liberty list for $level at $corner"
    run_tool "$work/${level}_${corner}_netlist.log" env CHECK_LIBS="$libs $blocks" CHECK_NETLIST="$netlist" \
      CHECK_DESIGN=$level CHECK_SPEF="$spef" CHECK_INPUTS="$inputs" CHECK_OUTPUTS="$outputs" \
      CHECK_SDC="$constraints" CHECK_DERATES=all CHECK_RESULT="$work/${level}_${corner}_netlist.txt" \
      sta -no_init -no_splash -threads "$THREADS" -exit flow/scripts/handoff_check.tcl
    run_tool "$work/${level}_${corner}_view.log" env CHECK_LIBS="$view" CHECK_NETLIST="$wrapper" \
      CHECK_DESIGN=${level}_view CHECK_SPEF="" CHECK_INPUTS="$inputs" CHECK_OUTPUTS="$outputs" \
      CHECK_SDC="$constraints" CHECK_DERATES=global CHECK_RESULT="$work/${level}_${corner}_view.txt" \
      sta -no_init -no_splash -threads "$THREADS" -exit flow/scripts/handoff_check.tcl
    # Arcs from slacks at a 1000 ps clk: setup = 1000 - input setup slack,
    # hold = -input hold slack, clock to output = 1000 - output setup slack.
    # The view carries one clock-to-output arc, the late one, which the
    # level above derates early as well, so the netlist's early arc is
    # listed against it and not held to the tolerance.
    rows=$(awk -v level=$level -v corner=$corner -v tolerance="$TOLERANCE" '
      FNR == 1 { file++ }
      $1 == "done" { complete[file] = 1; next }
      NF != 4 || ($1 != "input" && $1 != "output") { print "unparsed " FILENAME ": " $0; bad = 1; next }
      $3 !~ /^-?[0-9.]+(e[+-]?[0-9]+)?$/ || $4 !~ /^-?[0-9.]+(e[+-]?[0-9]+)?$/ { print "unparsed " FILENAME ": " $0; bad = 1; next }
      {
        key = $1 " " $2
        if (file == 1) { late[key] = $3; early[key] = $4; next }
        if (!(key in late)) { print "port " $2 " only in the view"; bad = 1; next }
        seen[key] = 1
        if ($1 == "input") {
          compare("setup", key, 1000 - $3, 1000 - late[key], 1)
          compare("hold", key, -$4, -early[key], 1)
        } else {
          compare("clock to output", key, 1000 - $3, 1000 - late[key], 1)
          compare("early clk to out", key, $4, early[key], 0)
        }
      }
      function compare(arc, key, view, netlist, held,   difference) {
        # an unconstrained side reads about 1e30 on either
        if ((view > 1e20 || view < -1e20) != (netlist > 1e20 || netlist < -1e20)) {
          print "arc " arc " of " key " timed on one side only"; bad = 1; return
        }
        if (view > 1e20 || view < -1e20) return
        difference = view - netlist
        count[arc]++
        held_arc[arc] = held
        if (!(arc in worst) || (difference < 0 ? -difference : difference) > worst[arc]) {
          worst[arc] = difference < 0 ? -difference : difference
          signed[arc] = difference; port[arc] = key; at_view[arc] = view; at_netlist[arc] = netlist
        }
      }
      END {
        if (!complete[1] || !complete[2]) { print "incomplete result"; bad = 1 }
        for (key in late) if (!(key in seen)) { print "port " key " missing from the view"; bad = 1 }
        if (bad) exit 2
        split("setup,hold,clock to output,early clk to out", arcs, ",")
        for (i = 1; i <= 4; i++) {
          arc = arcs[i]
          if (!(arc in count)) { print "no " arc " arc timed"; exit 2 }
          verdict = !held_arc[arc] ? "listed" : worst[arc] <= tolerance ? "PASS" : "FAIL"
          split(port[arc], name, " ")
          printf "%-12s %-8s %-17s %-6d %+-11.3f %-20s %-9.2f %-9.2f %s\n", level, corner, arc, count[arc],
            signed[arc], name[2], at_view[arc], at_netlist[arc], verdict
        }
      }' "$work/${level}_${corner}_netlist.txt" "$work/${level}_${corner}_view.txt")
    status=$?
    ((status == 0)) || broken "$level at $corner: $rows"
    grep -q ' FAIL$' <<< "$rows" && failed=1
    arc_table+=$'\n'$rows
  done
done

# the written constraints in plain sta
sdc_table="level        mode   corner   setup WNS   hold WNS    as written         sign-off           messages  references  verdict"
for level in $LEVELS; do
  netlist=$HANDOFF/$level/$level.v
  report=build/signoff/$level/report.json
  [[ -s $report ]] || broken "missing or empty file $report"
  for mode in $MODES; do
    for corner in $CORNERS; do
      name=${level}_${mode}_$corner
      sdc=$HANDOFF/$level/$name.sdc
      written=$HANDOFF/work/$level/$name.slack
      effective=build/signoff/$level/timing/$mode/$(kit_corner $corner)/effective.sdc
      blocks=""
      [[ $level == fie_engine ]] && blocks=$HANDOFF/fie_cluster/fie_cluster_$corner.lib
      for file in "$sdc" "$written" "$effective"; do
        [[ -s $file ]] || broken "missing or empty file $file"
      done
      libs=$(signoff_libraries $level $(libraries $level $corner))
      run_tool "$work/${name}_readback.log" env READBACK_LIBS="$libs $blocks" READBACK_NETLIST="$netlist" \
        READBACK_TOP=$level READBACK_SPEF="$HANDOFF/$level/${level}_$corner.spef" READBACK_SDC="$sdc" \
        READBACK_CORNER=$corner READBACK_MESSAGES="$work/${name}_messages.txt" \
        READBACK_SLACK="$work/${name}_readback.slack" \
        sta -no_init -no_splash -threads "$THREADS" -exit flow/scripts/handoff_readback.tcl
      [[ -f $work/${name}_messages.txt && -s $work/${name}_readback.slack ]] ||
        broken "no result from the read-back of $sdc, see $work/${name}_readback.log"
      messages=$(grep -c -E 'Warning|Error' "$work/${name}_messages.txt")
      read -r _ setup hold < "$work/${name}_readback.slack"
      read -r _ written_setup written_hold < "$written"
      for value in "$setup" "$hold" "$written_setup" "$written_hold"; do
        [[ $value =~ ^-?[0-9]+\.[0-9]{4}$ ]] || broken "unparsed slack '$value' of $name"
      done
      signoff=$(signoff_slack "$report" $mode $(kit_corner $corner)) ||
        broken "no $mode slack at $(kit_corner $corner) in $report"
      read -r signoff_setup signoff_hold <<< "$signoff"
      # the port budgets' reference registers against sign-off's own constraints
      references=same
      cmp -s <(grep -o -- '-reference_pin [^]]*]' "$sdc" | sort -u) \
        <(grep -o -- '-reference_pin [^]]*]' "$effective" | sort -u) || references=differ
      # Sign-off's figures are rounded to 0.001 ps.
      verdict=PASS
      [[ $messages == 0 && $setup == "$written_setup" && $hold == "$written_hold" && $references == same ]] ||
        verdict=FAIL
      awk -v a="$setup" -v b="$signoff_setup" -v c="$hold" -v d="$signoff_hold" \
        'BEGIN { exit (a - b > 0.0015 || b - a > 0.0015 || c - d > 0.0015 || d - c > 0.0015) }' || verdict=FAIL
      [[ $verdict == FAIL ]] && failed=1
      sdc_table+=$'\n'$(printf '%-12s %-6s %-8s %-11s %-11s %-18s %-18s %-9s %-11s %s' "$level" "$mode" "$corner" \
        "$setup" "$hold" "$written_setup $written_hold" "$signoff_setup $signoff_hold" "$messages" "$references" "$verdict")
    done
  done
done

{
  echo "hand-off views in $HANDOFF, times in ps"
  echo
  echo "$layout_table"
  echo
  printf '%s' "$layers"
  echo "$flat_row"
  echo
  echo "Liberty against the netlist with the same corner's parasitics and the level's derates, tolerance $TOLERANCE ps"
  echo "$arc_table"
  echo
  echo "written constraints read back in plain sta against the netlist and the corner's parasitics, WNS against sign-off's"
  echo "$sdc_table"
} | tee "$HANDOFF/check.txt"

if ((failed)); then
  echo "handoff check: FAIL"
  exit 1
fi
echo "handoff check: PASS"
