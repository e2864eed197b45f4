# Clock tree and timing repair

source flow/settings.tcl
read_stage_corners 7_scan
file mkdir $flow_dir/reports

set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Build the trees of both clocks
clock_tree_synthesis \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew \
    -max_slew $cts_max_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure the register file's clock against its core neighbours
# Paths between the two clocks are timed as synchronous, so the register clock must reach the
# register file when the core clock reaches the registers that it exchanges data with.
set neighbours [register_file_neighbours]
puts "cts: [llength $neighbours] core registers exchange data with the register file"

# Measure how early the register clock arrives at each corner
proc clock_offsets {} {
    set offsets {}
    foreach corner {slow fast} {
        set core [mean_value [register_arrivals $::core_clock $corner $::neighbours]]
        set file [mean_value [register_arrivals $::register_file_clock $corner]]
        lappend offsets [expr {$core - $file}]
    }
    return $offsets
}

# Measure how far the register clock is from the core clock at the worse corner
proc clock_miss {offsets} {
    return [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
}
set offsets [clock_offsets]
puts [format "cts: the register clock arrives %.3f ns (slow) and %.3f ns (fast) before the core clock" {*}$offsets]

# Measure the delay of each pad cell
# A pad cell goes between the port and the tree. Delay cells and buffers slow down differently from
# slow to fast, so a mix of them matches both corners better than one kind alone.
set root_net [get_full_name [get_nets -of_objects [get_ports $register_file_clock]]]
set port_box [[[ord::get_db_block] findBTerm $register_file_clock] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pad_location [list [expr {double([$port_box xMax]) / $dbu + 20.0}] [expr {double([$port_box yMin]) / $dbu}]]
set delays [dict create]
foreach cell $clock_pad_cells {
    begin_trial
    insert_buffer -net $root_net -buffer_cell $cell -location $pad_location -buffer_name clock_pad -net_name clock_pad_net
    estimate_parasitics -placement
    set trial [clock_offsets]
    end_trial -undo
    dict set delays $cell [lmap before $offsets after $trial { expr {$before - $after} }]
    puts [format "cts: %s delays the register clock %.3f ns (slow) and %.3f ns (fast)" $cell {*}[dict get $delays $cell]]
}

# Choose the mix of pad cells that matches both corners best
proc pad_mixes {cells limit} {
    if {[llength $cells] == 0 || $limit == 0} {
        return [list {}]
    }
    set mixes {}
    for {set count 0} {$count <= $limit} {incr count} {
        foreach rest [pad_mixes [lrange $cells 1 end] [expr {$limit - $count}]] {
            lappend mixes [concat [lrepeat $count [lindex $cells 0]] $rest]
        }
    }
    return $mixes
}
set ranked {}
foreach mix [pad_mixes $clock_pad_cells $clock_pad_limit] {
    set left $offsets
    foreach cell $mix {
        set left [lmap offset $left delay [dict get $delays $cell] { expr {$offset - $delay} }]
    }
    lappend ranked [list [clock_miss $left] $mix]
}

# Try the best foreseen mixes
# Delays do not add up exactly, since each pad cell drives the next, so the mixes are measured.
proc insert_pads {mix} {
    set index 0
    set pads {}
    foreach cell $mix {
        lappend pads [insert_buffer -net $::root_net -buffer_cell $cell -location $::pad_location \
            -buffer_name clock_pad_$index -net_name clock_pad_net_$index]
        incr index
    }
    estimate_parasitics -placement
    return $pads
}
set best {}
set best_cost [clock_miss $offsets]
foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$clock_pad_trials - 1}]] {
    set mix [lindex $entry 1]
    begin_trial
    insert_pads $mix
    set trial [clock_offsets]
    end_trial -undo
    set cost [clock_miss $trial]
    puts [format "cts: pad mix {%s} leaves %.3f ns (slow) and %.3f ns (fast)" $mix {*}$trial]
    if {$cost < $best_cost} {
        set best $mix
        set best_cost $cost
    }
}

# Insert the pad cells
foreach pad [insert_pads $best] {
    set_dont_touch $pad
}
set offsets [clock_offsets]
puts [format "cts: %d pad cells on the register clock, which now arrives %.3f ns (slow) and %.3f ns (fast) early" \
    [llength $best] {*}$offsets]
set mismatch [clock_miss $offsets]
if {$mismatch > $clock_match_tolerance} {
    puts "cts: warning: the register clock misses the core clock by up to [format %.3f $mismatch] ns"
}

# Count port budgets from the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair slew, capacitance and fanout, then setup at the slow corner
repair_design
setup_repair_cells
repair_timing -setup -setup_margin $setup_margin
repair_revision_b_setup -setup_margin $setup_margin
hold_repair_cells
detailed_placement

# Repair hold at both corners, shift paths included
# scan_en is left free here, so that the scan chains' flop-to-flop paths get hold repair in the
# same pass as the functional paths. Sign-off times shift mode with its own case analysis.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set held [hold_change_cone]
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
release_change_cone $held
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_design_area
report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 \
    > $flow_dir/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 \
    > $flow_dir/reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/cts_electrical.rpt

# Repair hold in scan shift
# Shift mode passes the reset pins straight to the flops, and the functional constraints set no
# hold check from them. The shift constraints are read last, after the functional reports.
set ::env(SIGNOFF_MODE) shift
read_sdc $sdc_file
unset_path_exceptions -hold -from [get_ports [reset_ports]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min -digits 3
set held [hold_change_cone]
repair_timing -hold -hold_margin $hold_margin
release_change_cone $held
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 3

write_stage 8_cts
