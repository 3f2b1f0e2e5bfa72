# Bad case: the slice alone, with a 300 ps input budget
create_clock -name clk -period 888.9 [get_ports clk]
set_input_delay -max 300 -clock clk [get_ports d_in]
set_input_delay -min 0 -clock clk [get_ports d_in]
set_output_delay -max 300 -clock clk [get_ports q_out]
set_output_delay -min -50 -clock clk [get_ports q_out]
