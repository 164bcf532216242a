#!/usr/bin/env bash
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
faults=$here/faults

die() {
  echo "selftest: $*" >&2
  exit 2
}

for name in ENGINE_NETLIST CLUSTER_NETLIST ENGINE_ODB CLUSTER_ODB OUT; do
  [[ -n ${!name:-} ]] || die "$name is not set"
done
command -v openroad > /dev/null || die "openroad is not on PATH"
mkdir -p "$OUT" || die "cannot make $OUT"
OUT=$(realpath "$OUT")

missed=0
results=()
result() {
  results+=("$(printf '%-8s %-22s %-8s %-8s %s' "$1" "$2" "$3" "$4" "$5")")
  [[ $5 == caught ]] || missed=1
}

# the same check on the good input and on its bad input
# Each fault must fail its check on the item it targets, and move that
# item's figure the way the fault does, so a good input that already fails
# there cannot stand in for the fault.

# flat timing, clk keeps 30 % of its period
OUT=$OUT/flat_good "$here/flat.sh" > "$OUT/flat_good.log" 2>&1
good=$?
SDC_OVERLAY=$faults/tight_clock.sdc OUT=$OUT/flat_fault "$here/flat.sh" > "$OUT/flat_fault.log" 2>&1
bad=$?
slack_of() {
  awk '$1 == "func" && $2 == "slow" {print $3}' "$1/summary.txt" 2> /dev/null
}
good_slack=$(slack_of "$OUT/flat_good")
bad_slack=$(slack_of "$OUT/flat_fault")
if [[ $good != [013] || -z $good_slack ]]; then
  verdict="good input did not complete"
elif [[ $bad != 1 || -z $bad_slack ]]; then
  verdict="missed"
elif awk -v g="$good_slack" -v b="$bad_slack" 'BEGIN { exit !(b < 0 && b <= g - 500) }'; then
  verdict=caught
else
  verdict="missed, setup slack $good_slack to $bad_slack ps"
fi
result flat tight_clock.sdc "$good" "$bad" "$verdict"

# SLVT share, the cluster's logic swapped to SLVT
awk -f "$faults/slvt_swap.awk" "$CLUSTER_NETLIST" > "$OUT/cluster_slvt.v" || die "cannot write the swapped netlist"
"$here/slvt.sh" > "$OUT/slvt_good.log" 2>&1
good=$?
CLUSTER_NETLIST=$OUT/cluster_slvt.v "$here/slvt.sh" > "$OUT/slvt_fault.log" 2>&1
bad=$?
if [[ $good != [01] ]]; then
  verdict="good input did not complete"
elif [[ $bad == 1 ]] && grep -q -E '^fie_cluster .* FAIL$' "$OUT/slvt_fault.log" &&
  ! grep -q -E '^fie_cluster .* FAIL$' "$OUT/slvt_good.log"; then
  verdict=caught
else
  verdict=missed
fi
result slvt slvt_swap.awk "$good" "$bad" "$verdict"

# outline, u_cluster2 moved 10 um east
outline() {
  timeout "${OUTLINE_TIMEOUT:-900}" openroad -no_init -no_splash -threads 4 -exit "$here/outline.tcl" 2>&1 |
    grep -v 'STA-1212'
}
outline > "$OUT/outline_good.log"
good=$?
OUTLINE_OVERLAY=$faults/move_cluster.tcl outline > "$OUT/outline_fault.log"
bad=$?
channel_of() {
  awk '$2 == "channel" && $3 == "u_cluster1-u_cluster2" {print $1, $4}' "$1"
}
read -r good_state good_gap <<< "$(channel_of "$OUT/outline_good.log")"
read -r bad_state bad_gap <<< "$(channel_of "$OUT/outline_fault.log")"
if ! grep -q -E '^outline: (PASS|FAIL, [0-9]+ items)' "$OUT/outline_good.log" || [[ -z ${good_gap:-} ]]; then
  verdict="good input did not complete"
elif [[ $bad == 1 && ${bad_state:-} == FAIL && -n ${bad_gap:-} ]] &&
  awk -v g="$good_gap" -v b="$bad_gap" 'BEGIN { exit !(b - g > 9.9 && b - g < 10.1) }'; then
  verdict=caught
else
  verdict=missed
fi
result outline move_cluster.tcl "$good" "$bad" "$verdict"

printf '%-8s %-22s %-8s %-8s %s\n' check fault good bad verdict
printf '%s\n' "${results[@]}"
if ((missed)); then
  echo "selftest: FAIL, logs in $OUT"
  exit 1
fi
echo "selftest: PASS"
