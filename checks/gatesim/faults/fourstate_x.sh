#!/usr/bin/env bash
# an unknown on the D input of the shadow enable, which gates ingest
set -euo pipefail
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
out=$1

python3 "$here/edit.py" "$ENGINE_NETLIST" "$out/engine.v" --pin shadow_enable_reg D "1'bx"
ln -sf "$CLUSTER_NETLIST" "$out/cluster.v"
