# the functional mode with the core clock 1 ns too slow, which must not match the sign-off figures
create_clock -name clk -period 9.695 [get_ports {clk}]
create_clock -name axi_clk -period 19.39 [get_ports {axi_clk}]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_case_analysis 0 [get_ports {test_mode}]
set_case_analysis 0 [get_ports {scan_en}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
