# mode: func (default), shift, or capture (own hold check of the sram test bypass only)
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift capture}} {
  error "skate_spa.sdc: unknown mode '$mode'"
}

# the 125 MHz grade: clk at 8.0 ns and axi_clk at 16.0 ns, both from one source, axi_clk divided by two;
# scan shift and capture at 25 MHz
if {$mode eq "func"} {
  set core_period 8.0
  set axi_period 16.0
} else {
  set core_period 40.0
  set axi_period 40.0
}

# clocks
# axi_clk is the divide-by-two of the source of clk, so both start on the same edge and are timed together
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test pins
if {$mode eq "func"} {
  # functional operation holds both test pins low
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # scan shift holds both test pins high
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  # capture pulse between shifts, with the sram bypass selected
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
if {$mode eq "func"} {
  set_load 0.010 [get_ports hgt_ready]
  set_load 0.030 [get_ports {rec_valid rec_data[*] rec_summary rec_last}]
}

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

set height_inputs [get_ports {hgt_valid hgt_sof hgt_eol hgt_data[*]}]
set height_outputs [get_ports hgt_ready]
set record_inputs [get_ports rec_ready]
set record_outputs [get_ports {rec_valid rec_data[*] rec_summary rec_last}]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]

if {$mode eq "func"} {

  # heights, from the abutting front end
  set_input_delay {*}$core_edge -max 3.5 $height_inputs
  set_input_delay {*}$core_edge -min 0.0 $height_inputs
  set_output_delay {*}$core_edge -max 3.5 $height_outputs
  set_output_delay {*}$core_edge -min 0.0 $height_outputs

  # records, to the dma across the die
  set_input_delay {*}$core_edge -max 4.3 $record_inputs
  set_input_delay {*}$core_edge -min 0.0 $record_inputs
  set_output_delay {*}$core_edge -max 4.3 $record_outputs
  set_output_delay {*}$core_edge -min 0.0 $record_outputs

  # axi4-lite and interrupt
  set_input_delay {*}$axi_edge -max 7.8 $axi_inputs
  set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
  set_output_delay {*}$axi_edge -max 7.8 $axi_outputs
  set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

  # resets
  # rst_n and axi_rst_n assert asynchronously and reach only their synchronizers. A bound of one core
  # period keeps the assertion within a cycle at both stages, and release is timed from the
  # synchronizer outputs, so the ports need no hold check.
  set_max_delay -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}] $core_period
  set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

  # scan ports carry data only in shift, so a nominal 1 ns keeps their functional paths timed
  set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
  set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
  set_input_delay {*}$core_edge -max 1.0 $core_scan_inputs
  set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
  set_output_delay {*}$core_edge -max 1.0 $core_scan_outputs
  set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
  set_input_delay {*}$axi_edge -max 1.0 [get_ports {scan_in[15]}]
  set_input_delay {*}$axi_edge -min 0.0 [get_ports {scan_in[15]}]
  set_output_delay {*}$axi_edge -max 1.0 [get_ports {scan_out[15]}]
  set_output_delay {*}$axi_edge -min 0.0 [get_ports {scan_out[15]}]

} else {

  # scan shift, and capture for the own hold check: every port at the tester's budget,
  # each against the clock of its own chain
  set core_inputs [get_ports {rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
  set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
  set axi_test_inputs [get_ports {axi_rst_n scan_in[15]}]
  set axi_test_outputs [get_ports {scan_out[15]}]

  set_input_delay {*}$core_edge -max 16.0 [concat $height_inputs $record_inputs $core_inputs]
  set_input_delay {*}$core_edge -min 0.0 [concat $height_inputs $record_inputs $core_inputs]
  set_output_delay {*}$core_edge -max 16.0 [concat $height_outputs $record_outputs $core_outputs]
  set_output_delay {*}$core_edge -min 0.0 [concat $height_outputs $record_outputs $core_outputs]

  set_input_delay {*}$axi_edge -max 16.0 [concat $axi_inputs $axi_test_inputs]
  set_input_delay {*}$axi_edge -min 0.0 [concat $axi_inputs $axi_test_inputs]
  set_output_delay {*}$axi_edge -max 16.0 [concat $axi_outputs $axi_test_outputs]
  set_output_delay {*}$axi_edge -min 0.0 [concat $axi_outputs $axi_test_outputs]

}
