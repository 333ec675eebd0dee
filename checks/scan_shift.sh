#!/bin/bash
set -euo pipefail

# NETLISTS
# The tile's netlist, and the top's where the whole macro is shifted.
here=$(cd "$(dirname "$0")" && pwd)
for netlist in "$@"; do
    if [ ! -r "$netlist" ]; then
        echo "SCAN SHIFT FAIL: $netlist is missing"
        exit 1
    fi
done
tile=$(realpath "$1")
top=${2:+$(realpath "$2")}

# Every flop of a netlist counts, so that one left without scan shows as a
# chain that is short of the netlist.
flops() {
    grep -cE '^\s*(SDF|DFF)\w*_ASAP7_75t_\w+\s' "$1" || true
}

tile_flops=$(flops "$tile")
if [ -z "$top" ]; then
    longest=$tile_flops
    total=$tile_flops
    design=()
else
    top_flops=$(flops "$top")
    tiles=$(grep -cE '^\s*mlse_tile\s' "$top" || true)
    longest=$(( tile_flops > top_flops ? tile_flops : top_flops ))
    total=$(( tiles * tile_flops + top_flops ))
    design=("-DTILES=$tiles" "$top")
    echo "macro: $tiles tiles of $tile_flops flops and $top_flops flops of its own"
fi
echo "tile: $tile_flops flops in $tile"

# SHIFT
# A chain can be no longer than all the flops of its level. SIM_RUN and
# CELL_MODELS come from the make include.
$SIM_RUN $CELL_MODELS "$tile" "${design[@]}" "$here/scan_shift_tb.sv" \
    --top scan_shift_tb +longest="$longest" +flops="$total"
