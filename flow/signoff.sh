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

# layout
step "fie_cluster layout" make gds check LEVEL=fie_cluster NUM_THREADS="$cluster_threads"
step "fie_engine layout" make gds LEVEL=fie_engine NUM_THREADS="$engine_threads"

# sign-off, the partition first, since the top's levels check reads its run;
# each run renews its rows of runs/signoff.csv (SIGNOFF_RECORD=0 leaves
# them as committed, and the record check then compares against them)
record=()
if [ "${SIGNOFF_RECORD:-1}" != 0 ]; then
  record=(--record)
fi
step "fie_cluster signoff" signoff run signoff/fie_cluster.toml -j "$jobs" "${record[@]}"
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

cat "$results"
echo "$failed failed"
[ "$failed" -eq 0 ]
