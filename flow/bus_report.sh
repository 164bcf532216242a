#!/usr/bin/env bash
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
REPORT_TIMEOUT=${REPORT_TIMEOUT:-1800}

# exit 1 when a figure misses its limit, 2 when the report cannot be made
die() {
  echo "bus_report: $*" >&2
  exit 2
}

for tool in openroad sta python3 timeout; do
  command -v $tool > /dev/null || die "$tool is not on PATH"
done
for name in ENGINE_ODB CLUSTER_ODB ENGINE_NETLIST CLUSTER_NETLIST OUT; do
  [[ -n ${!name:-} ]] || die "$name is not set"
done
for name in ENGINE_ODB CLUSTER_ODB; do
  [[ -s ${!name} ]] || die "missing or empty file ${!name}"
done
if [[ ${NO_SPEF:-0} == 1 ]]; then
  die "NO_SPEF=1 gives no bus figures, the flat slacks need parasitics"
fi
if [[ -n ${LATENCY_TRACE:-} && ! -s $LATENCY_TRACE ]]; then
  die "missing or empty file $LATENCY_TRACE"
fi
mkdir -p "$OUT" || die "cannot make $OUT"
OUT=$(realpath "$OUT")
ENGINE_ODB=$(realpath "$ENGINE_ODB")
CLUSTER_ODB=$(realpath "$CLUSTER_ODB")

openroad_step() {
  local script=$1 log=$2
  BUS_ODB=$ENGINE_ODB CLUSTER_ODB=$CLUSTER_ODB timeout "$REPORT_TIMEOUT" \
    openroad -no_init -no_splash -threads 1 -exit "$root/flow/scripts/$script" > "$log" 2>&1
  local status=$?
  ((status == 0)) || die "$script failed with status $status, see $log"
  if grep -q -E '^(Error|\[ERROR)' "$log"; then
    die "$script logged an error, see $log"
  fi
}

# stations, layers and cuts
openroad_step bus_layers.tcl "$OUT/layers.txt"
openroad_step bus_cuts.tcl "$OUT/cuts.txt"

# flat timing, then its slacks by bus
# One session at a time by default, since the report usually runs beside
# other jobs. flat.sh exits 1 on a negative slack, and the figures still
# stand.
FLAT_JOBS=${FLAT_JOBS:-1} OUT=$OUT/flat "$root/checks/timing/flat.sh" > "$OUT/flat.txt" 2>&1
flat=$?
((flat == 0 || flat == 1)) || die "flat timing did not complete (status $flat), see $OUT/flat.txt"
python3 "$root/checks/timing/bus_slack.py" --paths "$OUT/flat" > "$OUT/slack.txt" 2> "$OUT/slack.log"
slack=$?
((slack == 0 || slack == 1)) || die "bus_slack.py failed, see $OUT/slack.log"

# latency, simulated or from an earlier simulation's trace
if [[ -n ${LATENCY_TRACE:-} ]]; then
  python3 "$root/checks/gatesim/analyze.py" latency --trace "$LATENCY_TRACE" > "$OUT/latency.txt" 2>&1
  latency=$?
else
  OUT=$OUT/latency "$root/checks/gatesim/run.sh" latency > "$OUT/latency.txt" 2>&1
  latency=$?
fi
grep -q 'edges over' "$OUT/latency.txt" || die "no latency figures, see $OUT/latency.txt"

{
  echo "bus report of fie_engine, made by flow/bus_report.sh"
  echo "top database       $ENGINE_ODB"
  echo "partition database $CLUSTER_ODB"
  echo "top netlist        $(realpath "$ENGINE_NETLIST")"
  echo "partition netlist  $(realpath "$CLUSTER_NETLIST")"
  echo "top parasitics     ${ENGINE_SPEF_DIR:-${ENGINE_SPEF:-}}"
  echo "partition parasitics ${CLUSTER_SPEF_DIR:-${CLUSTER_SPEF:-}}"
  echo "latency            ${LATENCY_TRACE:-simulated by checks/gatesim/run.sh latency}"
  echo
  echo "== stations and wires"
  cat "$OUT/layers.txt"
  echo
  echo "== cuts"
  cat "$OUT/cuts.txt"
  echo
  echo "== flat timing"
  cat "$OUT/flat.txt"
  echo
  echo "== slack by bus, ps"
  cat "$OUT/slack.txt"
  echo
  echo "== latency"
  cat "$OUT/latency.txt"
} > "$OUT/bus_report.txt"
cat "$OUT/bus_report.txt"

if ((flat || slack || latency)); then
  echo "bus_report: a figure misses its limit, see above"
  exit 1
fi
