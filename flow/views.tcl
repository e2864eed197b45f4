# Hand-off views

source flow/settings.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set views_database [expr {[info exists ::env(VIEWS_DATABASE)] ? $::env(VIEWS_DATABASE) : "$flow_dir/11_ready.odb"}]
set session $::env(VIEWS_SESSION)
file mkdir $views_dir
puts "views: session $session from $views_database into $views_dir"

# Give a written view the design's cell name
# The low-power derivative's database keeps the RTL top, and its views carry a name of their own.
proc name_view {file} {
    if {$::view_cell ne $::top} {
        puts [exec python3 flow/rename_view.py $::top $::view_cell $file $file]
    }
}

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

    # Extract the wires for every corner
    # The views' SPEF files carry each corner's scaled capacitances under a unit of 1 PF.
    set extract_plain_unit 1
    extract_routed $views_dir/$view_cell {slow fast}
    foreach corner {slow typ fast} {
        name_view $views_dir/${view_cell}_$corner.spef
    }

    # Read the functional mode after the tree
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    write_sdc $views_dir/$view_cell.sdc
    name_view $views_dir/$view_cell.sdc
    puts "views: wrote $views_dir/$view_cell.sdc"

    # Clear the functional mode
    # A clock that is defined anew keeps the port delays of the old one, and the bounds on the reset
    # ports name no clock, so both are removed before the shift mode is read over them.
    delete_clock -all
    unset_path_exceptions -from [all_inputs]

    # Read the scan shift mode after the tree
    set ::env(SIGNOFF_MODE) shift
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    write_sdc $views_dir/${view_cell}_shift.sdc
    name_view $views_dir/${view_cell}_shift.sdc
    puts "views: wrote $views_dir/${view_cell}_shift.sdc"

    # Write the abstract
    write_abstract_lef $views_dir/$view_cell.lef
    name_view $views_dir/$view_cell.lef
    puts "views: wrote $views_dir/$view_cell.lef"

    # Write the netlist without fill
    write_verilog -remove_cells $fill_cells $views_dir/$view_cell.v
    name_view $views_dir/$view_cell.v
    puts "views: wrote $views_dir/$view_cell.v"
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

# Read the corner's parasitics
# The block session extracted the wires, and wrote each corner's SPEF with its capacitances scaled.
if {![file exists $views_dir/${view_cell}_$session.spef]} {
    error "views: no $views_dir/${view_cell}_$session.spef, which the block session writes"
}
load_routed $views_dir/$view_cell $session

# Read the functional mode without driving cells
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/almada_tsdf_views.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the timing model
write_timing_model -library_name ${view_cell}_$session -cell_name $view_cell $views_dir/${view_cell}_$session.lib
puts "views: wrote $views_dir/${view_cell}_$session.lib"
