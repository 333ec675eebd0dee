#!/bin/sh
set -eu

fault=$1
dir=$2

# FAULTS
case $fault in
  llr_load_late)
    file=$dir/rtl/tile_sequencer.v
    old="assign llr_load = back_metric_valid_q \& (back_metric_t_q == 6'd55);"
    new="assign llr_load = back_llr_valid_q \& (back_llr_t_q == 6'd55);"
    ;;
  llr_copy_removed)
    file=$dir/rtl/llr_scale.v
    old="wire \[3:0\] factor = 4'd8 - {2'b00, llr_q};"
    new="wire [3:0] factor = 4'd8 - {2'b00, backward_q};"
    ;;
  enable_ignored)
    file=$dir/rtl/llr_scale.v
    old="else if (config_write \&\& config_scale\[0\]) begin"
    new="else if (config_write) begin"
    ;;
  reset_code_one)
    file=$dir/rtl/llr_scale.v
    old="pending_q <= 2'd0;"
    new="pending_q <= 2'd1;"
    ;;
  tie_toward_zero)
    file=$dir/rtl/llr_scale.v
    old="wire \[8:0\] product = absolute\[4:0\] \* factor + 9'd4;"
    new="wire [8:0] product = absolute[4:0] * factor + 9'd3;"
    ;;
  *)
    echo "unknown fault $fault" >&2
    exit 2
    ;;
esac

# The line must be found exactly once, so that a change of the RTL cannot
# leave a copy without its fault.
count=$(grep -c -- "$old" "$file" || true)
if [ "$count" != 1 ]; then
  echo "$fault: expected one match in $file, found $count" >&2
  exit 1
fi
sed -i "s/$old/$new/" "$file"
echo "$fault: $file"
