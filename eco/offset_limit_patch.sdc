# ECO 1 patch logic, in ps

# Core clock, as a virtual clock for the patch's paths
create_clock -name clk -period 889

# Inputs from registers and buffered ports, at the clock edge
set_input_delay 0 -clock clk [all_inputs]

# Leave the clamp a fifth of the cycle, since the release's offset comes late and had 263 ps to spare at SS
set_input_delay 680 -clock clk [get_ports result_next*]
set_output_delay 0 -clock clk [all_outputs]
