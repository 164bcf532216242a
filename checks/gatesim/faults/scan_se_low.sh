#!/usr/bin/env bash
# one scan flop of cluster chain 2 with SE tied low, so it takes D while shifting
set -euo pipefail
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
out=$1

flop=$(awk '/^chain / { chain = $2 } chain == 2 && /^  / { if (++count == 150) { print $1; exit } }' "$CLUSTER_SCAN_REPORT")
[[ -n $flop ]] || { echo "no flop 150 in chain 2 of $CLUSTER_SCAN_REPORT"; exit 1; }
python3 "$here/edit.py" "$CLUSTER_NETLIST" "$out/cluster.v" --pin "$flop" SE "1'b0"
ln -sf "$ENGINE_NETLIST" "$out/engine.v"
