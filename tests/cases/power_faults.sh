#!/bin/sh
set -eu

fault=$1
dir=$2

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

# FAULTS
# open:UNIT:WIRE     a gate enable held at 1
# unreset:UNIT:WIRE  a gate enable without its reset term
# bus:UNIT           the isolation enable of a store held at 1
# bank:UNIT          each bank bus of a store opened for the next bank's slots
unit=$(echo "$fault" | cut -d: -f2)
wire=$(echo "$fault" | cut -d: -f3)

case $fault in
  open:*:*)
    swap "$unit.v" "wire $wire = .*;" "wire $wire = 1'b1;"
    ;;
  unreset:*:*)
    swap "$unit.v" "\(wire $wire = .*\) || !reset_n;" "\1;"
    ;;
  bus:*)
    swap "$unit.v" "\(bus_enable.* = \).*;" "\11'b1;"
    ;;
  bank:*)
    swap "$unit.v" "(slot_bank == k);" "(slot_bank == k + 1);"
    ;;
  sample_row_3_missed)
    # the sample bus opened on the tile's own beats alone, so row 3 is written as zeros
    swap sample_store.v "bus_enable = |row_write;" "bus_enable = |row_write[2:0];"
    ;;
  queue_release_missed)
    # the pointers' gate opened on segment ends alone
    swap tile_sequencer.v "wire pointer_enable = segment_end || release_entry || !reset_n;" \
      "wire pointer_enable = segment_end || !reset_n;"
    ;;
  *)
    echo "unknown fault $fault" >&2
    exit 2
    ;;
esac
