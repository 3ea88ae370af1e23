# ABRAXAS-AQ L2 functional mode

# Core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the scan muxes on their functional inputs
set_case_analysis 0 [get_ports scan_en]
# Hold every clock gate's test enable low so that the gates follow their enables
set_case_analysis 0 [get_ports scan_mode]

# Clock crossings
# Bound core-to-fabric paths to one core period, since each ends on a two-flop synchronizer
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Bound fabric-to-core paths to one core period, since each ends on a synchronizer or on the commit set that it qualifies
set_max_delay 889 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Waive hold from clk to hclk, since the clocks are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Waive hold from hclk to clk, since the clocks are asynchronous
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    # Derate each SRAM by 10%, since it has a typical view only
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# Luma, west edge
set luma_inputs [get_ports {in_valid in_sos in_data[*]}]
set_input_delay {*}$core_clock -max 400 $luma_inputs
set_input_delay {*}$core_clock -min 0 $luma_inputs

# Core reset
set_input_delay {*}$core_clock -max 444.5 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# Results, east edge
set result_outputs [get_ports {out_valid out_result[*]}]
set_output_delay {*}$core_clock -max 445 $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# AHB-Lite, south edge
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set fabric_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$fabric_clock -max 1250 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 1250 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs

# Scan, south edge
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 444.5 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 444.5 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$fabric_clock -max 1250 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_clock -max 1250 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[8]}]

# Scan controls reach both clocks
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -max 444.5 $scan_controls
set_input_delay {*}$core_clock -min 0 $scan_controls
set_input_delay {*}$fabric_clock -max 1250 -add_delay $scan_controls
set_input_delay {*}$fabric_clock -min 0 -add_delay $scan_controls
