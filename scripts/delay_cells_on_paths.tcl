# Delay cells on the worst paths
# Lists every delay cell (sg13g2_dlygate*) on the worst setup path to each endpoint of revision B's
# stage B (the lanes' forwarding registers and SRAM data pins), timed on the extracted wires at the
# slow corner. A revision B whose worst paths carry none of revision A's hold padding passes.

source flow/settings.tcl
set stage $::env(DELAY_STAGE)
set path_count [expr {[info exists ::env(DELAY_PATHS)] ? $::env(DELAY_PATHS) : 200}]
set ::clock_tree_built 1
read_stage $stage 1
set_propagated_clock [all_clocks]
extract_routed $flow_dir/delay_cells_$stage {slow}

# Collect stage B's endpoints
set ends {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[string match bank*.u_lane.forward_voxel* $name] || [string match bank*.u_lane.forward_other_voxel* $name] \
            || [string match bank*.u_lane.memory.memory* $name]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[regexp {/(D|A_DIN\[\d+\])$} [get_full_name $pin]]} {
                lappend ends $pin
            }
        }
    }
}

# Walk the worst paths
set paths [find_timing_paths -to $ends -path_delay max -group_path_count $path_count -endpoint_path_count 1]
set paths [lsort -command {apply {{first second} {
    expr {[get_property $first slack] < [get_property $second slack] ? -1 : 1}}}} $paths]
set found 0
set worst ""
foreach path_end $paths {
    set slack [get_property $path_end slack]
    if {$worst eq ""} {
        set worst [format "%.3f ns, %s -> %s" $slack [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
    }
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[string match sg13g2_dlygate* [get_property $cell ref_name]]} {
            puts [format "delay_cells: %.3f ns path to %s carries %s (%s)" $slack \
                [get_full_name [get_property $path_end endpoint]] [get_full_name $cell] [get_property $cell ref_name]]
            incr found
        }
    }
}
puts "delay_cells: worst path $worst"
puts "delay_cells: [llength $paths] worst paths to stage B's endpoints, $found delay cells on them"
if {[llength $paths] == 0} {
    error "delay_cells: no path found"
}
