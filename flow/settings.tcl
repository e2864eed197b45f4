# Flow settings by stage

# Kit
# The views are the flow platform's, which sign-off reads too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $platform/lef/$sram_master.lef
set slow_libs [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform/lib/${sram_master}_slow_1p08V_125C.lib]
set site CoreSite
set row_height 3.78
set site_width 0.48

# Run
set top almada_tsdf
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/almada_tsdf.v"}]
set sdc_file constraints/almada_tsdf.sdc
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set_thread_count $threads

# Floorplan
# The margins keep the die at the core's 1.6 to 1 and put the core on the site, row and track grid.
set core_utilization 0.52
set core_aspect 1.6
set core_margin_y [expr {5 * $row_height}]
set core_margin_x [expr {63 * $site_width}]
set signal_layers Metal2-Metal5

# Macros
# The halo on the pin side is small so that each lane sits against its own SRAM's pins.
set macro_west_offset 60.0
set macro_pair_gap 30.0
set macro_halo_pins 4.0
set macro_halo_back 10.0
set macro_halo_sides 10.0

# Pins
set north_pin_layer Metal4
set north_pin_pitch 2.4
set west_pin_layer Metal3
set west_pin_pitch 1.26

# Grid
set rail_width 0.44
set stripe_width 1.8
set stripe_pitch 50.4
set macro_stripe_pitch 25.2
set top_stripe_width 3.0
set top_stripe_pitch 75.6

# Placement
set place_density 0.62
set routing_adjustment 0.3

# Read a stage's database with its libraries
proc read_stage {stage {timing 0}} {
    if {$timing} {
        foreach lib $::slow_libs {
            read_liberty $lib
        }
    }
    read_db $::flow_dir/$stage.odb
    if {$timing} {
        set ::env(SIGNOFF_MODE) func
        read_sdc $::sdc_file
        source $::platform/setRC.tcl
    }
}

# Write a stage's database and DEF
proc write_stage {stage} {
    write_db $::flow_dir/$stage.odb
    write_def $::flow_dir/$stage.def
}
