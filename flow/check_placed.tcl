# Placed design checks

source flow/settings.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_place"}]
if {[info exists ::env(CHECK_SDC)]} {
    set sdc_file $::env(CHECK_SDC)
}
set failures 0

# Read the stage with both modes' constraints
# A constraint that matches nothing shows as a warning while the SDC is read; the make target
# fails on any such warning in this log.
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $flow_dir/$stage.odb
foreach mode {func shift} {
    puts "check_placed: reading the $mode constraints"
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $sdc_file
}
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
source $platform/setRC.tcl
estimate_parasitics -placement

# Find unconstrained endpoints
# The reset pins enter their synchronizers as data, bounded by set_max_delay, which
# check_setup does not count as a clock constraint. Those endpoints are listed as bounded and
# checked by their bound. The log reader fails on every other endpoint that check_setup lists.
set bounded {}
foreach pin [get_pins -hierarchical u_*_reset.first_stage*/D] {
    lappend bounded [get_full_name $pin]
    puts "check_placed: bounded [get_full_name $pin]"
}
puts "check_placed: check_setup begins"
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
puts "check_placed: check_setup ends"
foreach pin $bounded {
    set path [find_timing_paths -to $pin -path_delay max]
    if {[llength $path] == 0 || [get_property [lindex $path 0] slack] eq "INF"} {
        puts "check_placed: FAIL $pin has no bound"
        incr failures
    }
}

# Check the macros and the placement
puts "check_placed: checking the placement"
if {[catch {check_placement -verbose} message]} {
    puts "check_placed: FAIL placement: $message"
    incr failures
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![$inst isFixed]} {
        puts "check_placed: FAIL macro [$inst getName] is not fixed"
        incr failures
    }
}

# Check that every supply pin is connected
foreach net {VDD VSS} {
    puts "check_placed: checking the grid of $net"
    if {[catch {check_power_grid -net $net} message]} {
        puts "check_placed: FAIL grid $net: $message"
        incr failures
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "check_placed: FAIL [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr failures
        }
    }
}

puts "check_placed: $failures failures"
if {$failures > 0} {
    exit 1
}
