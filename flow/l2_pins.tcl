# ABRAXAS-AQ L2 pin regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set middle_y [expr {$die_height / 2}]
set middle_x [expr {$die_width / 2}]

# Luma, clock and reset on the west edge at mid-height
set west_pins [get_ports {in_valid in_sos in_data[*] clk rst_n}]
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.3f-%.3f" [expr {$middle_y - 12}] [expr {$middle_y + 12}]]

# Results on the east edge at mid-height, in the gap between BS above and SE below,
# so that they reach the output registers without crossing a macro
set core [$block getCoreArea]
set wide_height [expr {double([[[ord::get_db] findMaster fakeram7_64x256] getHeight]) / $dbu}]
set gap_bottom [expr {double([$core yMin]) / $dbu + $wide_height}]
set gap_top [expr {double([$core yMax]) / $dbu - $wide_height}]
set gap_middle [expr {($gap_bottom + $gap_top) / 2}]
set east_pins [get_ports {out_valid out_result[*]}]
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.3f-%.3f" [expr {$gap_middle - 6}] [expr {$gap_middle + 6}]]

# AHB-Lite on the south edge at the middle
set fabric_pins [get_ports {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hreadyout hrdata[*] hresp}]
set_io_pin_constraint -pin_names $fabric_pins -region [format "bottom:%.3f-%.3f" [expr {$middle_x - 0.12 * $die_width}] [expr {$middle_x + 0.12 * $die_width}]]

# Scan on the south edge, east of the AHB pins
set scan_pins [get_ports {scan_en scan_mode scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $scan_pins -region [format "bottom:%.3f-%.3f" [expr {$middle_x + 0.14 * $die_width}] [expr {$middle_x + 0.24 * $die_width}]]
