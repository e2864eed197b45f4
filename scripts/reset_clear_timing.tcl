# Reset paths through the flops' clears

# A reset synchronizer's output clears flops asynchronously at an edge of its own clock, and their
# outputs then change on the way to the SRAMs, the ports and the other clock's registers. The timer
# stops a path at a clear pin unless preset and clear arcs are enabled, so this session enables them
# and times the paths that run on through a flop's RESET_B to its Q.
#
# One mode at one corner, in a session of its own, as sign-off times them: the routed DEF, the
# corner's libraries, sign-off's parasitics of the corner and the committed constraints with
# propagated clocks.
#
# RESET_TIMING_DEF      routed DEF
# RESET_TIMING_SPEF     sign-off's parasitics of the corner
# RESET_TIMING_MODE     func or shift
# RESET_TIMING_CORNER   slow or fast
# RESET_TIMING_OUT      prefix of the reports
# RESET_TIMING_ARCS     1 (default) enables the clear arcs; 0 leaves them off, as the timer's default
# RESET_TIMING_SDC      optional constraints read after the design's

source flow/settings.tcl
set def_file $::env(RESET_TIMING_DEF)
set spef_file $::env(RESET_TIMING_SPEF)
set mode $::env(RESET_TIMING_MODE)
set corner $::env(RESET_TIMING_CORNER)
set out $::env(RESET_TIMING_OUT)
set arcs [expr {[info exists ::env(RESET_TIMING_ARCS)] ? $::env(RESET_TIMING_ARCS) : 1}]

# Read the layout
foreach lib [dict get [list slow $slow_libs fast $fast_libs] $corner] {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file
read_spef $spef_file

# Read the constraints of the mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[info exists ::env(RESET_TIMING_SDC)] && $::env(RESET_TIMING_SDC) ne ""} {
    puts "reset_clear: reading $::env(RESET_TIMING_SDC)"
    read_sdc $::env(RESET_TIMING_SDC)
}

# Enable the preset and clear arcs
set ::sta_preset_clear_arcs_enabled $arcs
puts "reset_clear: $mode $corner clear arcs [expr {[sta::preset_clr_arcs_enabled] ? "enabled" : "disabled"}]"

# Find each reset's start
# Functional mode starts at the second synchronizer stage; shift mode bypasses the synchronizers,
# so the tester's reset pins start the paths there.
set starts [dict create]
foreach {name pin other} {core rst_core_n clk_reg reg rst_reg_n clk_core} {
    if {$mode eq "func"} {
        set start [get_cells -quiet "u_${name}_reset.second_stage*"]
    } else {
        set start [get_ports -quiet $pin]
    }
    if {[llength $start] != 1} {
        puts "reset_clear: $mode $corner $name start not found ([llength $start] matches)"
        continue
    }
    dict set starts $name [list $start $other]
}

# Collect the clear pins and the flop outputs behind them
set registers [all_registers -cells]
set clear_pins [get_pins -quiet -of_objects $registers -filter "name == RESET_B"]
set flop_outputs [get_pins -quiet -of_objects $registers -filter "direction == output"]
puts "reset_clear: $mode $corner [llength $clear_pins] clear pins, [llength $flop_outputs] flop outputs"

# Collect the SRAM inputs
# An SRAM whose enable is low at an edge ignores its address and data, so the enables, the write
# enable and the address are judged, and the data and bit mask are only reported.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set sram_controls [get_pins -quiet -of_objects $sram_cells -filter "name =~ A_MEN || name =~ A_WEN || name =~ A_REN || name =~ A_ADDR*"]
set sram_data [get_pins -quiet -of_objects $sram_cells -filter "name =~ A_DIN* || name =~ A_BM*"]
puts "reset_clear: $mode $corner [llength $sram_controls] SRAM control pins, [llength $sram_data] SRAM data pins"

# Collect the output ports other than the scan chains' ends
set outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_name $port]]} {
        lappend outputs $port
    }
}
puts "reset_clear: $mode $corner [llength $outputs] output ports"

# Report the worst paths of one side to one kind of endpoint
proc worst {prefix kind side args} {
    set check [dict get {max setup min hold} $side]
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
        -fields {cap slew} -digits 4 {*}$args > $::out.[lindex $prefix 2].$kind.$check.rpt
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {[llength $ends] == 0} {
        puts "reset_clear: $prefix $kind $check none"
        return
    }
    set path_end [lindex $ends 0]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    puts [format "reset_clear: %s %s %s %.4f %s" $prefix $kind $check [get_property $path_end slack] $endpoint]
}

# Time each reset's paths through the clears
dict for {name start_other} $starts {
    lassign $start_other start other
    set prefix "$mode $corner $name"
    set through [list -from $start -through $clear_pins -through $flop_outputs]
    foreach side {max min} {
        worst $prefix sram_control $side {*}$through -to $sram_controls
        worst $prefix other_clock $side {*}$through -to [get_clocks $other]
        worst $prefix ports $side {*}$through -to $outputs
        worst $prefix sram_data $side {*}$through -to $sram_data
    }
}
puts "reset_clear: $mode $corner done"
