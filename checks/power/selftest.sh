#!/usr/bin/env bash
# The power class split (checks/power/classes.py) on a level's sign-off
# folder, and on three bad copies of it made here: a table line cut short,
# a buffer whose name no rule knows, and a report whose power_mw disagrees
# with the table by 1 mW. The good folder must split (exit 0) and every bad
# copy must be refused (exit 2) with its own reason.
#   checks/power/selftest.sh SIGNOFF_FOLDER CONFIG OUT [BLOCKS_FOLDER]
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
die() {
  echo "power selftest: $*" >&2
  exit 2
}
[[ $# -ge 3 ]] || die "usage: selftest.sh SIGNOFF_FOLDER CONFIG OUT [BLOCKS_FOLDER]"
good=$1
config=$2
out=$3
blocks=()
[[ $# -ge 4 ]] && blocks=(--blocks "$4")
[[ -s $good/power/instances.tsv && -s $good/report.json ]] || die "$good has no power report"
command -v python3 > /dev/null || die "python3 is not on PATH"
rm -rf "$out" && mkdir -p "$out" || die "cannot make $out"

missed=0
run() {
  local name=$1 folder=$2 want=$3 says=$4
  python3 "$here/classes.py" "$folder" "$config" "${blocks[@]}" > "$out/$name.out" 2> "$out/$name.err"
  local rc=$?
  if [[ $rc -eq $want ]] && { [[ -z $says ]] || grep -q -- "$says" "$out/$name.err"; }; then
    printf '%-14s exit %d  %s\n' "$name" "$rc" "as expected"
  else
    printf '%-14s exit %d  MISSED (wanted exit %d%s)\n' "$name" "$rc" "$want" "${says:+, '$says'}"
    missed=1
  fi
}

copy() {
  mkdir -p "$out/$1/power"
  cp "$good/report.json" "$out/$1/report.json"
  cp "$good/power/instances.tsv" "$out/$1/power/instances.tsv"
}

run good "$good" 0 ""

copy short_line
awk -F'\t' 'NR == 2 { print $1 "\t" $2 "\t" $3; next } { print }' "$good/power/instances.tsv" \
  > "$out/short_line/power/instances.tsv"
run short_line "$out/short_line" 2 "fields, not 6"

copy unknown_buffer
awk -F'\t' 'BEGIN { OFS = "\t" } !done && NR > 1 && $2 ~ /^BUF/ { $1 = "mystery_" $1; done = 1 } { print }' \
  "$good/power/instances.tsv" > "$out/unknown_buffer/power/instances.tsv"
run unknown_buffer "$out/unknown_buffer" 2 "has a name no rule knows"

copy wrong_total
python3 - "$out/wrong_total/report.json" << 'PY' || die "cannot edit report.json"
import json, sys
path = sys.argv[1]
report = json.load(open(path))
report["figures"]["power_mw"] = float(report["figures"]["power_mw"]) + 1.0
json.dump(report, open(path, "w"))
PY
run wrong_total "$out/wrong_total" 2 "add up to"

if [[ $missed -ne 0 ]]; then
  echo "power selftest: FAIL"
  exit 1
fi
echo "power selftest: pass"
