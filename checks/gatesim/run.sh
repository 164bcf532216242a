#!/usr/bin/env bash
# usage: checks/gatesim/run.sh latency|scan|fourstate|selftest
set -uo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
check=${1:-}
cells=

ENGINE_NETLIST=${ENGINE_NETLIST:-$root/build/fie_engine/6_final.v}
CLUSTER_NETLIST=${CLUSTER_NETLIST:-$root/build/fie_cluster/6_final.v}
ENGINE_SCAN_REPORT=${ENGINE_SCAN_REPORT:-$root/build/fie_engine/reports/scan_chains.txt}
CLUSTER_SCAN_REPORT=${CLUSTER_SCAN_REPORT:-$root/build/fie_cluster/reports/scan_chains.txt}
OUT=${OUT:-/var/cache/bogan-fie/gatesim/out}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD_TIMEOUT=${BUILD_TIMEOUT:-1800}
RUN_TIMEOUT=${RUN_TIMEOUT:-900}
export ENGINE_NETLIST CLUSTER_NETLIST ENGINE_SCAN_REPORT CLUSTER_SCAN_REPORT FLOW_HOME

MODELS=("$root/models/fakeram7_64x256.v" "$root/models/fakeregfile_128x64.v" "$root/models/fakeregfile_64x64.v")
VERILATOR_FLAGS=(--binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN)

fail() {
  echo "gatesim $check: FAIL $*"
  exit 1
}

need_tool() {
  local tool
  for tool in "$@"; do
    command -v "$tool" > /dev/null || fail "tool $tool not found"
  done
}

need_file() {
  local file
  for file in "$@"; do
    [[ -s $file ]] || fail "missing or empty file $file"
  done
}

need_netlist() {
  need_file "$1"
  grep -q -E "^module $2( |\(|$)" "$1" || fail "$1 defines no module $2"
}

# run a step under a time limit, its output in a log
step() {
  local limit=$1 log=$2 status
  shift 2
  timeout --kill-after=10 "$limit" "$@" > "$log" 2>&1
  status=$?
  if ((status == 124 || status == 137)); then
    tail -n 5 "$log"
    fail "time-out after $limit s: $(basename "$1"), log $log"
  fi
  if ((status != 0)); then
    tail -n 15 "$log"
    fail "$(basename "$1") exited with $status, log $log"
  fi
}

# cell models from the kit's Liberty files, checked in the simulator that uses them
cell_models() {
  local simulator=$1 result
  cells=$OUT/$check/cells
  need_tool python3 yosys
  need_file "${MODELS[@]}"
  [[ -d $FLOW_HOME/platforms/asap7/lib/NLDM ]] || fail "no ASAP7 Liberty folder under $FLOW_HOME"
  mkdir -p "$cells"
  step 600 "$cells/cells.log" python3 "$here/cells.py" --kit "$FLOW_HOME/platforms/asap7/lib/NLDM" --out "$cells"
  cat "$cells/cells.log"
  if [[ $simulator == icarus ]]; then
    step "$BUILD_TIMEOUT" "$cells/icarus_build.log" \
      iverilog -g2012 -I "$cells" -o "$cells/cells.vvp" "$root/tb/gate/gate_cells_tb.sv" "$cells/asap7_cells.v"
    step "$RUN_TIMEOUT" "$cells/icarus_run.log" vvp -n "$cells/cells.vvp"
    result=$cells/icarus_run.log
  else
    step "$BUILD_TIMEOUT" "$cells/verilator_build.log" \
      verilator "${VERILATOR_FLAGS[@]}" -I"$cells" --top-module gate_cells_tb -Mdir "$cells/obj" \
      "$root/tb/gate/gate_cells_tb.sv" "$cells/asap7_cells.v"
    step "$RUN_TIMEOUT" "$cells/verilator_run.log" "$cells/obj/Vgate_cells_tb"
    result=$cells/verilator_run.log
  fi
  grep '^cells:\|^FAIL' "$result"
  grep -q '^BENCH PASS' "$result" || fail "cell models misbehave in $simulator, log $result"
}

