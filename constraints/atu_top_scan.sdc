# Translator top in scan shift, both clocks at 100 MHz in phase
# The ports keep their functional times. The tester drives scan_in and
# strobes scan_out, and gets 3 ns of the period on each.

# Clocks
# In shift both clock ports come from the tester in phase, so the two clocks
# are timed against each other.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode holds scan_en high, so the chains are timed and the functional
# inputs of the flops are not.
set_case_analysis 1 [get_ports scan_en]

# A slice never issues copy commands, and its cmd_data[4:0] (the copy flag
# and the reserved bits) are tied low inside it, so its timing view has no
# arc from them and the egress stations' spare_data registers behind them
# would stay untimed. The constant is stated at the slices' pins.
set_case_analysis 0 [get_pins {
  u_slice*/cmd_data[0] u_slice*/cmd_data[1] u_slice*/cmd_data[2]
  u_slice*/cmd_data[3] u_slice*/cmd_data[4]
}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The staging buffer's view is typical only, so it takes 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Scan chains, tester
set core_scan_inputs [get_ports {
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
}]
set core_scan_outputs [get_ports {
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}]
set_input_delay {*}$outside -max 3000 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 3000 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set_input_delay {*}$axi_outside -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$axi_outside -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[8]}]

# Fabric ports and reset
set fabric_inputs [get_ports {fab*_req_valid fab*_req_hdr* fab*_rsp_ready rst_n}]
set fabric_outputs [get_ports {fab*_req_ready fab*_rsp_valid fab*_rsp_data*}]
set_input_delay {*}$outside -max 350 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 350 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# Media ports
set media_inputs [get_ports {med*_cmd_ready med*_wr_ready med*_rd_valid med*_rd_data*}]
set media_outputs [get_ports {med*_cmd_valid med*_cmd_data* med*_wr_valid med*_wr_data* med*_rd_ready}]
set_input_delay {*}$outside -max 440 $media_inputs
set_input_delay {*}$outside -min 0 $media_inputs
set_output_delay {*}$outside -max 440 $media_outputs
set_output_delay {*}$outside -min 0 $media_outputs

# AXI4-Lite
set axi_inputs [get_ports {
  s_axil_awvalid s_axil_awaddr* s_axil_awprot* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
  s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_arprot* s_axil_rready axi_rst_n
}]
set axi_outputs [get_ports {
  s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready
  s_axil_rvalid s_axil_rdata* s_axil_rresp*
}]
set_input_delay {*}$axi_outside -max 800 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 800 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
