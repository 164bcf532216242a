#!/usr/bin/env bash
# leaf station u_leaf_c2_1 bypassed: its valid and sum flops follow u_leaf_c2_0 directly
set -euo pipefail
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
out=$1

# return_sum[c][k] is flattened with [3][2] lowest: cluster 2 station 0 at bits 95..113, station 1 at 76..94
follow=(--follow u_leaf_c2_1.valid_reg u_leaf_c2_0.valid_reg)
for bit in $(seq 0 18); do
  follow+=(--follow "return_sum[$((76 + bit))]_reg" "return_sum[$((95 + bit))]_reg")
done
python3 "$here/edit.py" "$ENGINE_NETLIST" "$out/engine.v" "${follow[@]}" | tail -n 2
ln -sf "$CLUSTER_NETLIST" "$out/cluster.v"
