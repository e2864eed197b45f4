# Timing model against the flat block

source flow/settings.tcl
set views_dir $::env(MODEL_VIEWS)
set out_dir $::env(MODEL_COMPARE_DIR)
set corner $::env(MODEL_CORNER)
set side $::env(MODEL_SIDE)
file mkdir $out_dir
puts "model_compare: $side timing of $views_dir at the $corner corner"

# Pick the corner's kit libraries
switch $corner {
    slow {
        set libs $slow_libs
    }
    typ {
        set libs $typical_libs
    }
    fast {
        set libs $fast_libs
    }
    default {
        error "model_compare: unknown corner $corner, expected slow, typ or fast"
    }
}

# Load the block flat with its parasitics
if {$side eq "flat"} {
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $views_dir/$view_cell.v
    link_design $view_cell
    read_spef $views_dir/${view_cell}_$corner.spef

# Load the timing model alone under a wrapper with the block's ports
} elseif {$side eq "model"} {
    read_liberty $views_dir/${view_cell}_$corner.lib
    set stream [open $views_dir/$view_cell.v]
    set text [read $stream]
    close $stream
    set names {}
    set lines {}
    foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([^\s;]+)\s*;} $text] {
        lappend names $name
        lappend lines "  $direction $range$name;"
    }
    if {[llength $names] == 0} {
        error "model_compare: no ports in $views_dir/$view_cell.v"
    }
    set wrapper $out_dir/${view_cell}_wrapper_$corner.v
    set stream [open $wrapper w]
    puts $stream "module ${view_cell}_wrapper ([join $names {, }]);"
    puts $stream [join $lines \n]
    puts $stream "  $view_cell u_block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design ${view_cell}_wrapper
    puts "model_compare: wrapper of [llength $names] ports in $wrapper"
} else {
    error "model_compare: unknown side $side, expected flat or model"
}

# Read the constraints that the timing models were written with
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/almada_tsdf_views.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set table [open $out_dir/${corner}_$side.tsv w]
puts $table "kind\tname\tdirection\tfigure\tvalue\tdetail"

# Take a check's worst edge at a port: slack, arrival and required time
proc worst_edge {port check} {
    set worst {}
    foreach edge {rise fall} {
        set slack [get_property $port slack_${check}_$edge]
        if {$worst eq {} || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_property $port arrival_${check}_$edge] [get_property $port required_${check}_$edge]]
        }
    }
    return $worst
}

# Write each port's setup and hold figures and its clock-to-output times
set port_names {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    lappend port_names $name
    foreach {check label} {max setup min hold} {
        lassign [worst_edge $port $check] slack arrival required
        puts $table "port\t$name\t$direction\t${label}_slack\t$slack\t"
        puts $table "port\t$name\t$direction\t${label}_arrival\t$arrival\t"
        puts $table "port\t$name\t$direction\t${label}_required\t$required\t"
    }
    if {$direction eq "output"} {
        set late [tcl::mathfunc::max [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]]
        set early [tcl::mathfunc::min [get_property $port arrival_min_rise] [get_property $port arrival_min_fall]]
        puts $table "port\t$name\t$direction\tlate_arrival\t$late\t"
        puts $table "port\t$name\t$direction\tearly_arrival\t$early\t"
    }
}
puts "model_compare: [llength $port_names] ports"

# Write the clock pins' load and the clocks' mean arrival at the registers
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach source [get_property $clock sources] {
        set source_name [get_full_name $source]
        utl::redirectStringBegin
        report_net -digits 5 $source_name
        set text [utl::redirectStringEnd]
        if {![regexp {Total capacitance: ([0-9.eE+]+)(?:-([0-9.eE+]+))?} $text -> low high]} {
            error "model_compare: no capacitance in the report of net $source_name"
        }
        set load [expr {$high eq "" ? $low : $high}]
        puts $table "clock\t$source_name\tinput\tcapacitance\t$load\t$clock_name"
        puts "model_compare: $source_name carries $load pF"
    }
    puts $table "clock\t$clock_name\t\tlatency\t[mean_clock_arrival $clock_name]\t"
}

# Write the worst paths between the two clocks inside the block
# Paths that start or end at a port belong to the port figures above, so they are skipped.
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        if {$launch eq $capture} {
            continue
        }
        set pair "[get_name $launch]>[get_name $capture]"
        foreach {check label} {max setup min hold} {
            set found 0
            foreach path [find_timing_paths -from $launch -to $capture -path_delay $check -group_path_count 200 -endpoint_path_count 1] {
                set start [get_full_name [get_property $path startpoint]]
                set end [get_full_name [get_property $path endpoint]]
                if {$start in $port_names || $end in $port_names} {
                    continue
                }
                puts $table "crossing\t$pair\t\t${label}_slack\t[get_property $path slack]\t$start -> $end"
                puts "model_compare: $pair $label slack [get_property $path slack] from $start to $end"
                set found 1
                break
            }
            if {!$found} {
                puts $table "crossing\t$pair\t\t${label}_slack\tnone\t"
            }
        }
    }
}
close $table
puts "model_compare: wrote $out_dir/${corner}_$side.tsv"
