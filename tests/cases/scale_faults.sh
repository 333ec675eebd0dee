#!/bin/sh
set -eu

fault=$1
dir=${2:-.}

# Each line must be found exactly once, so that a change of the RTL cannot
# leave a copy without its fault.
swap() {
  file=$dir/rtl/$1
  count=$(grep -c -- "$2" "$file" || true)
  if [ "$count" != 1 ]; then
    echo "$fault: expected one match in $file, found $count" >&2
    exit 1
  fi
  sed -i "s/$2/$3/" "$file"
  echo "$fault: $file"
}

# One entry of the scaler's value table with one bit stuck at 0, in tile 3
# alone. The tile's index is brought into the scaler as a port of the copy.
table_fault() {
  swap llr_scale.v "  output wire \[11:0\] llr_out$" "  output wire [11:0] llr_out,\n  input  wire [3:0]  tile_index"
  swap mlse_tile.v "    \.llr_out       (scaled_llr)$" "    .llr_out       (scaled_llr),\n    .tile_index    (tile_index)"
  swap llr_scale.v "      assign scaled\[v\] = negative ? 6'd0 - magnitude : magnitude;" \
    "      assign scaled[v] = (negative ? 6'd0 - magnitude : magnitude) \& ((v == $1 \&\& tile_index == 4'd3) ? $2 : 6'b111111);"
}

# FAULTS
case $fault in
  llr_load_late)
    swap tile_sequencer.v "assign llr_load = back_metric_valid_q \& (back_metric_t_q == 6'd55);" \
      "assign llr_load = back_llr_valid_q \& (back_llr_t_q == 6'd55);"
    ;;
  llr_copy_removed)
    swap llr_scale.v "wire \[3:0\] factor = 4'd8 - {2'b00, llr_q};" "wire [3:0] factor = 4'd8 - {2'b00, backward_q};"
    ;;
  enable_ignored)
    swap llr_scale.v "wire pending_copy_enable = (config_write \&\& config_scale\[0\]) || !reset_n;" "wire pending_copy_enable = config_write || !reset_n;"
    ;;
  reset_code_one)
    swap llr_scale.v "pending_q <= 2'd0;" "pending_q <= 2'd1;"
    ;;
  tie_toward_zero)
    swap llr_scale.v "wire \[8:0\] product = absolute\[4:0\] \* factor + 9'd4;" "wire [8:0] product = absolute[4:0] * factor + 9'd3;"
    ;;
  table_minus_3_tile_3)
    # bit 1 of the entry of -3 (value 61), which gives -4 for -2 at codes 2 and 3
    table_fault 61 "6'b111101"
    ;;
  table_minus_19_tile_3)
    # bit 3 of the entry of -19 (value 45), which gives -27 for -19 at code 0 and -25 for -17 at code 1
    table_fault 45 "6'b110111"
    ;;
  *)
    echo "unknown fault $fault" >&2
    exit 2
    ;;
esac
