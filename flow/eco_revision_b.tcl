# Revision B rounding ECO, metal only

# Revision B rewires spare cells of the routed revision A and changes nothing else: no cell is
# added, removed, sized or moved, and only the touched nets are routed again. Revision A was made
# ready for it (flow/b_trial.tcl, flow/b_ready.tcl): its cells on the new paths have the sizes that
# the change needs, and the buffers that it needs on nets of its own stand as spares, listed in
# 11_ready_spares.txt. The fill cells stay, so the base layers of both revisions are the same.

source flow/settings.tcl
source flow/eco_b_rewire.tcl
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/flow_eco_b"}]
set start_stage 11_ready
file mkdir $eco_dir/reports
read_stage_corners $start_stage 1
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the lanes before the change, on the start stage's own extraction
load_routed $flow_dir/$start_stage
find_lanes
find_revision_registers
set slack_before [dict create]
foreach prefix $lanes {
    set select [dict get $selects $prefix]
    dict set slack_before $prefix [slack_through [output_pin [eco_net_driver $select]]]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Open the routes for the edits
global_route -start_incremental

set spares [free_spares]
set touched_nets {}
set used_spares {}
dict for {kind members} $spares {
    puts "eco_b: [llength $members] free spares $kind"
}
# Take the spares in the trial's order
set stream [open $flow_dir/10_trial.txt]
set spare_order {}
foreach line [split [read $stream] "\n"] {
    if {[lindex $line 0] eq "use"} {
        lappend spare_order [lindex $line 1]
    }
}
close $stream
set trial_used $spare_order
rewire_revision_b
if {[llength $spare_order] > 0} {
    error "eco_b: the ECO left [llength $spare_order] of the trial's spares unused"
}
set plan_spares [wire_plan_spares $flow_dir/11_ready_spares.txt]
puts "eco_b: [llength $trial_used] spares taken in the trial's order and $plan_spares spare buffers of revision A's plan wired"
puts "eco_b: [llength $used_spares] spares used, [llength $touched_nets] nets touched"

# Route the touched nets again
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc $eco_dir/reports/eco_drc.rpt -verbose 1

# Check that no cell changed
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] ||
        [dict get $masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "eco_b: [$inst getName] was added, sized or moved"
        incr changed
    }
}
if {$changed > 0 || [dict size $masters] != [llength [$block getInsts]]} {
    error "eco_b: $changed cells changed and [expr {[dict size $masters] - [llength [$block getInsts]]}] removed"
}
puts "eco_b: no cell added, removed, sized or moved"

# Route again the nets whose extracted wires fall apart
route_split_nets $eco_dir/reports/eco_split 2 1

# Check antennas and the routing rules
set antennas [check_antennas -report_file $eco_dir/reports/eco_antennas.rpt]
puts "eco_b: $antennas antenna violations"
detailed_route -check_only -output_drc $eco_dir/reports/eco_drc_final.rpt
check_placement -verbose

# Save the layout and its netlist
write_db $eco_dir/eco_b.odb
write_def $eco_dir/eco_b.def
write_verilog $eco_dir/almada_tsdf_b.v

# Report timing on the extracted wires
extract_routed $eco_dir/reports/eco_final
foreach prefix $lanes {
    lassign [dict get $slack_before $prefix] before before_end
    lassign [slack_through [dict get $new_selects $prefix]] after after_end
    puts [format "eco_b: stage B slack of %-18s before %7s after %7s (%s)" $prefix $before $after $after_end]
}
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -through [get_pins [dict values $new_selects]] -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -digits 3 > $eco_dir/reports/eco_select_paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 \
    > $eco_dir/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 \
    > $eco_dir/reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/reports/eco_electrical.rpt
