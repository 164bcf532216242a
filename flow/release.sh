#!/usr/bin/env bash
# the release bars of both levels, after a whole `make signoff` with no
# failure and a `make handoff` that passed after it: `signoff run --release`
# on each level with its own output folder, side by side, so the --record
# runs in build/signoff/ (which the engine's levels check reads) stay as
# they are
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${SIGNOFF_JOBS:-6}"
results=build/signoff/results.txt
handoff=build/handoff/passed

fail() {
  echo "release: $*" >&2
  exit 2
}
command -v signoff > /dev/null || fail "signoff is not on PATH"
[[ -s $results ]] || fail "no $results: run make signoff first"
grep -q '^FAIL' "$results" && fail "$results lists a failure"
[[ $(tail -n 1 "$results") == pass* ]] || fail "$results does not end with a passed step"
[[ -e $handoff ]] || fail "no $handoff: run make handoff after make signoff"
[[ $handoff -nt $results ]] || fail "make handoff last passed before the last make signoff"

out=build/signoff-release
mkdir -p "$out"
pids=()
for level in fie_cluster fie_engine; do
  signoff run "signoff/$level.toml" --release -j "$jobs" --out "$out/$level" > "$out/$level.log" 2>&1 &
  pids+=($!)
done
failed=0
for index in 0 1; do
  wait "${pids[$index]}" || failed=$((failed + 1))
done
for level in fie_cluster fie_engine; do
  echo "== $level"
  tail -n 3 "$out/$level.log"
done
echo "$failed failed"
[ "$failed" -eq 0 ]
