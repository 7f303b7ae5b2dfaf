# written by tests/cases/capture_hold/make_cases.py
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_case_analysis 1 [get_ports test_mode]
