#!/usr/bin/env bash
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)

die() {
  echo "slvt: $*" >&2
  exit 2
}

command -v python3 > /dev/null || die "python3 is not on PATH"

# a level's netlist, written from its database when only that is given
netlist_of() {
  local level=$1
  local netlist=${level}_NETLIST odb=${level}_ODB
  if [[ -n ${!netlist:-} ]]; then
    [[ -s ${!netlist} ]] || die "missing or empty netlist ${!netlist}"
    echo "${!netlist}"
  elif [[ -n ${!odb:-} ]]; then
    [[ -s ${!odb} ]] || die "missing or empty database ${!odb}"
    command -v openroad > /dev/null || die "openroad is not on PATH"
    local written=$scratch/${level,,}.v
    ODB=$(realpath "${!odb}") NETLIST=$written timeout 600 \
      openroad -no_init -no_splash -exit -threads 1 <(printf '%s\n' 'read_db $::env(ODB)' 'write_verilog $::env(NETLIST)') \
      > "$scratch/${level,,}.log" 2>&1 || die "openroad could not write a netlist from ${!odb}, see $scratch/${level,,}.log"
    [[ -s $written ]] || die "openroad wrote no netlist from ${!odb}"
    echo "$written"
  else
    die "set ${level}_NETLIST or ${level}_ODB"
  fi
}

scratch=${OUT:-$(mktemp -d)}
mkdir -p "$scratch" || die "cannot make $scratch"
engine=$(netlist_of ENGINE) || exit 2
cluster=$(netlist_of CLUSTER) || exit 2
python3 "$here/slvt.py" "$engine" "$cluster"
status=$?
case $status in
  0) echo "slvt: PASS" ;;
  1) echo "slvt: FAIL, SLVT share above the limit" ;;
  *)
    echo "slvt: FAIL, the check did not complete"
    exit 2
    ;;
esac
exit $status
