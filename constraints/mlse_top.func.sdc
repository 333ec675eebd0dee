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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# The specification's port budgets count from the mean clock arrival at the
# macro's registers, which is the reference edge of every delay below.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SAMPLE INPUT, WEST EDGE
set_input_delay {*}$outside -max 445 [get_ports {in_valid in_type in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_type in_data*}]

# LLR OUTPUT, EAST EDGE
set_output_delay {*}$outside -max 555 [get_ports {out_valid out_llr*}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_llr*}]

# CONTROL, SOUTH EDGE
set_input_delay {*}$outside -max 445 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max 555 [get_ports err_overrun]
set_output_delay {*}$outside -min 0 [get_ports err_overrun]

# SCAN, SOUTH EDGE
set_input_delay {*}$outside -max 445 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 555 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
