# Nets that the metal fill keeps clear of
#
# The fill adds capacitance to the wires beside, above and below it. Every net on a path within a
# margin of the layout's worst slack is listed here with its wire shapes, and the fill keeps a
# wider distance from those wires on their own layer and stays out of their shadow on the other
# layers (flow/fill.py). The paths are those of one mode: setup at the slow corner and hold at the
# fast corner, on the flow's extraction, which is sign-off's. Clock nets along the paths are left
# out: the tree is shared by launch and capture, and guarding its trunks would take the fill from
# whole windows. Fill beside a path's own clock branch, below the point that launch and capture
# share, skews them, though, so those nets are guarded: the capture branch of a hold path (for the
# SRAM data pins, which hold the least, the SRAM's own chain of clock buffers) and the launch branch
# of a setup path.
#
# GUARD_DB       routed database
# GUARD_MODE     func or shift
# GUARD_OUT      list written: the database units a micrometre, "net NAME" lines, then "LAYER x0 y0 x1 y1" for each wire shape
# GUARD_SETUP_MARGIN, GUARD_HOLD_MARGIN   margins over the worst setup and hold slack (ns); "none"
#                leaves that side out, as for setup in scan shift, whose slack of over 20 ns no fill
#                can take

source flow/settings.tcl
set database $::env(GUARD_DB)
set mode $::env(GUARD_MODE)
set out $::env(GUARD_OUT)
set setup_margin $::env(GUARD_SETUP_MARGIN)
set hold_margin $::env(GUARD_HOLD_MARGIN)
puts "fill_guard: $mode mode of $database, setup within $setup_margin ns and hold within $hold_margin ns of the worst"

# Read the routed layout with both corners and extract it
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $database
set block [ord::get_db_block]
extract_routed [file rootname $out]_parasitics {slow fast}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Collect the nets of the paths within the margins
set nets [dict create]
set branch_clocks 0
foreach {side corner margin} [list max slow $setup_margin min fast $hold_margin] {
    if {$margin eq "none"} {
        puts "fill_guard: $mode: [dict get {max setup min hold} $side] paths not guarded"
        continue
    }
    set worst [sta::worst_slack -$side]
    set limit [expr {$worst + $margin}]
    set ends [sta::find_timing_paths -path_delay $side -corner [sta::find_corner $corner] -slack_max $limit \
        -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            set db_net [sta::sta_to_db_net $net]
            if {$db_net eq "NULL" || $db_net eq "" || [$db_net isSpecial] || [$db_net getSigType] eq "CLOCK"} {
                continue
            }
            dict set nets [$db_net getName] $db_net
        }
        # The clock branch that fill makes later to this path's harm: the capture branch for hold,
        # the launch branch for setup, each below the point that the two branches share
        set launch_nets [dict create]
        foreach pin [[$end path] pins] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                dict set launch_nets [get_full_name $net] $net
            }
        }
        set capture_nets [dict create]
        set capture_path [$end target_clk_path]
        if {$capture_path ne "NULL" && $capture_path ne ""} {
            foreach pin [$capture_path pins] {
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne ""} {
                    dict set capture_nets [get_full_name $net] $net
                }
            }
        }
        if {$side eq "min"} {
            set branch [dict filter $capture_nets script {name net} { expr {![dict exists $launch_nets $name]} }]
        } else {
            set branch [dict filter $launch_nets script {name net} { expr {![dict exists $capture_nets $name]} }]
        }
        dict for {name net} $branch {
            set db_net [sta::sta_to_db_net $net]
            if {$db_net ne "NULL" && $db_net ne "" && ![$db_net isSpecial] && [$db_net getSigType] eq "CLOCK"} {
                if {![dict exists $nets [$db_net getName]]} {
                    incr branch_clocks
                }
                dict set nets [$db_net getName] $db_net
            }
        }
    }
    puts [format "fill_guard: %s: worst %s slack %.3f ns at the %s corner, %d endpoints up to %.3f ns" \
        $mode [dict get {max setup min hold} $side] $worst $corner [llength $ends] $limit]
}

# Write each net's wire shapes
set stream [open $out w]
puts $stream "units [$block getDbUnitsPerMicron]"
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
set shapes 0
set length 0
dict for {name net} $nets {
    puts $stream "net $name"
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set length [expr {$length + [$wire getLength]}]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        puts $stream "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        incr shapes
    }
}
close $stream
puts "fill_guard: $mode: $branch_clocks clock nets of the paths' own branches"
puts [format "fill_guard: %s: %d nets, %d wire shapes, %.0f um of wire, written to %s" \
    $mode [dict size $nets] $shapes [expr {$length / double([$block getDbUnitsPerMicron])}] $out]
