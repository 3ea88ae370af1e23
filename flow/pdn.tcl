# ABRAXAS-AQ power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# Straps
# The budget is 2% of 0.7 V, 14 mV a rail. The SRAMs draw 9 x 2.5 mW through their own pins, and about
# 30 mW of cells draw 2.4 uA per um2, or 1.3 uA per um of rail. M1 and M2 in parallel give 28 ohm per um,
# so a rail fed at both ends of a span L drops 1.3e-6 x 28 x L^2 / 8, 0.9 mV at 14.4 um.
# Halve that pitch to 7.2 um so that the rows of the 10 um channel between the west columns
# also lie under a VDD and a VSS strap, which leaves each rail 0.23 mV.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 1.0 -extend_to_core_ring

# Ring the core on M8 and M9 in the margin, so that the straps over the west SRAM column, which no row
# reaches, join the rest of the grid. Keep the ring under 0.5 um wide and 0.2 um off the core, since a
# wider M8 shape asks 0.5 um of spacing and would cut off the stacks of the outermost rails.
add_pdn_ring -grid core -layers {M8 M9} -widths {0.4 0.4} -spacings {0.2 0.2} -core_offsets {0.2 0.2}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Via stacks from the M9 straps to the rails
# Cut pitches of 0.114 um keep the V6 and V8 cuts of the stacks apart as the kit's rules ask,
# and two columns of cuts leave M3 to M7 tracks free under the rest of each strap
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2

# SRAM supply pins on M4, joined to the M9 straps above them
# M8 straps run across the SRAMs alone, since over the rows they would stand in the way of the
# rails' via stacks; there they join the M9 straps crosswise above the SRAMs' own M4 supply pins
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_64x256} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M8 -width 1.6 -spacing 5.6 -pitch 14.4 -offset 1.0
# Two columns of cuts keep each stack's M5 to M7 pads under the deck's 0.64 um width limit,
# which the full width of an M9 strap across an SRAM pin breaks on M7
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 2
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch {0.114 0.114}

# PE's supply pins, joined to the M9 straps alone
# No stack is made within about 1 um of an M8 strap, so the three straps that the pitch above lays over
# the 21.6 um of PE took the stacks of half its 28 pins of each net. Leave M8 off PE to give every pin
# a stack at both M9 straps of its net.
define_pdn_grid -name pe -macro -cells {fakeram7_128x64} -voltage_domains CORE
add_pdn_connect -grid pe -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 2
