# Routing congestion map
# Global routing of a placed stage, as placement estimates it, written as the layout viewer's
# congestion heat map (one row per routing cell); scripts/congestion_png.py draws it.

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::flow_dir/$::env(CONGESTION_STAGE).def

# Route globally as placement estimates
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion

# Write the heat map
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
if {![file exists $::env(CONGESTION_CSV)]} {
    error "congestion_picture: no $::env(CONGESTION_CSV) written"
}
puts "congestion_picture: wrote $::env(CONGESTION_CSV)"
exit
