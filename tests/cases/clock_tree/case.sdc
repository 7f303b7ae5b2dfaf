# written by tests/cases/clock_tree/make_cases.py
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name axi_clk -period 17.39 [get_ports axi_clk]
