# Routing congestion picture
# Global routing of a placed stage, drawn as the layout viewer's congestion heat map over the cells.

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::flow_dir/$::env(CONGESTION_STAGE).def
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]

# Route globally as placement estimates
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_PNG).rpt

# Draw the heat map
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::fit
save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width $width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Names false} $::env(CONGESTION_PNG)
if {![file exists $::env(CONGESTION_PNG)]} {
    error "congestion_picture: no $::env(CONGESTION_PNG) written"
}
puts "congestion_picture: wrote $::env(CONGESTION_PNG)"
exit
