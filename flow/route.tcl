# Routing

source flow/settings.tcl
read_stage_corners 8_cts 1
file mkdir $flow_dir/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

# Keep the spare flops now that the tree is built
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match *spare_gen_sdf* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "route: $spare_flops spare flops kept"

# Clear the congestion markers of an earlier route
# The router keeps its overflow markers in the database and, when a route adds none, writes the
# earlier route's markers into the new congestion report (GRT-1279). Delete them and the old report
# before each route, so that the report holds only that route's overflow.
proc clear_congestion {file} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL" && $category ne ""} {
        odb::dbMarkerCategory_destroy $category
    }
    file delete $file
}

# Route globally
# The router writes the congestion report only when some gcell edge overflows. A single gcell at
# an SRAM corner beside a channel mouth, where the clock trunk meets the lane nets, kept one track
# of overflow after the default 50 rounds, so the router gets more rounds to detour around it.
set congestion_file $flow_dir/reports/congestion.rpt
clear_congestion $congestion_file
global_route -allow_congestion -verbose -congestion_iterations $route_congestion_rounds \
    -congestion_report_file $congestion_file

# Repair timing on the global routes
# scan_en is left free during hold repair, as after the tree, so that shift paths keep their hold.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair slew on the global routes
# The SRAM's address pins allow 0.595 ns at the slow corner. With the limits repaired only on
# placement estimates, the routed wire to one of them came out 0.008 ns over, so slew is repaired
# again here with a margin.
repair_design -slew_margin $route_slew_margin
setup_repair_cells
repair_timing -setup -setup_margin $setup_margin
repair_revision_b_setup -setup_margin $setup_margin
hold_repair_cells
unset_case_analysis [get_ports scan_en]
set held [hold_change_cone]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
release_change_cone $held
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Route globally again
# An incremental route after the repairs left a track of overflow that a full route clears.
clear_congestion $congestion_file
global_route -allow_congestion -verbose -congestion_iterations $route_congestion_rounds \
    -congestion_report_file $congestion_file

