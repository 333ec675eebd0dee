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
# chain that is short of the netlist. Spare flops (spare_*) stand on no chain
# and are counted apart, so a chain through one is longer than the count.
flops() {
    grep -E '^\s*(SDF|DFF)\w*_ASAP7_75t_\w+\s' "$1" | grep -cvE '^\s*\S+\s+\\?spare_' || true
}

spare_flops() {
    grep -E '^\s*(SDF|DFF)\w*_ASAP7_75t_\w+\s+\\?spare_' "$1" | grep -c . || true
}

tile_flops=$(flops "$tile")
tile_spares=$(spare_flops "$tile")
if [ -z "$top" ]; then
    longest=$tile_flops
    total=$tile_flops
    spares=$tile_spares
    design=()
else
    top_flops=$(flops "$top")
    top_spares=$(spare_flops "$top")
    tiles=$(grep -cE '^\s*mlse_tile\s' "$top" || true)
    longest=$(( tile_flops > top_flops ? tile_flops : top_flops ))
    total=$(( tiles * tile_flops + top_flops ))
    spares=$(( tiles * tile_spares + top_spares ))
    design=("-DTILES=$tiles" "$top")
    echo "macro: $tiles tiles of $tile_flops flops and $top_flops flops of its own, $top_spares spare flops in the top"
fi
echo "tile: $tile_flops flops and $tile_spares spare flops in $tile"

# SHIFT
# A chain can be no longer than all the flops of its level. SIM_RUN and
# CELL_MODELS come from the make include.
$SIM_RUN $CELL_MODELS "$tile" "${design[@]}" "$here/scan_shift_tb.sv" \
    --top scan_shift_tb +longest="$longest" +flops="$total" +spares="$spares"
