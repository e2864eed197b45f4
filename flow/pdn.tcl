# Power grid

source flow/settings.tcl
read_stage 4_scan

# Connect the supplies
# The SRAM's array and periphery supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Metal1 rails feed TopMetal1 stripes, which carry the block's supply pins. TopMetal2 stays free for
# the chip.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_stripe_width -pitch $top_stripe_pitch \
    -offset [expr {$top_stripe_pitch / 2}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Build the SRAM grids
# Metal5 stripes run east to west over each SRAM at a pitch under the height of its VDD! strip, so
# they cross its Metal4 VDD!, VDDARRAY! and VSS! pins in either orientation.
define_pdn_grid -name sram_grid -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $stripe_width -pitch $macro_stripe_pitch \
    -offset [expr {$macro_stripe_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Check and save
check_power_grid -net VDD
check_power_grid -net VSS
write_stage 5_grid
