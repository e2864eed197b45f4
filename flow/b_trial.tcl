# Revision B trial on the routed revision A
# Revision B must be a metal-only change of revision A. This stage applies B's rounding change to a
# copy of the routed revision A on its spares, as the ECO will, repairs the new paths as far as their
# setup aim, and writes what the repair changed as revision A's plan: the cells to size and the
# buffers and hold cells to place as spares. Revision A takes the plan in the next stage, so that
# the ECO then closes by rewiring alone.

source flow/settings.tcl
source flow/eco_b_rewire.tcl
set plan_file $flow_dir/10_trial.txt
file mkdir $flow_dir/reports/trial
read_stage_corners 9_route 1
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Repair rounds at most after the rewiring
set repair_rounds 3

# Time revision A as the route stage extracted it
load_routed $flow_dir/9_route
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Setup aim of the new selects
# Revision B needs no negative slack with its fill. The trial aims at 0.45 ns, because revision A's
# legalization and routes of the plan, its own hold repair and the ECO's routes later took 0.08 to
# 0.24 ns of it by lane at an aim of 0.3 ns. An aim of revision A's own worst slack (0.62 ns) took
# over 1,100 buffers, and sizing alone stopped near 0 ns, where cells that the library has in one
# drive only (a22oi_1, o21ai_1) drive the select's loads and the long nets to the SRAM data pins.
set select_margin 0.45
puts [format "trial: setup aim of the new selects %.3f ns" $select_margin]

# Hold aim
# Sign-off asks for no negative hold slack. The trial pads only the ends that the change takes below
# the smaller of 0.02 ns and revision A's own worst hold slack.
set hold_aim [expr {min(0.02, floor([sta::worst_slack -min] * 1000) / 1000.0)}]
puts [format "trial: hold aim %.3f ns" $hold_aim]

# Rewire the spares
global_route -start_incremental
set spares [free_spares]
set touched_nets {}
set used_spares {}
dict for {kind members} $spares {
    puts "trial: [llength $members] free spares $kind"
}
find_lanes
find_revision_registers
rewire_revision_b

