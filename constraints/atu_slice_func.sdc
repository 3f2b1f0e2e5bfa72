# Slice port budgets, one set for all four placements
#
# Every south port meets a two-entry station of the strip, at most 360 um away
# (the outer slices). The wire and the strip's logic get 45% of the 888.9 ps
# period outside the slice, 400 ps, on inputs and outputs alike:
#   360 um of M4/M5 with six BUFx4 repeaters, about 35 ps a stage   210 ps
#   four- or five-way arbiter in front of the strip's register      120 ps
#   setup or clock-to-output of the strip's register                  40 ps
#   skew between the strip's tree and the slice's                     30 ps
# That leaves 464 ps inside the slice after the 25 ps of uncertainty, for the
# station register at each pin and its wire to the pin. rst_n, scan_en and the
# scan chain ports come from stations in the strip too and take the same 400 ps.
#
# The north ports face the fabric controller through the top's pins directly
# above the slice: the fabric's 350 ps plus 30 ps for the top's pin buffer and
# the few microns down to the slice edge, 380 ps, which leaves 484 ps to the
# feedthrough station.
#
# Every minimum is 0 ps, as at the top's own ports. Inputs are driven by a
# BUFx4 (the top's repeater) and outputs see 4 fF (about 15 um of wire and the
# repeater's input).

# Clock
create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Feedthrough, north edge
set north_inputs [get_ports {ft_req_in_valid ft_req_in_hdr* ft_rsp_out_ready}]
set north_outputs [get_ports {ft_req_in_ready ft_rsp_out_valid ft_rsp_out_data*}]
set_input_delay {*}$outside -max 380 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 380 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# Feedthrough, south edge
set ft_inputs [get_ports {ft_req_out_ready* ft_rsp_in_valid ft_rsp_in_data*}]
set ft_outputs [get_ports {ft_req_out_valid ft_req_out_hdr* ft_rsp_in_ready}]
set_input_delay {*}$outside -max 400 $ft_inputs
set_input_delay {*}$outside -min 0 $ft_inputs
set_output_delay {*}$outside -max 400 $ft_outputs
set_output_delay {*}$outside -min 0 $ft_outputs

# Requests, commands and faults
set pipe_inputs [get_ports {req_valid req_data* cmd_ready* cmd_done* flt_ready*}]
set pipe_outputs [get_ports {req_ready cmd_valid cmd_data* flt_valid flt_data*}]
set_input_delay {*}$outside -max 400 $pipe_inputs
set_input_delay {*}$outside -min 0 $pipe_inputs
set_output_delay {*}$outside -max 400 $pipe_outputs
set_output_delay {*}$outside -min 0 $pipe_outputs

# Table port, broadcast and status
set control_inputs [get_ports {tbl_valid tbl_op* tbl_index* tbl_data* tbl_inject* bc_data*}]
set control_outputs [get_ports {tbl_done tbl_error tbl_rdata* tbl_accept mig_clear ecc_corrected ecc_double}]
set_input_delay {*}$outside -max 400 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 400 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# Reset and scan
set test_inputs [get_ports {rst_n scan_en scan_in*}]
set test_outputs [get_ports {scan_out*}]
set_input_delay {*}$outside -max 400 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 400 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
