#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-$(awk '$1 == "FLOW_HOME" && $2 == "?=" { print $3 }' Makefile)}
WORK=${VIEWS_SELFTEST_DIR:-build/views_selftest}
VIEWS_TCL=${VIEWS_TCL:-flow/scripts/views.tcl}
THREADS=${NUM_THREADS:-2}
# largest difference between the view and the flat block, in ps
TOLERANCE=0.5
CORNERS="slow fast"
export FLOW_HOME

# exit 1 when the view and the block differ, 2 when the test cannot run
broken() {
  echo "views self-test: $*" >&2
  exit 2
}

for tool in openroad sta make timeout; do
  command -v $tool > /dev/null || broken "$tool is not on PATH"
done

run_tool() {
  local log=$1
  shift
  timeout 120 "$@" > "$log" 2>&1 || broken "$(basename "$log" .log) failed, see $log"
}

# the kit's regular threshold cells
settings=$(printf 'print:\n\t@$(foreach v,%s,echo "export $(v)='"'"'$($(v))'"'"'";)\n' \
  "PLATFORM_DIR TECH_LEF SC_LEFS LIB_FILES_SLOW LIB_FILES_FAST SITE" |
  make --no-print-directory -s -f flow/platform.mk -f - print FLOW_HOME="$FLOW_HOME" VT_NAMES=RVT VT_TAGS=R) ||
  broken "no kit settings from flow/platform.mk"
eval "$settings"
for file in $TECH_LEF $SC_LEFS $LIB_FILES_SLOW $LIB_FILES_FAST "$VIEWS_TCL" tests/cases/view_block{.v,.sdc,_top.v}; do
  [[ -s $file ]] || broken "missing or empty file $file"
done

rm -rf "$WORK"
mkdir -p "$WORK" || broken "cannot make $WORK"
export TOP=view_block SDC_FILE=tests/cases/view_block.sdc MACRO_LIBS="" BLOCK_LIBS=""
export MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6
export BUILD_DIR=$WORK REPORTS_DIR=$WORK NUM_THREADS=$THREADS ABSTRACT_ODB=$WORK/view_block.odb

run_tool "$WORK/database.log" env SELFTEST_NETLIST=tests/cases/view_block.v \
  openroad -no_init -no_splash -exit -threads "$THREADS" flow/scripts/views_selftest_db.tcl

table="corner  arc                flat (ps)  view (ps)  difference  verdict"
failed=0
for corner in $CORNERS; do
  run_tool "$WORK/views_$corner.log" env VIEW_CORNER=$corner \
    openroad -no_init -no_splash -exit -threads "$THREADS" "$VIEWS_TCL"
  view=$WORK/views/view_block_$corner.lib
  [[ -s $view ]] || broken "no view from $VIEWS_TCL at $corner, see $WORK/views_$corner.log"
  libraries=LIB_FILES_${corner^^}

  # the block flat under all its derates, the view under the global ones
  run_tool "$WORK/flat_$corner.log" env CHECK_LIBS="${!libraries}" CHECK_NETLIST=tests/cases/view_block.v \
    CHECK_DESIGN=view_block CHECK_SPEF="" CHECK_INPUTS=data_in CHECK_OUTPUTS=data_out \
    CHECK_SDC=$SDC_FILE CHECK_DERATES=all CHECK_RESULT="$WORK/flat_$corner.txt" \
    sta -no_init -no_splash -threads "$THREADS" -exit flow/scripts/handoff_check.tcl
  run_tool "$WORK/view_$corner.log" env CHECK_LIBS="$view" CHECK_NETLIST=tests/cases/view_block_top.v \
    CHECK_DESIGN=view_block_top CHECK_SPEF="" CHECK_INPUTS=data_in CHECK_OUTPUTS=data_out \
    CHECK_SDC=$SDC_FILE CHECK_DERATES=global CHECK_RESULT="$WORK/view_$corner.txt" \
    sta -no_init -no_splash -threads "$THREADS" -exit flow/scripts/handoff_check.tcl

  # The view has the late clock to output only, so the early one is listed.
  rows=$(awk -v corner=$corner -v tolerance=$TOLERANCE '
    FNR == 1 { file++ }
    $1 == "done" { complete[file] = 1; next }
    NF != 4 || $1 !~ /^(input|output)$/ || $3 !~ /^-?[0-9.]+$/ || $4 !~ /^-?[0-9.]+$/ {
      print "unparsed " FILENAME ": " $0; bad = 1; next
    }
    file == 1 { late[$2] = $3; early[$2] = $4; next }
    !($2 in late) { print "port " $2 " only in the view"; bad = 1; next }
    $1 == "input" {
      row("input setup", late[$2], $3, 1)
      row("input hold", early[$2], $4, 1)
    }
    $1 == "output" {
      row("clock to output", late[$2], $3, 1)
      row("early clk to out", early[$2], $4, 0)
    }
    function row(arc, flat, view, held,   difference, verdict) {
      difference = view - flat
      verdict = !held ? "listed" : (difference <= tolerance && -difference <= tolerance) ? "PASS" : "FAIL"
      lines[++count] = sprintf("%-7s %-18s %-10.1f %-10.1f %+-11.2f %s", corner, arc, flat, view, difference, verdict)
    }
    END {
      if (!complete[1] || !complete[2]) { print "incomplete result"; bad = 1 }
      if (count != 4) { print "timed " count " arcs, not 4"; bad = 1 }
      if (bad) exit 2
      for (i = 1; i <= count; i++) print lines[i]
    }' "$WORK/flat_$corner.txt" "$WORK/view_$corner.txt")
  (($? == 0)) || broken "$corner: $rows"
  grep -q ' FAIL$' <<< "$rows" && failed=1
  table+=$'\n'$rows
done

echo "views self-test: $VIEWS_TCL, slacks of the block flat and through its view, tolerance $TOLERANCE ps"
echo "$table"
if ((failed)); then
  echo "views self-test: FAIL"
  exit 1
fi
echo "views self-test: PASS"
