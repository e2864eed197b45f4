# Accept and lane loop paths

source flow/settings.tcl
set stage [expr {[info exists ::env(LOOP_STAGE)] ? $::env(LOOP_STAGE) : "6_place"}]
# Time a routed stage on its extracted wires behind its tree, a placed one on estimates
set routed [expr {[info exists ::env(LOOP_ROUTED)] && $::env(LOOP_ROUTED)}]
set ::clock_tree_built $routed
read_stage $stage 1
if {$routed} {
    set_propagated_clock [all_clocks]
    extract_routed $flow_dir/reports/loop_paths {slow}
} else {
    estimate_parasitics -placement
}
file mkdir $flow_dir/reports
set bias_high [expr {[info exists ::env(LOOP_BIAS_HIGH)] && $::env(LOOP_BIAS_HIGH)}]
set report_file $flow_dir/reports/[expr {$bias_high ? "loop_paths_bias_high.rpt" : "loop_paths.rpt"}]
puts "loop_paths: stage $stage"

# Tie each lane's rounding bias high, as revision B does
# Revision B joins the bias nets to tie-high cells, which makes the lanes' tie tests live. This
# scratch session hangs each bias net on a new tie-high cell in the old tie's place, so that
# revision B's stage B can be timed on revision A's placement.
if {$bias_high} {
    set block [ord::get_db_block]
    set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
    set ties 0
    foreach inst [$block getInsts] {
        if {![string match *round_bias_tie [$inst getName]]} {
            continue
        }
        set term [$inst findITerm L_LO]
        set net [$term getNet]
        $net setDoNotTouch 0
        $inst setDoNotTouch 0
        $term disconnect
        set high [odb::dbInst_create $block $tie_high "[$inst getName]_high"]
        $high setLocation {*}[$inst getLocation]
        $high setPlacementStatus PLACED
        [$high findITerm L_HI] connect $net
        incr ties
    }
    puts "loop_paths: $ties rounding biases tied high"
}

# Pick registers by instance name
proc register_cells {patterns {exclude {}}} {
    set registers [all_registers -cells]
    set picked {}
    foreach cell $registers {
        set name [get_full_name $cell]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
                break
            }
        }
        foreach pattern $exclude {
            if {[string match $pattern $name]} {
                set match 0
                break
            }
        }
        if {$match} {
            lappend picked $cell
        }
    }
    return $picked
}

# Pick the input pins of cells by instance name
proc endpoint_pins {patterns} {
    set pins {}
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                    lappend pins $pin
                }
                break
            }
        }
    }
    return $pins
}

# Count the cells between the launching register and the endpoint
proc logic_levels {path_end} {
    set levels 0
    set points [get_property $path_end points]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            incr levels
        }
    }
    return $levels
}

# Report the worst path of one group
set groups {}
proc worst_path {label from to} {
    global report_file
    if {[llength $from] == 0 || [llength $to] == 0} {
        puts "loop_paths: $label: no start or end found"
        lappend ::groups [list $label "" "" "" ""]
        return
    }
    set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
        puts "loop_paths: $label: no path"
        lappend ::groups [list $label "" "" "" ""]
        return
    }
    # Each path group gives its own worst path, so take the worst of them
    set path_end [lindex $ends 0]
    foreach candidate $ends {
        if {[get_property $candidate slack] < [get_property $path_end slack]} {
            set path_end $candidate
        }
    }
    set slack [format "%.3f" [get_property $path_end slack]]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set levels [logic_levels $path_end]
    lappend ::groups [list $label $slack $levels $start $end]
    puts [format "loop_paths: %-24s slack %7s ns, %2d levels, %s -> %s" $label $slack $levels $start $end]
    set channel [open $report_file a]
    puts $channel "Group $label"
    close $channel
    report_checks -from $from -to $to -path_delay max -group_path_count 1 -fields {fanout} -digits 3 >> $report_file
}

close [open $report_file w]

# Accept loop
# The loop starts at the router's own state: heads, order flags, tie owner and credits. The
# transport registers only feed the queues.
set router_state [register_cells {u_router.*} {u_router.bank*.transport_data* u_router.bank*.loaded*}]
set pipeline_state [register_cells {camera*.u_skid.* camera*.u_voxelizer.*}]
set ready_ends [endpoint_pins {camera*.u_skid.* camera*.u_voxelizer.*}]
set transport_ends [endpoint_pins {u_router.bank*}]
set head_ends [endpoint_pins {u_router.camera* u_router.tie_owner*}]
worst_path "accept to ready" $router_state $ready_ends
worst_path "accept to transport" $router_state $transport_ends
worst_path "accept to head" $router_state $head_ends
worst_path "pipeline to head" $pipeline_state $head_ends
worst_path "ports to head" [get_ports {pt0_* pt1_*}] $head_ends

# Lane loop
set stage_r [register_cells {bank*.u_lane.stored_word* bank*.u_lane.issue_* bank*.u_lane.forward_* bank*.u_lane.word_*}]
set stage_a_ends [endpoint_pins {bank*.u_lane.update_*}]
set stage_a [register_cells {bank*.u_lane.update_*}]
set sram_ends [endpoint_pins {bank*.u_lane.memory.memory*}]
set forward_ends [endpoint_pins {bank*.u_lane.forward_voxel* bank*.u_lane.forward_other_voxel*}]
worst_path "lane stage A" $stage_r $stage_a_ends
worst_path "lane stage B to SRAM" $stage_a $sram_ends
worst_path "lane stage B to forward" $stage_a $forward_ends

# Brick engine to the lanes
worst_path "engine to SRAM" [register_cells {u_engine.*}] $sram_ends

# SRAM read and ports
set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
worst_path "SRAM read" $sram_cells [all_registers -data_pins]
set data_inputs {}
foreach port [all_inputs] {
    if {![string match clk_* [get_full_name $port]]} {
        lappend data_inputs [get_full_name $port]
    }
}
worst_path "input ports" [get_ports $data_inputs] [all_registers -data_pins]
worst_path "output ports" [all_registers -clock_pins] [all_outputs]

# Write the table
set channel [open $report_file a]
puts $channel ""
puts $channel [format "%-24s %8s %6s  %s" Group Slack Levels "Start -> end"]
foreach group $groups {
    lassign $group label slack levels start end
    puts $channel [format "%-24s %8s %6s  %s -> %s" $label $slack $levels $start $end]
}
close $channel
puts "loop_paths: written $report_file"
