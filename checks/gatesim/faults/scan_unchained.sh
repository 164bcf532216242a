#!/usr/bin/env bash
# one flop of engine chain 18 taken out of the chain, the report left as it was
set -euo pipefail
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
out=$1

flop=$(awk '/^chain / { chain = $2 } chain == 18 && /^  / { if (++count == 100) { print $1; exit } }' "$ENGINE_SCAN_REPORT")
[[ -n $flop ]] || { echo "no flop 100 in chain 18 of $ENGINE_SCAN_REPORT"; exit 1; }
python3 "$here/edit.py" "$ENGINE_NETLIST" "$out/engine.v" --unchain "$flop"
ln -sf "$CLUSTER_NETLIST" "$out/cluster.v"
