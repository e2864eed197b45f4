# Floorplan

source flow/settings.tcl

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $top

# Keep the rounding bias nets
# The rounding change swaps each lane's round_bias tie in place, so repair must neither buffer nor
# rebuild that net. round_select drives the whole integer select and is left to repair, because
# buffering keeps its name on the driver's side, where the change rewires it.
set kept 0
foreach net [[ord::get_db_block] getNets] {
    if {[string match bank*.round_bias [$net getName]]} {
        $net setDoNotTouch 1
        incr kept
    }
}
puts "floorplan: $kept rounding nets kept"

# Size the core from the synthesized cells and macros
# Cells and macros together fill 52% of the core, as OpenROAD's floorplan utilization counts them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$cell_area / $core_utilization}]
set core_height [expr {round(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $core_aspect / $site_width) * $site_width}]

# Keep a fixed core where the design asks for one
# The speed grade takes the low-power derivative's core, so that it keeps its outline and pins.
if {[info exists ::env(FLOW_CORE_SIZE)]} {
    lassign $::env(FLOW_CORE_SIZE) core_width core_height
}
puts [format "floorplan: cells and macros %.0f um2, core %.2f x %.2f um" $cell_area $core_width $core_height]

# Make the die and rows
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Make the tracks
# The kit's tracks miss the cells' pin grid, so Metal1 to Metal5 get 0.48 um in x and 0.42 um in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Report and save
report_design_area
write_stage 1_floorplan
