#!/usr/bin/env bash
# both levels from RTL to GDS, the full sign-off of each, then the project's
# own checks on the signed-off netlists and parasitics
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${SIGNOFF_JOBS:-8}"
# Thread counts are pinned per level, as the recorded runs used them
# (cluster-route-5 on 12, the top's runs on 14). On the same count the
# top's stages up to global routing repeated exactly, and detailed routing
# did not (top-rebuild-1, which still passed sign-off).
cluster_threads="${CLUSTER_THREADS:-12}"
engine_threads="${ENGINE_THREADS:-14}"
results=build/signoff/results.txt
mkdir -p build/signoff
: > "$results"
failed=0

step() {
  local name="$1"
  shift
  echo "== $name"
  if "$@"; then
    echo "pass  $name" >> "$results"
  else
    echo "FAIL  $name" >> "$results"
    failed=$((failed + 1))
  fi
}

# each sign-off run renews its rows of runs/signoff.csv (SIGNOFF_RECORD=0
# leaves them as committed, and the record check then compares against them)
record=()
if [ "${SIGNOFF_RECORD:-1}" != 0 ]; then
  record=(--record)
fi

# layout; the partition's sign-off runs beside the top's layout, on
# CLUSTER_SIGNOFF_JOBS jobs, since the top reads only the partition's views
# and the top's sign-off reads the partition's run only at its levels check
step "fie_cluster layout" make gds check LEVEL=fie_cluster NUM_THREADS="$cluster_threads"
cluster_log=build/signoff/fie_cluster_signoff.log
signoff run signoff/fie_cluster.toml -j "${CLUSTER_SIGNOFF_JOBS:-2}" "${record[@]}" \
  > "$cluster_log" 2>&1 &
cluster_pid=$!
step "fie_engine layout" make gds LEVEL=fie_engine NUM_THREADS="$engine_threads"
echo "== fie_cluster signoff (log $cluster_log)"
wait "$cluster_pid"
cluster_rc=$?
tail -n 5 "$cluster_log"
if [ "$cluster_rc" -eq 0 ]; then
  echo "pass  fie_cluster signoff" >> "$results"
else
  echo "FAIL  fie_cluster signoff" >> "$results"
  failed=$((failed + 1))
fi
step "fie_engine signoff" signoff run signoff/fie_engine.toml -j "$jobs" "${record[@]}"

# own checks on the signed-off netlists and parasitics
export ENGINE_NETLIST=build/signoff/fie_engine/layout/final.v
export CLUSTER_NETLIST=build/signoff/fie_cluster/layout/final.v
export ENGINE_SPEF_DIR=build/signoff/fie_engine/parasitics
export CLUSTER_SPEF_DIR=build/signoff/fie_cluster/parasitics
export ENGINE_ODB=build/fie_engine/6_final.odb
export CLUSTER_ODB=build/fie_cluster/6_final.odb
step "flat timing" env OUT=build/checks/flat_timing checks/timing/flat.sh
step "SLVT share" env OUT=build/checks/slvt checks/timing/slvt.sh
step "outline and clocks" openroad -no_init -no_splash -exit checks/timing/outline.tcl
step "latency in all four placements" env OUT=build/checks/latency checks/gatesim/run.sh latency
step "scan shift through every chain" env OUT=build/checks/scan checks/gatesim/run.sh scan
step "four-state reset" env OUT=build/checks/fourstate checks/gatesim/run.sh fourstate

# each level's sign-off power split into classes (checks/power/classes.py),
# and the split refusing three bad copies of the partition's report
# Without pipefail the step took tee's status, and passed a split that had
# stopped on a buffer name that no rule knew (top-reset-1).
mkdir -p build/checks/power
step "power classes fie_cluster" bash -o pipefail -c "python3 checks/power/classes.py build/signoff/fie_cluster \
  signoff/fie_cluster.toml | tee build/checks/power/fie_cluster.txt"
step "power classes fie_engine" bash -o pipefail -c "python3 checks/power/classes.py build/signoff/fie_engine \
  signoff/fie_engine.toml --blocks build/signoff | tee build/checks/power/fie_engine.txt"
step "power classes self-test" checks/power/selftest.sh build/signoff/fie_cluster signoff/fie_cluster.toml \
  build/checks/power/selftest

cat "$results"
echo "$failed failed"
[ "$failed" -eq 0 ]
