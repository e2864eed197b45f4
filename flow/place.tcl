# Placement

source flow/settings.tcl
read_stage 5_grid 1
file mkdir $flow_dir/reports

# Set the routing layers and keep repair off the clock gate cells
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# Keep the rounding nets and find the spares' places
source flow/spares.tcl

# Place globally
# Timing-driven placement buffers on its own, so the derivative keeps delay cells out from here on.
setup_repair_cells
global_placement -timing_driven -routability_driven -density $place_density
place_spares
estimate_parasitics -placement
report_design_area

# Repair slew, capacitance and fanout
repair_design
detailed_placement

# Repair setup
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup
repair_revision_b_setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout} -digits 3 \
    > $flow_dir/reports/place_paths.rpt
report_failing_paths -format tsv -max_count 200 -file $flow_dir/reports/place_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/place_electrical.rpt

# Estimate routing overflow
check_routability -allow_congestion -report_file $flow_dir/reports/place_congestion.rpt

write_stage 6_place
