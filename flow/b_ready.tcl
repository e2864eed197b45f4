# Revision A made ready for revision B
# Takes the plan of the revision B trial into the routed revision A: each planned cell gets the
# master that revision B needs, and each buffer or hold cell that the trial added stands as a spare
# in its place, its input tied low and its output open. The cells that the plan neither sizes nor
# adds are locked while the others are legalized, and the nets of every sized, added or shifted
# cell are routed again. Hold is then repaired on the extracted wires, because the larger cells
# speed some short paths up.

source flow/settings.tcl
source flow/eco_b_rewire.tcl
set plan_file $flow_dir/10_trial.txt
file mkdir $flow_dir/reports
read_stage_corners 9_route 1
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
load_routed $flow_dir/9_route
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Read the plan
set stream [open $plan_file]
set plan [split [read $stream] "\n"]
close $stream

remove_fillers
global_route -start_incremental
set touched_nets {}
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}

# Size the planned cells
set changed {}
set sized 0
foreach line $plan {
    if {[lindex $line 0] ne "size"} {
        continue
    }
    lassign $line - name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "b_ready: the plan sizes $name to $master_name, which this layout lacks"
    }
    if {[cell_logic [[$inst getMaster] getName]] ne [cell_logic $master_name]} {
        error "b_ready: the plan changes the function of $name"
    }
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $keep
    lappend changed $inst
    incr sized
}

# Place the planned buffers
# A buffer on a net of revision A becomes its own cell there; any other stands as a spare with a tie
# of its own beside it, and the ECO's plan gets its line.
set spare_lines [ready_plan_buffers $plan_file]
lappend changed {*}$ready_cells
set stream [open $flow_dir/11_ready_spares.txt w]
puts $stream "# Spares of revision A's plan for the revision B ECO, written by flow/b_ready.tcl"
foreach line $spare_lines {
    puts $stream $line
}
close $stream
puts "b_ready: $sized cells sized, [expr {[llength $ready_cells] - 2 * [llength $spare_lines]}] buffers added and [llength $spare_lines] spare buffers placed from the plan"

# Legalize the changed cells around the locked rest
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_connect
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set shifted [expr {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]}]
    if {$shifted} {
        incr moved
    }
    if {$shifted || [lsearch -exact $changed $inst] >= 0} {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                touch $net
            }
        }
    }
}
puts "b_ready: $moved cells shifted by legalization, [llength $touched_nets] nets to route again"

# Route the touched nets again
proc route_touched {name} {
    foreach net $::touched_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set ::touched_nets {}
    global_route -end_incremental
    detailed_route -output_drc $::flow_dir/reports/${name}_drc.rpt -verbose 1
}
set_thread_count $route_threads
route_touched ready
filler_placement $fill_cells
global_connect
extract_routed $flow_dir/reports/ready_sized
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair hold on the extracted wires
# Only the ends below the hold aim are padded; setup keeps the route stage's margin.
set hold_aim 0.03
if {[sta::worst_slack -min] < $hold_aim} {
    remove_fillers
    global_route -start_incremental
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    # Pad before the cone of revision B's new selects, and keep the planned cells, so that the
    # padding neither undoes their sizes nor lies on revision B's setup paths
    find_lanes
    set cone [change_cone]
    set held [hold_cone $cone]
    foreach inst $changed {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    puts "b_ready: [dict size $cone] nets of revision B's cone and the planned cells held during hold repair"
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_aim -hold_missed_only -setup_margin $setup_margin
    set_case_analysis 0 [get_ports scan_en]
    release_cone $held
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
    puts "b_ready: hold repair added or sized [llength $repaired] cells"
    route_touched ready_hold
    filler_placement $fill_cells
    global_connect
}

# Repair what breaks a slew, capacitance or fanout limit in revision A alone
extract_routed $flow_dir/reports/ready_limits
set violators [electrical_violators $flow_dir/reports/ready_electrical_before.rpt]
puts "b_ready: [llength $violators] slew, capacitance or fanout violators"
if {[llength $violators] > 0} {
    remove_fillers
    global_route -start_incremental
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_design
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
    puts "b_ready: repair of the limits added or sized [llength $repaired] cells"
    route_touched ready_limits
    filler_placement $fill_cells
    global_connect
}

# Buffer the input ports that repair left bare
# Sign-off wants a buffer between each switching port and its logic. In the speed grade, repair
# after the tree took rst_reg_n's port buffer away, so each such port gets a buffer beside its pin.
# An antenna diode on a port's net is no logic, and counting it as such added a buffer to releases
# 1.2 and 1.3, whose rebuilt files then differed from their manifests.
set bare_nets {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [string match clk_* $name] ||
        $name in {scan_en test_mode} || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach term [[$bterm getNet] getITerms] {
        if {[$term isInputSignal] && ![regexp {^sg13g2_(buf|dlygate|antennanp)} [[[$term getInst] getMaster] getName]]} {
            lappend bare_nets [$bterm getNet]
            break
        }
    }
}
puts "b_ready: [llength $bare_nets] input ports meet logic without a buffer"
if {[llength $bare_nets] > 0} {
    remove_fillers
    global_route -start_incremental
    set before_ports [dict create]
    foreach inst [$block getInsts] {
        dict set before_ports [$inst getName] 1
    }
    foreach net $bare_nets {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -location $location \
            -buffer_name port_buffer -net_name port_buffer_net
        puts "b_ready: buffered the port of [$net getName]"
    }
    set locked {}
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before_ports [$inst getName]]} {
            lappend added $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $added {
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
                touch [$term getNet]
            }
        }
    }
    route_touched ready_ports
    filler_placement $fill_cells
    global_connect
}

# Route again the nets whose extracted wires fall apart
route_split_nets $flow_dir/reports/ready_split 2

# Check antennas and the routing rules
set antennas [check_antennas -report_file $flow_dir/reports/ready_antennas.rpt]
puts "b_ready: $antennas antenna violations"
detailed_route -check_only -output_drc $flow_dir/reports/ready_drc_final.rpt
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Save before extraction, which drops the router's patches
write_stage 11_ready

# Report timing on the extracted wires
extract_routed $flow_dir/11_ready
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 \
    > $flow_dir/reports/ready_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 \
    > $flow_dir/reports/ready_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/ready_electrical.rpt