# Route the touched nets again and time the new selects
proc route_touched {round} {
    foreach net $::touched_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::flow_dir/reports/trial/drc_$round.rpt -verbose 1
    set ::touched_nets {}
    extract_routed $::flow_dir/reports/trial/round_$round
    set worst {}
    foreach prefix $::lanes {
        set slack [lindex [slack_through [dict get $::new_selects $prefix]] 0]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    puts "trial: round $round, worst stage B slack through the new selects $worst"
    set ::violators [electrical_violators $::flow_dir/reports/trial/electrical_$round.rpt]
    puts "trial: round $round, [llength $::violators] slew, capacitance or fanout violators"
    set ::hold_worst [sta::worst_slack -min]
    puts [format "trial: round %d, worst setup slack %.3f, worst hold slack %.3f" $round [sta::worst_slack -max] $::hold_worst]
    return $worst
}

set_thread_count $route_threads
set worst [route_touched 1]

set cone [change_cone]
puts "trial: [dict size $cone] nets in the cone of the new selects"
report_checks -path_delay max -through [get_pins [dict values $new_selects]] -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -digits 3 > $flow_dir/reports/trial/select_paths_1.rpt

# Repair the new paths and the broken limits
# Repair sizes cells up and buffers; it moves, clones, swaps and removes nothing. Registers are held,
# since the clock tree is frozen with its sinks, and so are the SRAM read data nets, whose
# capacitance limit no buffer meets. Every cell that repair neither adds nor sizes is locked while
# the others are legalized, as revision A's next stage will do with the plan.
set round 1
while {($worst < $select_margin || $hold_worst < $hold_aim || [llength $violators] > 0) && $round < $repair_rounds + 1} {
    incr round
    remove_fillers
    global_route -start_incremental
    set masters [dict create]
    set held {}
    set held_nets {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        if {[[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
        if {[[$inst getMaster] isBlock]} {
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {[$term isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
                    $net setDoNotTouch 1
                    lappend held_nets $net
                }
            }
        }
    }
    # Repair the broken limits first, anywhere
    if {[llength $violators] > 0} {
        repair_design
    }

    # The cone is found again each round, since repair adds nets to it
    set cone [change_cone]

    # Buffer only in the cone of the new selects; size anywhere. Buffering everywhere took the
    # multiplier's input nets too.
    set frozen_nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $cone [$net getName]]} {
            $net setDoNotTouch 1
            lappend frozen_nets $net
        }
    }
    set before_setup [dict create]
    foreach inst [$block getInsts] {
        dict set before_setup [$inst getName] 1
    }
    repair_timing -setup -setup_margin $select_margin -skip_size_down -skip_cell_moves -skip_gate_cloning \
        -skip_pin_swap -skip_buffer_removal
    foreach net $frozen_nets {
        $net setDoNotTouch 0
    }

    # Take out the delay cells that setup repair adds to keep hold where it buffers
    # They stand on the cone's nets, which revision A's short paths into the SRAM pins share, so
    # each put its delay on a new setup path: run 30's worst path of revision B carried one of
    # 0.65 ns. Hold is then padded outside the cone below.
    set setup_pads {}
    foreach inst [$block getInsts] {
        if {![dict exists $before_setup [$inst getName]] && [string match hold* [$inst getName]]} {
            lappend setup_pads [$inst getName]
        }
    }
    if {[llength $setup_pads] > 0} {
        remove_buffers {*}$setup_pads
    }
    puts "trial: round $round, [llength $setup_pads] delay cells of setup repair taken out of the cone"
    # Pad hold before the cone, so that the new setup paths don't carry the delay
    set held_cone [hold_cone [change_cone]]
    repair_timing -hold -hold_margin $hold_aim -hold_missed_only -setup_margin $select_margin
    release_cone $held_cone
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    set repaired {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend repaired $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $repaired {
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
                touch [$term getNet]
            }
        }
    }
    puts "trial: round $round, repair added or sized [llength $repaired] cells"
    if {[llength $repaired] == 0} {
        global_route -end_incremental
        filler_placement $fill_cells
        global_connect
        break
    }
    set worst [route_touched $round]
    filler_placement $fill_cells
    global_connect
}

# Write the plan
# 'use' lines name the spares that the change takes, 'size' lines revision A's cells and spares at
# the master that revision B needs, and 'buffer' lines each added buffer or hold cell with its place,
# its input and output nets and its loads.
set stream [open $plan_file w]
puts $stream "# Revision A's plan for the revision B change, written by flow/b_trial.tcl"
puts $stream [format "# setup aim %.3f ns, worst stage B slack through the new selects %s ns after %d rounds" \
    $select_margin $worst $round]
foreach spare $used_spares {
    puts $stream [list use [$spare getName]]
}
set sized 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(fill|decap)_} $master]} {
        continue
    }
    if {[dict exists $before $name]} {
        if {[dict get $before $name] ne $master} {
            puts $stream [list size $name $master]
            incr sized
        }
        continue
    }
    set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        error "trial: repair added [$inst getName] ($master), which is no buffer"
    }
    set output_net [[lindex $outputs 0] getNet]
    if {[llength [$output_net getBTerms]] > 0} {
        error "trial: the added buffer [$inst getName] drives a port"
    }
    set loads {}
    foreach term [$output_net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
        }
    }
    lassign [$inst getLocation] x y
    puts $stream [list buffer $name $master $x $y [[[lindex $inputs 0] getNet] getName] [$output_net getName] {*}$loads]
    incr added
}
close $stream
puts "trial: plan of [llength $used_spares] spares used, $sized cells sized and $added buffers added"

# Report the trial's timing
foreach prefix $lanes {
    lassign [slack_through [dict get $new_selects $prefix]] after after_end
    puts [format "trial: stage B slack of %-18s %7s (%s)" $prefix $after $after_end]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -through [get_pins [dict values $new_selects]] -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -digits 3 > $flow_dir/reports/trial/select_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 \
    > $flow_dir/reports/trial/hold.rpt