# Find the lane channels and the spine from the macros
set columns [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend columns [$box xMin] [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
}
set column_edges [lsort -integer [dict keys $columns]]
set west_rows [lsort -real -decreasing -index 0 [dict get $columns [lindex $column_edges 0]]]
set east_rows [dict get $columns [lindex $column_edges end]]
set spine_west [lindex $west_rows 0 3]
set spine_east [lindex $east_rows 0 2]
set core [$block getCoreArea]
set edges [concat [expr {double([$core yMax]) / $dbu}] [concat {*}[lmap row $west_rows { lreverse [lrange $row 0 1] }]] \
    [expr {double([$core yMin]) / $dbu}]]
set channels {}
foreach {upper_bottom lower_top} $edges {
    if {$upper_bottom - $lower_top > 2 * $macro_pair_gap} {
        lappend channels [list $lower_top $upper_bottom]
    }
}

# Name the region of a point
proc region {x y} {
    set number 1
    foreach channel $::channels {
        lassign $channel bottom top
        set reach $::channel_mouth_width
        if {$y >= $bottom - $reach && $y <= $top + $reach} {
            if {abs($x - $::spine_west) <= $reach} {
                return "west mouth $number"
            }
            if {abs($x - $::spine_east) <= $reach} {
                return "east mouth $number"
            }
        }
        if {$y >= $bottom && $y <= $top} {
            if {$x < $::spine_west} {
                return "west channel $number"
            }
            if {$x > $::spine_east} {
                return "east channel $number"
            }
        }
        incr number
    }
    if {$x > $::spine_west && $x < $::spine_east} {
        return spine
    }
    return "macro columns"
}

# Report the overflow by region
# The congestion report lists each gcell edge over its capacity with its box and its overflow.
proc report_overflow {file} {
    set overflow [dict create spine 0]
    set number 1
    foreach channel $::channels {
        foreach name [list "west mouth $number" "east mouth $number"] {
            dict set overflow $name 0
        }
        incr number
    }
    set total 0
    if {![file exists $file]} {
        set file /dev/null
    }
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        regexp {congestion:(\d+)} $line -> excess
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            set name [region [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
            dict incr overflow $name $excess
            incr total $excess
        }
    }
    close $channel
    dict for {name tracks} $overflow {
        puts [format "route: overflow in %-16s %4d tracks" $name $tracks]
    }
    return $total
}
puts [format "route: spine from %.1f to %.1f um, %d lane channels" $spine_west $spine_east [llength $channels]]
set overflow [report_overflow $congestion_file]
puts "route: global route overflow $overflow tracks"
if {$overflow > 0} {
    write_db $flow_dir/9_route_failed.odb
    error "route: the global route overflows by $overflow tracks, see $congestion_file"
}

# Report timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Repair antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# Route in detail
set_thread_count $route_threads
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -verbose 1

# Fill the rows and connect the supplies
# Only plain fill cells are used, because the kit's decap cells break rule M1.b.
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_placement -verbose

# Trim the register clock on the extracted wires
# The tree stage pads the register clock's root on placement estimates, which price the long core
# tree lower than extraction does: in the run that brought this in, the register clock came out
# 0.096 ns (slow) and 0.087 ns (fast) ahead of the core clock at its neighbours once extracted,
# against 0.023 ns behind and 0.026 ns ahead on the estimates. Pad cells between the port and the
# tree are chosen here, as in the tree stage, from the extracted offsets and each pad kind's own
# delay (measured on placement estimates, as pads sit side by side at the port), and routed in.
proc clock_offsets {} {
    set offsets {}
    foreach corner {slow fast} {
        set core [mean_value [register_arrivals $::core_clock $corner $::neighbours]]
        set file [mean_value [register_arrivals $::register_file_clock $corner]]
        lappend offsets [expr {$core - $file}]
    }
    return $offsets
}
proc clock_miss {offsets} {
    return [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
}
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
set neighbours [register_file_neighbours]
extract_routed $flow_dir/reports/clock_trim
set offsets [clock_offsets]
puts [format "route: on the extracted wires the register clock arrives %.3f ns (slow) and %.3f ns (fast) before the core clock" {*}$offsets]
set trim {}
if {[clock_miss $offsets] > $clock_match_tolerance} {
    set root_net [get_full_name [get_nets -of_objects [get_ports $register_file_clock]]]
    set port_box [[$block findBTerm $register_file_clock] getBBox]
    set pad_location [list [expr {double([$port_box xMax]) / $dbu + 20.0}] [expr {double([$port_box yMin]) / $dbu}]]

    # Measure each pad kind's delay on placement estimates
    estimate_parasitics -placement
    set estimated [clock_offsets]
    set delays [dict create]
    foreach cell $clock_pad_cells {
        begin_trial
        insert_buffer -net $root_net -buffer_cell $cell -location $pad_location -buffer_name clock_trim -net_name clock_trim_net
        estimate_parasitics -placement
        set trial [clock_offsets]
        end_trial -undo
        dict set delays $cell [lmap before $estimated after $trial { expr {$before - $after} }]
        puts [format "route: %s delays the register clock %.3f ns (slow) and %.3f ns (fast)" $cell {*}[dict get $delays $cell]]
    }

    # Choose the mix that leaves the least extracted offset at either corner
    set best_cost [clock_miss $offsets]
    foreach mix [pad_mixes $clock_pad_cells $clock_pad_limit] {
        set left $offsets
        foreach cell $mix {
            set left [lmap offset $left delay [dict get $delays $cell] { expr {$offset - $delay} }]
        }
        set cost [clock_miss $left]
        if {$cost < $best_cost - 1e-9} {
            set trim $mix
            set best_cost $cost
            set foreseen $left
        }
    }
    load_routed $flow_dir/reports/clock_trim
}
if {[llength $trim] > 0} {
    puts [format "route: %d trim cells {%s} on the register clock, foreseen to leave %.3f ns (slow) and %.3f ns (fast)" \
        [llength $trim] $trim {*}$foreseen]
    remove_fillers
    global_route -start_incremental
    set index 0
    set trim_cells {}
    foreach cell $trim {
        set added [insert_buffer -net $root_net -buffer_cell $cell -location $pad_location \
            -buffer_name clock_trim_$index -net_name clock_trim_net_$index]
        lappend trim_cells [get_full_name [get_cells $added]]
        incr index
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $trim_cells [$inst getName]] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set touched [dict create]
    foreach name $trim_cells {
        set inst [$block findInst $name]
        set_dont_touch $name
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $flow_dir/reports/route_trim_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    extract_routed $flow_dir/reports/clock_trimmed
    puts [format "route: after the trim the register clock arrives %.3f ns (slow) and %.3f ns (fast) before the core clock" \
        {*}[clock_offsets]]
}

# Check antennas and the routing rules
set antennas [check_antennas -report_file $flow_dir/reports/antennas.rpt]
puts "route: $antennas antenna violations"
detailed_route -check_only -output_drc $flow_dir/reports/route_drc_final.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# Save before extraction, which drops the router's patches
write_stage 9_route

# Report timing on the extracted wires
extract_routed $flow_dir/9_route
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 \
    > $flow_dir/reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 \
    > $flow_dir/reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/route_electrical.rpt
