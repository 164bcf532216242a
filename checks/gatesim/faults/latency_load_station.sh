#!/usr/bin/env bash
# load enable of u_cluster3 skips its S1 station flop
set -euo pipefail
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
out=$1

python3 "$here/edit.py" "$ENGINE_NETLIST" "$out/engine.v" --follow u_s1_3.load_en_reg u_s1_3.load_en_in_reg
ln -sf "$CLUSTER_NETLIST" "$out/cluster.v"