run_latency() {
  local dir=$OUT/latency
  need_tool verilator python3 timeout
  need_netlist "$ENGINE_NETLIST" fie_engine
  need_netlist "$CLUSTER_NETLIST" fie_cluster
  need_file "$root/tests/cases/model_a.hex" "$root/tests/cases/samples.hex" "$root/tests/cases/sums_a.hex"
  rm -rf "$dir"
  mkdir -p "$dir"
  cell_models verilator

  step 600 "$dir/probes.log" python3 "$here/netlist.py" probes \
    --engine "$ENGINE_NETLIST" --cluster "$CLUSTER_NETLIST" --out "$dir/probes.vh"
  cat "$dir/probes.log"

  echo "building the engine netlist with verilator"
  step "$BUILD_TIMEOUT" "$dir/build.log" \
    verilator "${VERILATOR_FLAGS[@]}" -I"$dir" --top-module gate_latency_tb -Mdir "$dir/obj" \
    "$root/tb/gate/gate_latency_tb.sv" "$ENGINE_NETLIST" "$CLUSTER_NETLIST" "$cells/asap7_cells.v" "${MODELS[@]}"
  step "$RUN_TIMEOUT" "$dir/run.log" \
    "$dir/obj/Vgate_latency_tb" +cases="$root/tests/cases" +trace="$dir/latency.trace"
  grep '^scores\|^FAIL' "$dir/run.log"

  local problems=()
  python3 "$here/analyze.py" latency --trace "$dir/latency.trace" || problems+=("latency differs from 4 edges")
  grep -q '^BENCH PASS' "$dir/run.log" || problems+=("scores differ from tests/cases/sums_a.hex")
  ((${#problems[@]} == 0)) || fail "$(IFS=,; echo "${problems[*]}" | sed 's/,/, /g'), log $dir/run.log"
  echo "gatesim latency: PASS"
}

scan_level() {
  local level=$1 dir=$OUT/scan/$1 longest edges status=0
  local defines=()
  mkdir -p "$dir"

  # a disagreement with the reports fails the level, the shift still runs
  timeout --kill-after=10 600 python3 "$here/netlist.py" chains --level "$level" \
    --engine "$ENGINE_NETLIST" --cluster "$CLUSTER_NETLIST" \
    --engine-report "$ENGINE_SCAN_REPORT" --cluster-report "$CLUSTER_SCAN_REPORT" --out "$dir/chains.txt" > "$dir/chains.log" 2>&1
  status=$?
  ((status == 124 || status == 137)) && fail "time-out while tracing the $level chains"
  grep '^FAIL\|chains traced\|^netlist:' "$dir/chains.log"
  [[ -s $dir/chains.txt ]] || fail "scan chains of the $level netlist could not be traced, log $dir/chains.log"
  longest=$(awk '$1 == "chain" { if ($4 > max) max = $4 } END { print max + 0 }' "$dir/chains.txt")
  ((longest > 0)) || fail "no scan chain traced in the $level netlist"
  edges=$((longest + 200))

  local sources=("$CLUSTER_NETLIST")
  if [[ $level == cluster ]]; then
    defines=(-DCLUSTER_ONLY)
  else
    sources=("$ENGINE_NETLIST" "$CLUSTER_NETLIST")
  fi
  echo "building the $level netlist with verilator"
  step "$BUILD_TIMEOUT" "$dir/build.log" \
    verilator "${VERILATOR_FLAGS[@]}" "${defines[@]}" --top-module gate_scan_tb -Mdir "$dir/obj" \
    "$root/tb/gate/gate_scan_tb.sv" "${sources[@]}" "$cells/asap7_cells.v" "${MODELS[@]}"
  step "$RUN_TIMEOUT" "$dir/run.log" "$dir/obj/Vgate_scan_tb" +edges="$edges" +trace="$dir/scan.trace"
  grep -q '^BENCH DONE' "$dir/run.log" || fail "scan bench of the $level netlist did not finish, log $dir/run.log"
  echo "$level netlist, $edges edges shifted on each clock"
  python3 "$here/analyze.py" scan --trace "$dir/scan.trace" --chains "$dir/chains.txt" || status=1
  return $status
}

run_scan() {
  need_tool verilator python3 timeout
  need_netlist "$ENGINE_NETLIST" fie_engine
  need_netlist "$CLUSTER_NETLIST" fie_cluster
  need_file "$ENGINE_SCAN_REPORT" "$CLUSTER_SCAN_REPORT"
  rm -rf "$OUT/scan"
  cell_models verilator

  local status=0 level
  for level in cluster engine; do
    echo "scan chains of the $level netlist"
    scan_level "$level" || status=1
  done
  ((status == 0)) || fail "scan chains differ from the reports or from the shift"
  echo "gatesim scan: PASS"
}

run_fourstate() {
  local dir=$OUT/fourstate
  need_tool iverilog vvp python3 timeout
  need_netlist "$ENGINE_NETLIST" fie_engine
  need_netlist "$CLUSTER_NETLIST" fie_cluster
  rm -rf "$dir"
  mkdir -p "$dir"
  cell_models icarus

  echo "building the engine netlist with icarus"
  step "$BUILD_TIMEOUT" "$dir/build.log" \
    iverilog -g2012 -o "$dir/fourstate.vvp" \
    "$root/tb/gate/gate_fourstate_tb.sv" "$ENGINE_NETLIST" "$CLUSTER_NETLIST" "$cells/asap7_cells.v" "${MODELS[@]}"
  step "$RUN_TIMEOUT" "$dir/run.log" vvp -n "$dir/fourstate.vvp"
  grep -v '\$finish' "$dir/run.log"

  # name the flop behind each unknown scan output
  local ends=$dir/ends.txt bits
  bits=$(sed -n 's/^scan_out bits ever unknown: \([01]*\)$/\1/p' "$dir/run.log")
  if [[ $bits == *1* ]]; then
    timeout 600 python3 "$here/netlist.py" chains --level engine \
      --engine "$ENGINE_NETLIST" --cluster "$CLUSTER_NETLIST" \
      --engine-report "$ENGINE_SCAN_REPORT" --cluster-report "$CLUSTER_SCAN_REPORT" --out "$ends" > /dev/null 2>&1
  fi
  if [[ -s $ends ]]; then
    awk -v bits="$bits" '$1 == "chain" {
      if (substr(bits, length(bits) - $2, 1) == "1") print "scan_out[" $2 "] unknown, chain ends on " $6
    }' "$ends"
  fi
  grep -q '^BENCH PASS' "$dir/run.log" || fail "control outputs unknown after reset, log $dir/run.log"
  echo "gatesim fourstate: PASS"
}

# each fault must make its check fail with the message given
run_selftest() {
  local faults=(
    "latency_leaf_station latency FAIL u_cluster2 leaf return"
    "latency_load_station latency FAIL u_cluster3 broadcast"
    "scan_unchained scan FAIL engine chain 18:"
    "scan_se_low scan FAIL chain 2: measured"
    "fourstate_x fourstate FAIL in_ready unknown"
  )
  local entry name target pattern dir status misses=0
  for entry in "${faults[@]}"; do
    read -r name target pattern <<< "$entry"
    dir=$OUT/selftest/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    echo "fault $name, check $target"
    if ! "$here/faults/$name.sh" "$dir" > "$dir/fault.log" 2>&1; then
      cat "$dir/fault.log"
      echo "MISS $name: the fault could not be applied"
      misses=$((misses + 1))
      continue
    fi
    sed 's/^/  /' "$dir/fault.log"
    ENGINE_NETLIST=$dir/engine.v CLUSTER_NETLIST=$dir/cluster.v OUT=$dir/out \
      "$here/run.sh" "$target" > "$dir/check.log" 2>&1
    status=$?
    grep -F -- "$pattern" "$dir/check.log" | head -n 3 | sed 's/^/  /'
    if ((status == 0)); then
      echo "MISS $name: $target passed"
      misses=$((misses + 1))
    elif ! grep -q -F -- "$pattern" "$dir/check.log"; then
      echo "MISS $name: $target failed without '$pattern', log $dir/check.log"
      misses=$((misses + 1))
    else
      echo "caught $name"
    fi
  done
  ((misses == 0)) || fail "$misses faults not caught"
  echo "gatesim selftest: PASS"
}

case $check in
  latency) run_latency ;;
  scan) run_scan ;;
  fourstate) run_fourstate ;;
  selftest) run_selftest ;;
  *)
    echo "usage: $0 latency|scan|fourstate|selftest" >&2
    exit 2
    ;;
esac
