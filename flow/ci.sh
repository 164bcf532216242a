#!/usr/bin/env bash
# the checks of every landing: functional sign-off groups, the timing views'
# self-test, the cluster placed, early constraint checks on both levels and
# the floorplan check
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${SIGNOFF_JOBS:-8}"
threads="${NUM_THREADS:-8}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAIL"
  fi
}

for level in fie_cluster fie_engine; do
  step "$level function" signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
    --out "build/signoff/ci_${level}_function" -j "$jobs"
done

step "views self-test" flow/views_selftest.sh

step "fie_cluster placement" make place check check-stage LEVEL=fie_cluster NUM_THREADS="$threads"
step "fie_cluster early" signoff run signoff/fie_cluster.toml --early build/fie_cluster/4_place.odb \
  --out build/signoff/ci_fie_cluster_early -j "$jobs"

step "fie_engine synthesis" make synth LEVEL=fie_engine NUM_THREADS="$threads"
step "fie_engine early" signoff run signoff/fie_engine.toml --early build/fie_engine/1_synth.v \
  --out build/signoff/ci_fie_engine_early -j "$jobs"

if [ "$failed" -gt 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
