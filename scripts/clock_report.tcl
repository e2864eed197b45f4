# Clock tree report

source flow/settings.tcl
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "10_route"}]
set corners {slow typ fast}
puts "clock_report: stage $stage, corners $corners"

# Read the libraries of each corner
define_corners {*}$corners
foreach corner $corners libs [list $slow_libs $typical_libs $fast_libs] {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}

# Read the layout
# OpenROAD can't read the router's own database, so it gets the DEF.
if {[info commands set_signoff_aim] ne ""} {
    read_db $flow_dir/$stage.odb
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_def $flow_dir/$stage.def
}
source $platform/setRC.tcl
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Take the wires from given parasitics, else from the routes if there are any
# CLOCK_SPEF_DIR names a folder with a SPEF file for each corner, such as sign-off's, whose names
# begin as the kit's corners do (slow, typ, fast).
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(CLOCK_SPEF_DIR)] && $::env(CLOCK_SPEF_DIR) ne ""} {
    foreach corner $corners {
        set spef_file [lindex [glob $::env(CLOCK_SPEF_DIR)/[string range $corner 0 2]*.spef] 0]
        puts "clock_report: reading $spef_file for $corner"
        read_spef -corner $corner $spef_file
    }
} elseif {$routed} {
    puts "clock_report: extracting the routed wires"
    extract_routed $flow_dir/reports/clock_report_$stage $corners
} else {
    puts "clock_report: estimating wires from the placement"
    estimate_parasitics -placement
}

# Find the port registers
set inputs [get_ports -quiet $budget_ports -filter "direction == input"]
set outputs [get_ports -quiet $budget_ports -filter "direction == output"]
set port_registers [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    if {[get_property $pin is_port]} {
        continue
    }
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
puts "clock_report: [dict size $port_registers] registers on the ports $budget_ports"

# Set the spread limit
if {[llength [macro_masters]] > 0} {
    set share $port_spread_share_macros
    set least $port_spread_least_macros
} else {
    set share $port_spread_share
    set least $port_spread_least
}

# Report each clock at each corner
set failures 0
proc verdict {pass} {
    if {!$pass} {
        incr ::failures
    }
    return [expr {$pass ? "PASS" : "FAIL"}]
}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set limit [expr {max($share * $period, $least)}]
    foreach corner $corners {
        set arrivals [register_arrivals $name $corner]
        if {[dict size $arrivals] == 0} {
            puts "clock_report: $name reaches no register at $corner"
            verdict 0
            continue
        }
        set times [dict values $arrivals]
        set mean [mean_value $arrivals]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts [format "clock_report: %-9s %-8s %5d registers, insertion min %.3f max %.3f mean %.3f ns, skew %.3f ns" \
            $name $corner [dict size $arrivals] $low $high $mean [expr {$high - $low}]]

        # Hold the port registers to the mean
        set offsets {}
        dict for {pin time} $arrivals {
            if {[dict exists $port_registers [regsub {/[^/]*$} $pin ""]]} {
                lappend offsets [list [expr {$time - $mean}] $pin]
            }
        }
        if {[llength $offsets] == 0} {
            continue
        }
        set offsets [lsort -real -index 0 $offsets]
        set early [lindex $offsets 0]
        set late [lindex $offsets end]
        set worst [expr {abs([lindex $early 0]) > abs([lindex $late 0]) ? $early : $late}]
        puts [format "clock_report: %-9s %-8s %5d port registers from %+.3f to %+.3f ns of the mean, worst %s, limit %.3f ns: %s" \
            $name $corner [llength $offsets] [lindex $early 0] [lindex $late 0] [lindex $worst 1] $limit \
            [verdict [expr {abs([lindex $worst 0]) <= $limit}]]]
    }
}

# Compare the register clock with the core clock at the register file
set neighbours [register_file_neighbours]
foreach corner $corners {
    set core_arrivals [register_arrivals $core_clock $corner $neighbours]
    set file_arrivals [register_arrivals $register_file_clock $corner]
    set measured [expr {[dict size $core_arrivals] > 0 && [dict size $file_arrivals] > 0}]
    set core [mean_value $core_arrivals]
    set file [mean_value $file_arrivals]
    set difference [expr {$file - $core}]
    puts [format "clock_report: register file at %-8s %s %.3f ns, %s at its %d neighbours %.3f ns, difference %+.3f ns, limit %.3f ns: %s" \
        $corner $register_file_clock $file $core_clock [dict size $core_arrivals] $core $difference $clock_match_limit \
        [verdict [expr {$measured && abs($difference) <= $clock_match_limit}]]]
}

# Check the clock pin slew at the typical corner
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set worst 0.0
    set worst_pin ""
    foreach pin [all_registers -clock $name -clock_pins] {
        utl::redirectStringBegin
        report_slews -scenes typ -digits 4 $pin
        set text [utl::redirectStringEnd]
        foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
            if {$value > $worst} {
                set worst $value
                set worst_pin [get_full_name $pin]
            }
        }
    }
    puts [format "clock_report: %-9s clock pin slew at typical %.3f ns at %s, limit %.3f ns: %s" \
        $name $worst $worst_pin $clock_slew_limit [verdict [expr {$worst_pin ne "" && $worst <= $clock_slew_limit}]]]
}

# Give the verdict
if {$failures > 0} {
    puts "clock_report: FAIL, $failures checks missed"
    exit 1
}
puts "clock_report: PASS"
