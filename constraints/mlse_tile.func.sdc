# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# SCAN ENABLE
# Functional mode holds scan_en low, which also holds the test enable of every
# clock gate. The layout flow sets scan_enable_free to leave it timed as an
# input, so that repair also sees the shift paths and the enable's own tree.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# PORT ENVIRONMENT
set inputs [get_ports {clk sample_in_* llr_in_* rst_n tile_index* scan_in* scan_en}]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_load 10 $outputs

# Port delays count from the mean clock arrival at the tile's registers, the
# same reference edge as every port budget of the design.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SAMPLE AND LLR CHAINS, WEST INPUTS
# The chain registers sit at the west pins, so the hop into a tile is mostly
# spent in the neighbour, which launches at its own west edge and crosses its
# whole width. The west budget (1000 - 720 ps) and the east one (1000 - 280 ps)
# add up to one period, and the hold budgets (30 ps either side) likewise meet.
set west [get_ports {sample_in_* llr_in_*}]
set_input_delay {*}$outside -max 720 $west
set_input_delay {*}$outside -min 30 $west

# SAMPLE AND LLR CHAINS, EAST OUTPUTS
set east [get_ports {sample_out_* llr_out_*}]
set_output_delay {*}$outside -max 280 $east
set_output_delay {*}$outside -min -30 $east

# CONTROL, SOUTH EDGE
# rst_n comes from the top's reset register and tile_index from tie cells in
# the control strip under the tile. overrun goes to the top's collection.
set_input_delay {*}$outside -max 500 [get_ports {rst_n tile_index*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n tile_index*}]
set_output_delay {*}$outside -max 500 [get_ports overrun]
set_output_delay {*}$outside -min 0 [get_ports overrun]

# SCAN, SOUTH EDGE
set_input_delay {*}$outside -max 500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
