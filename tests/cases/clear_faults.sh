#!/bin/sh
set -eu

fault=$1
dir=$2

# Each line must be found exactly once, so that a change of the patch cannot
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

# The same, for a line that occurs again above the flag's own section.
swap_flag() {
  file=$dir/rtl/$1
  count=$(sed -n '/^  \/\/ OVERRUN FLAG$/,$p' "$file" | grep -c -- "$2" || true)
  if [ "$count" != 1 ]; then
    echo "$fault: expected one match below the overrun flag's label in $file, found $count" >&2
    exit 1
  fi
  sed -i "/^  \/\/ OVERRUN FLAG$/,\$ s/$2/$3/" "$file"
  echo "$fault: $file"
}

clear="  wire overrun_clear = input_valid_q \& input_type_q \& input_data_q\[67\];"

# FAULTS
case $fault in
  clear_without_valid)
    swap mlse_top.v "$clear" "  wire overrun_clear = input_type_q \& input_data_q[67];"
    ;;
  clear_without_type)
    swap mlse_top.v "$clear" "  wire overrun_clear = input_valid_q \& input_data_q[67];"
    ;;
  clear_bit_66)
    swap mlse_top.v "$clear" "  wire overrun_clear = input_valid_q \& input_type_q \& input_data_q[66];"
    ;;
  clear_bit_68)
    swap mlse_top.v "$clear" "  wire overrun_clear = input_valid_q \& input_type_q \& input_data_q[68];"
    ;;
  clear_over_drop)
    swap mlse_top.v "    else if (|overrun) begin" "    else if (|overrun \&\& !overrun_clear) begin"
    ;;
  clear_over_reset)
    # the flag's reset gives way to a clear, so a drop pulse in that cycle sets it
    swap_flag mlse_top.v "    if (!output_reset_n) begin" "    if (!output_reset_n \&\& !overrun_clear) begin"
    ;;
  clear_late)
    swap mlse_top.v "$clear" \
      "  reg overrun_clear;\n\n  always @(posedge clk) begin\n    overrun_clear <= input_valid_q \& input_type_q \& input_data_q[67];\n  end"
    ;;
  clear_early)
    swap mlse_top.v "$clear" "  wire overrun_clear = in_valid \& in_type \& in_data[67];"
    ;;
  clear_after_chain)
    # decoded from the last tile's chain outputs, as the clear was first planned
    swap mlse_top.v "$clear" \
      "  wire overrun_clear = sample_valid[TILES] \& sample_type[TILES] \& sample_data[TILES][67];"
    ;;
  clear_sets_flag)
    swap mlse_top.v "    else if (|overrun) begin" "    else if (|overrun || overrun_clear) begin"
    ;;
  *)
    echo "unknown fault $fault" >&2
    exit 2
    ;;
esac
