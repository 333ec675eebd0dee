# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PORT ENVIRONMENT
set inputs [get_ports {clk sample_in_* llr_in_* rst_n tile_index* scan_in* scan_en}]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_load 10 $outputs

# Port delays count from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SCAN ENABLE
# Left free in shift and timed as an input from the top's south pin, so that
# its buffer tree to every scan flop and clock gate is checked.
set_input_delay {*}$outside -max 500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# SCAN CHAINS, SOUTH EDGE
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# SAMPLE AND LLR CHAINS
# The functional budgets hold in shift too. Only their hold side matters at
# this period, and it is the same as in functional mode.
set west [get_ports {sample_in_* llr_in_*}]
set east [get_ports {sample_out_* llr_out_*}]
set_input_delay {*}$outside -max 720 $west
set_input_delay {*}$outside -min 30 $west
set_output_delay {*}$outside -max 280 $east
set_output_delay {*}$outside -min -30 $east

# CONTROL, SOUTH EDGE
set_input_delay {*}$outside -max 500 [get_ports {rst_n tile_index*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n tile_index*}]
set_output_delay {*}$outside -max 500 [get_ports overrun]
set_output_delay {*}$outside -min 0 [get_ports overrun]
