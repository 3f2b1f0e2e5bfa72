# Slice in scan shift: the functional budgets of the slice, at 100 MHz
# The ports keep the times of the functional mode, as the wires are the same;
# the scan chain ports come from the strip's stations like every south port.

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift mode holds scan_en high, so the chains are timed and the functional
# inputs of the flops are not.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max 540 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 540 [get_ports scan_out*]
set_output_delay {*}$outside -min -45 [get_ports scan_out*]

# Feedthrough, north edge
set north_inputs [get_ports {ft_req_in_valid ft_req_in_hdr* ft_rsp_out_ready}]
set north_outputs [get_ports {ft_req_in_ready ft_rsp_out_valid ft_rsp_out_data*}]
set_input_delay {*}$outside -max 520 $north_inputs
set_input_delay {*}$outside -min -30 $north_inputs
set_output_delay {*}$outside -max 490 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# Feedthrough, south edge
set ft_inputs [get_ports {ft_req_out_ready* ft_rsp_in_valid ft_rsp_in_data*}]
set ft_outputs [get_ports {ft_req_out_valid ft_req_out_hdr* ft_rsp_in_ready}]
set_input_delay {*}$outside -max 500 $ft_inputs
set_input_delay {*}$outside -min 0 $ft_inputs
set_output_delay {*}$outside -max 540 $ft_outputs
set_output_delay {*}$outside -min -45 $ft_outputs

# Requests, commands and faults
set pipe_inputs [get_ports {req_valid req_data* cmd_ready* cmd_done* flt_ready*}]
set pipe_outputs [get_ports {req_ready cmd_valid cmd_data* flt_valid flt_data*}]
set_input_delay {*}$outside -max 480 $pipe_inputs
set_input_delay {*}$outside -min 0 $pipe_inputs
set_output_delay {*}$outside -max 540 $pipe_outputs
set_output_delay {*}$outside -min -45 $pipe_outputs

# Table port, broadcast and status
set control_inputs [get_ports {tbl_valid tbl_op* tbl_index* tbl_data* tbl_inject* bc_data*}]
set control_outputs [get_ports {tbl_done tbl_error tbl_rdata* tbl_accept mig_clear ecc_corrected ecc_double}]
set_input_delay {*}$outside -max 480 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 610 $control_outputs
set_output_delay {*}$outside -min -45 $control_outputs

# Reset
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
