# budgets still counted by the sign-off helper, which an integrator does not have
create_clock -name clk -period 8.695 [get_ports {clk}]
create_clock -name axi_clk -period 17.39 [get_ports {axi_clk}]
set_case_analysis 0 [get_ports {test_mode}]
set_case_analysis 0 [get_ports {scan_en}]

source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 3.5 [get_ports {hgt_valid hgt_sof hgt_eol hgt_data[*]}]
