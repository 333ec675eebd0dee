# CLOCK
# Ideal here, with the capture edge of the reversal buffer as the reference.
# The delays below are the routed 1.2 tile's arrivals less the 200 ps of clock
# latency at the reversal buffer entries.
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# REGISTER INPUTS
# Clock to QN of the kept registers and a short wire.
set registers [get_ports {reset_qn valid_qn type_qn tile_qn* beat_qn* scale_qn* address_* sample_* back_metric_*}]
set_input_delay -max 120 -clock clk $registers
set_input_delay -min 40 -clock clk $registers
set_input_delay -max 500 -clock clk [get_ports tile_index*]
set_input_delay -min 0 -clock clk [get_ports tile_index*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $registers [get_ports tile_index*]]

# LLR INPUTS
# The saturated LLR bits leave their last gates up to 867 ps after the clock
# edge (bit 4), their signs about 200 ps earlier.
set magnitude [get_ports {llr_in[0] llr_in[1] llr_in[2] llr_in[3] llr_in[4] llr_in[6] llr_in[7] llr_in[8] llr_in[9] llr_in[10]}]
set sign [get_ports {llr_in[5] llr_in[11]}]
set_input_delay -max 670 -clock clk $magnitude
set_input_delay -max 460 -clock clk $sign
set_input_delay -min 300 -clock clk [concat $magnitude $sign]
set_driving_cell -lib_cell AO21x1_ASAP7_75t_L -pin Y [concat $magnitude $sign]

# LLR OUTPUTS
# Each scaled bit drives the fanout tree that its LLR bit drove. The slowest
# tree (bit 2) needs its input 963 ps after the edge. Bits 1, 4 and 7 drive 16
# to 18 reversal buffer entries directly besides their trees.
set_output_delay -max 205 -clock clk [get_ports llr_out*]
set_output_delay -min 0 -clock clk [get_ports llr_out*]
set_load 2 [get_ports llr_out*]
set_load 17 [get_ports {llr_out[1] llr_out[4] llr_out[7]}]
