# Timing of a routed layout with its metal fill extracted as grounded shapes
#
# One mode at one corner, in a session of its own and with sign-off's timer, as sign-off times them:
# the routed DEF, the corner's libraries, the parasitics that flow/extract.tcl wrote with the fill
# added, and the committed constraints with propagated clocks.
#
# FILL_TIMING_DEF     routed DEF
# FILL_TIMING_SPEF    parasitics of the corner, with the fill
# FILL_TIMING_MODE    func or shift
# FILL_TIMING_CORNER  slow or fast
# FILL_TIMING_OUT     prefix of the reports

source flow/settings.tcl
set def_file $::env(FILL_TIMING_DEF)
set spef_file $::env(FILL_TIMING_SPEF)
set mode $::env(FILL_TIMING_MODE)
set corner $::env(FILL_TIMING_CORNER)
set out $::env(FILL_TIMING_OUT)

foreach lib [dict get [list slow $slow_libs fast $fast_libs] $corner] {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file
read_spef $spef_file
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Worst slack of each side, and the worst paths
foreach side {max min} check {setup hold} {
    set worst [sta::worst_slack -$side]
    puts [format "fill_timing: %s %s %s %.4f" $mode $corner $check $worst]
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {cap slew} \
        -digits 4 > $out.$check.rpt
}
puts "fill_timing: done"
