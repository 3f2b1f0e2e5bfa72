# Slice port budgets, one set for all four placements
#
# The top clocks all four slice pins through one H-tree, so each slice's
# registers sit at the same offset from the strip's. The budgets below are
# what the routed top takes outside the slice on each group of ports, at the
# slow corner, with 20 to 30 ps in hand (runs/top-2026-12-23-budgets.rst).
# The pipe outputs had 520 ps until the routed top took 520.6 ps on slice 3's
# command data to media channel 0's egress queue; they now have 540.
#
#   group                                    outside, ps   was
#   north inputs (fabric request, ready)         520       380
#   north outputs (fabric response, ready)       490       380
#   south feedthrough inputs                     500       400
#   south feedthrough outputs                    540       400
#   requests, commands, faults in                480       400
#   requests, commands, faults out               540       400
#   table port and broadcast in                  480       400
#   table port and status out                    610       400
#   reset and scan enable                        400       400
#   scan chain in and out                        540       400
#
# The table port's outputs go to the control block at the strip's centre, up
# to 330 um away, and the north inputs come through the top's fabric budget
# of 350 ps and the top's hold delay on the way down, so they take the most.
# The slice keeps the rest of the 888.9 ps period after 25 ps of uncertainty.
#
# The minimum is 0 ps, except where the top's early paths arrive before the
# slice's registers are clocked: the north inputs may change up to 30 ps
# before the clock, and the outputs to the strip's stations must hold for 45 ps
# after it. The release run's top took 35.6 ps of hold on slice 2's flt_data[29]
# at SS, more than the 30 ps first given, while the slice alone holds its
# outputs 32 ps beyond that window at FF.
#
# The scan chain ports join the top's chains, which string the top's flops
# west to east and enter each slice from the middle of their group, so the
# flop next to a slice may sit well away from it: release run 4's top took
# 415.3 ps at SS from copy channel 1's last chain flop to slice 0's
# scan_in[1]. The chain ports now have the 540 ps of the station outputs,
# which the slice's few cells behind them leave in hand.
#
# Inputs are driven by a BUFx4 (the top's repeater) and outputs see 4 fF
# (about 15 um of wire and the repeater's input).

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

# Reset and scan
set test_inputs [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max 400 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_input_delay {*}$outside -max 540 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 540 [get_ports scan_out*]
set_output_delay {*}$outside -min -45 [get_ports scan_out*]
