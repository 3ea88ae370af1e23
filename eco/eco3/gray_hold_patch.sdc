# ECO 3 patch logic, in ps

# Fabric clock, as a virtual clock for the patch's paths
create_clock -name hclk -period 2500

# Inputs and outputs at register pins
set_input_delay 0 -clock hclk [all_inputs]
set_output_delay 0 -clock hclk [all_outputs]

# Split the agreement's fanout, since it selects all sixteen bits and its net crosses the bank
set_max_fanout 8 [current_design]
