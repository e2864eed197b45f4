# Hand-off views

source flow/settings.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set views_database [expr {[info exists ::env(VIEWS_DATABASE)] ? $::env(VIEWS_DATABASE) : "$flow_dir/9_route.odb"}]
set session $::env(VIEWS_SESSION)
file mkdir $views_dir
set rules $platform/rcx_patterns.rules
puts "views: session $session from $views_database into $views_dir"

# Write the abstract, the netlist and the constraints
# The constraints are read with both corners loaded, as in the flow, so that the port budgets count
# from the same register clock pins as in routing.
if {$session eq "block"} {
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
    read_db $views_database
    extract_parasitics -for_timing -ext_model_file $rules

    # Read the functional mode after the tree
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    write_sdc $views_dir/$top.sdc
    puts "views: wrote $views_dir/$top.sdc"

    # Write the abstract
    write_abstract_lef $views_dir/$top.lef
    puts "views: wrote $views_dir/$top.lef"

    # Write the netlist without fill
    write_verilog -remove_cells $fill_cells $views_dir/$top.v
    puts "views: wrote $views_dir/$top.v"
    exit
}

# Load one corner
# Each corner has a session of its own, because with several corners loaded the timing model takes
# the slow corner's clock-to-output figures into every view.
switch $session {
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
        error "views: unknown session $session, expected block, slow, typ or fast"
    }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $views_database

# Extract the parasitics
# The platform's rules hold one model, which the flow and sign-off use at every corner, so the three
# corners' SPEF files come from the same extraction.
extract_parasitics -ext_model_file $rules
write_spef $views_dir/${top}_$session.spef
read_spef $views_dir/${top}_$session.spef
puts "views: wrote $views_dir/${top}_$session.spef"

# Read the functional mode without driving cells
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/almada_tsdf_views.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the timing model
write_timing_model -library_name ${top}_$session -cell_name $top $views_dir/${top}_$session.lib
puts "views: wrote $views_dir/${top}_$session.lib"
