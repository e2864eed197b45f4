# Flow settings by stage

# Kit
# The views are the flow platform's, which sign-off reads too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
# The design's SRAM comes from design.mk: the 512x64 macro of release 1.2, or the 256x48 macro of the
# low-power derivative.
set sram_master [expr {[info exists ::env(FLOW_SRAM)] ? $::env(FLOW_SRAM) : "RM_IHPSG13_1P_512x64_c2_bm_bist"}]
set sram_lef $platform/lef/$sram_master.lef
set slow_libs [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform/lib/${sram_master}_fast_1p32V_m55C.lib]
set typical_libs [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform/lib/${sram_master}_typ_1p20V_25C.lib]
set sram_gds $platform/gds/$sram_master.gds
set cell_gds $platform/gds/sg13g2_stdcell.gds
set layer_map $platform/sg13g2.map
set site CoreSite
set row_height 3.78
set site_width 0.48

# Run
set top almada_tsdf
set design_file [expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : "design.json"}]
set view_cell [expr {[info exists ::env(FLOW_VIEW_CELL)] ? $::env(FLOW_VIEW_CELL) : $top}]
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
# The halo on the pin side is small so that each lane sits against its own SRAM's pins. At 4 um,
# cells right under a pin edge left one gcell of vertical overflow among the pin wires, so the
# halo keeps two rows more clear.
set macro_west_offset 60.0
set macro_pair_gap 30.0
set macro_halo_pins 8.0
set macro_halo_back 10.0
set macro_halo_sides 10.0

# Macros of the low-power derivative
# Each bank holds two SRAMs, which face the bank's lane channel from either side. Each side column
# holds four banks and the middle column the rest (doc/plan.rst, Floorplan of the low-power
# derivative).
set macros_per_bank [expr {$sram_master eq "RM_IHPSG13_1P_256x48_c2_bm_bist" ? 2 : 1}]
set macro_side_banks 4

# Revision B's paths in the low-power derivative
# Hold repair before the trial keeps off the nets of revision B's cone, so that it pads the short
# paths on their own branches, and setup repair takes no delay cell for a buffer. Revision B's
# paths then carry none of revision A's delay cells.
set pad_off_change_cone [expr {$macros_per_bank == 2}]

# The middle column's macros stand in the spine, where the lane buses turn into their channels. A
# side halo of 10 um let cells close on the macros' corners and left a track of overflow in the
# corner's gcell, so the derivative's macros keep 20 um clear at their sides.
set macro_halo_sides_pairs 20.0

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

# Scan chains
set scan_chains 16

# Clock tree
# The library's fanout limit of 8 binds clock nets too, so leaf clusters hold 8 sinks at most. The
# register clock's root is padded with up to clock_pad_limit cells, so that its mean arrival meets
# the core clock's at the registers that exchange data with the register file, at both corners.
# The slew aim of 0.18 ns at the slow corner keeps clock pins under sign-off's 0.15 ns at typical.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_skew 0.25
set cts_max_slew 0.18
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set core_clock clk_core
set register_file_clock clk_reg
set clock_match_tolerance 0.05

# The tree matches the register clock on estimated wires, and the clock report judges it again on
# the extracted ones, which are sign-off's.
set clock_pad_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_16}
set clock_pad_limit 8
set clock_pad_trials 12
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# Clock report
# Registers on the budgeted ports must see the clock near its mean arrival. Sign-off allows 2% of
# the period or 300 ps, and 3% or 500 ps in a block with macros, whichever is larger.
set budget_ports {pt* brk_* s_axi_*}
set clock_match_limit 0.1
set port_spread_share 0.02
set port_spread_least 0.3
set port_spread_share_macros 0.03
set port_spread_least_macros 0.5
set clock_slew_limit 0.15

# Timing repair after the tree
# Hold into the SRAMs needs a margin of 0.1 ns at the fast corner. Hold repair keeps more setup
# slack in hand than setup repair aims for, because routing takes some of it.
set setup_margin 0.05
set hold_margin 0.1
set hold_setup_margin 0.4

# Routing
# Larger adjustments left up to a few tracks of overflow at the mouths of the lane channels, in the
# gcells that the SRAM corners cut in half. The detailed router finds free tracks there, and it is
# fast enough that the smaller adjustment costs little time.
set routing_layer_adjustments {Metal2 0.1 Metal3 0.1 Metal4 0.1 Metal5 0.1}
set route_slew_margin 10
set route_congestion_rounds 150
set channel_mouth_width 60.0
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set route_threads 8
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Extraction of each corner
# The flow's extraction is sign-off's: OpenROAD's extractor with the kit's rules, run on the routed
# DEF by flow/extract.tcl. The router's own extractor read 4% more capacitance than it on the median
# net of a routed block, and 11% more on the nets of the worst paths, with no option that changed it.
# The platform's setRC.tcl writes its estimates' via resistances (2 ohms a cut, 0.4 and 0.22 on the
# top vias) into the database's cut layers, and extraction takes them from there. The technology
# LEF's RESISTANCE of each cut layer is ten times as much, and sign-off extracts with it.
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# The kit has one extraction model. Sign-off spreads it by the corner's RC, scaling every
# capacitance by 1.12 at the slow corner and 0.88 at the fast one (the C_UNIT of its SPEF files),
# and the flow scales its own extraction the same way.
set corner_cap_scales {slow 1.12 typ 1.0 fast 0.88}

# Extract a routed layout and load each corner's parasitics
# The layout in memory is written as a DEF, which the extractor reads in a session of its own.
# ::extract_fill may name a list of fill boxes, which are then extracted as grounded shapes, less any
# that the layout's wires have come too close to; ::extract_plain_unit = 1 writes the corners' values
# under a unit of 1 PF.
set extract_fill ""
set extract_plain_unit 0
proc extract_routed {spef_prefix {corners {slow fast}}} {
    write_def ${spef_prefix}_extract.def
    set fill_env {}
    if {$::extract_fill ne ""} {
        write_wire_shapes ${spef_prefix}_wires.txt
        exec python3 flow/fill_clear.py $::extract_fill ${spef_prefix}_wires.txt ${spef_prefix}_fill.txt \
            > ${spef_prefix}_fill.log 2>@1
        file delete ${spef_prefix}_wires.txt
        set fill_env [list EXTRACT_FILL=${spef_prefix}_fill.txt]
    }
    exec env EXTRACT_DEF=${spef_prefix}_extract.def EXTRACT_SPEF=$spef_prefix FLOW_THREADS=1 \
        EXTRACT_PLAIN_UNIT=$::extract_plain_unit {*}$fill_env \
        {*}$::env(EXTRACT_COMMAND) flow/extract.tcl > ${spef_prefix}_extract.log 2>@1
    file delete ${spef_prefix}_extract.def
    load_routed $spef_prefix $corners
}

# Write the wire shapes of the signal nets, one "LAYER x0 y0 x1 y1" line each, in database units
proc write_wire_shapes {file} {
    set block [ord::get_db_block]
    set stream [open $file w]
    puts $stream "units [$block getDbUnitsPerMicron]"
    set shape [odb::dbShape]
    set itr [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        $itr begin [$net getWire]
        while {[$itr next $shape]} {
            if {![$shape isVia]} {
                puts $stream "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            }
        }
    }
    close $stream
}

# Load each corner's parasitics of an earlier extraction
# A session of one corner gets that corner's copy alone.
proc load_routed {spef_prefix {corners {slow fast}}} {
    foreach corner $corners {
        if {[llength $corners] == 1} {
            read_spef ${spef_prefix}_$corner.spef
        } else {
            read_spef -corner $corner ${spef_prefix}_$corner.spef
        }
    }
}

# Time the paths behind the reset clears
# The timer stops a path at a flop's clear pin unless preset and clear arcs are enabled, so repair
# never saw how late a reset's clears reach the SRAMs, the ports and the other clock's registers.
# With the arcs on, the registers and clock gates of the cleared flop's own clock are left out
# behind the clears, because each is either held in the same reset or holds data that no valid flag
# qualifies until after the reset. The SRAMs' data and bit mask are left out too, since an SRAM
# ignores them at an edge at which its enable is low, and so are the scan chains' ends.
proc time_reset_clears {} {
    set ::sta_preset_clear_arcs_enabled 1
    set macros [macro_masters]
    set srams [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"]
    set sram_data [get_pins -of_objects $srams -filter "name =~ A_DIN* || name =~ A_BM*"]
    set scan_outputs [get_ports -quiet scan_out*]
    foreach clock [list $::core_clock $::register_file_clock] {
        set registers {}
        foreach cell [all_registers -cells -clock $clock] {
            if {[get_property $cell ref_name] ni $macros} {
                lappend registers $cell
            }
        }
        set clears [get_pins -of_objects $registers -filter "name == RESET_B"]
        set inputs [get_pins -of_objects $registers -filter "name == D || name == SCD || name == SCE || name == GATE"]
        set_false_path -through $clears -to [concat $inputs $sram_data $scan_outputs]
    }
}

# Read a stage's database with both timing corners
# The slow corner times setup and the fast corner hold, each with its own cell and SRAM libraries.
# Behind a built tree the constraints count port budgets from the registers' mean clock arrival.
proc read_stage_corners {stage {tree_built 0}} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
    read_db $::flow_dir/$stage.odb
    source $::platform/setRC.tcl
    set_extraction_rules_file $::platform/rcx_patterns.rules
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built $tree_built
    read_sdc $::sdc_file
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    time_reset_clears
}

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
        time_reset_clears
    }
}

# Write a stage's database and DEF
proc write_stage {stage} {
    write_db $::flow_dir/$stage.odb
    write_def $::flow_dir/$stage.def
}

# Read the reset ports from the design file
proc reset_ports {} {
    return [exec python3 -c {
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join([design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]))
} $::design_file]
}

# Find the macro masters
proc macro_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                lappend names [$master getName]
            }
        }
    }
    return $names
}

# Measure clock arrivals at registers
# A register's arrival lies midway between its early and late rising edge at one corner. Macros
# and clock gates are left out, as they are left out of the mean that port budgets count from.
proc register_arrivals {clock corner {pins {}}} {
    if {[llength $pins] == 0} {
        set pins [all_registers -clock $clock -clock_pins -edge_triggered]
    }
    set macros [macro_masters]
    set arrivals [dict create]
    foreach pin $pins {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
            continue
        }
        utl::redirectStringBegin
        report_arrival -scene $corner -digits 5 $pin
        set text [utl::redirectStringEnd]
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
        }
    }
    return $arrivals
}

# Find the core registers that exchange data with the register file
proc register_file_neighbours {} {
    set file_cells [all_registers -clock $::register_file_clock -cells]
    set outputs [get_pins -of_objects $file_cells -filter "direction == output"]
    set inputs [all_registers -clock $::register_file_clock -data_pins]
    set touched [dict create]
    foreach pin [concat [get_fanout -from $outputs -endpoints_only] [get_fanin -to $inputs -startpoints_only]] {
        if {[get_property $pin is_port]} {
            continue
        }
        dict set touched [get_full_name [get_cells -of_objects $pin]] 1
    }
    set pins {}
    foreach pin [all_registers -clock $::core_clock -clock_pins -edge_triggered] {
        if {[dict exists $touched [get_full_name [get_cells -of_objects $pin]]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Take the mean of a dict's values
proc mean_value {values} {
    if {[dict size $values] == 0} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}[dict values $values]] / [dict size $values]}]
}

# Hold the nets of revision B's cone and their drivers while hold is repaired
# Returns what was held, for release_change_cone; nothing unless pad_off_change_cone is set.
proc hold_change_cone {} {
    if {!$::pad_off_change_cone} {
        return {}
    }
    source flow/eco_b_rewire.tcl
    set ::block [ord::get_db_block]
    find_lanes
    set cone [change_cone]
    set held [hold_cone $cone]
    puts "hold_change_cone: [dict size $cone] nets of revision B's cone held during hold repair"
    return $held
}

proc release_change_cone {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

# Keep delay cells out of setup repair in the derivative
proc setup_repair_cells {} {
    if {$::pad_off_change_cone} {
        set_dont_use {sg13g2_dlygate*}
    }
}

proc hold_repair_cells {} {
    if {$::pad_off_change_cone} {
        unset_dont_use {sg13g2_dlygate*}
    }
}

# Repair setup once more with revision B's rounding
# In the speed grade each lane holds its own tie test, and revision B changes only the bias ties.
# Revision A's low bias makes the tie path a constant that repair never sees, so setup is repaired
# again with each bias net on a tie-high cell of its own, which is removed before anything else
# runs. Lanes without their own tie test skip this.
proc repair_revision_b_setup {args} {
    set block [ord::get_db_block]
    set ties {}
    foreach net [$block getNets] {
        if {![string match *round_select [$net getName]]} {
            continue
        }
        set fold [regsub {round_select$} [$net getName] ""]
        set lane [regsub {fold\.$} $fold ""]
        set tie [$block findInst "${lane}round_bias_tie"]
        if {[$block findNet "${fold}fraction_half"] ne "NULL" && $tie ne "NULL"} {
            lappend ties $tie
        }
    }
    if {[llength $ties] == 0} {
        return
    }

    # Hang each bias net on a tie-high cell
    set high_master [[ord::get_db] findMaster sg13g2_tiehi]
    set swaps {}
    foreach tie $ties {
        set term [$tie findITerm L_LO]
        set net [$term getNet]
        set kept [list [$tie isDoNotTouch] [$net isDoNotTouch]]
        $net setDoNotTouch 0
        $tie setDoNotTouch 0
        $term disconnect
        set high [odb::dbInst_create $block $high_master "[$tie getName]_revision_b"]
        $high setLocation {*}[$tie getLocation]
        $high setPlacementStatus PLACED
        [$high findITerm L_HI] connect $net
        $net setDoNotTouch 1
        $high setDoNotTouch 1
        lappend swaps [list $tie $high $net $kept]
    }
    puts "repair_revision_b_setup: [llength $swaps] biases tied high"
    report_worst_slack -max -digits 3
    repair_timing -setup {*}$args
    report_worst_slack -max -digits 3

    # Put the bias nets back on their own ties
    foreach swap $swaps {
        lassign $swap tie high net kept
        $net setDoNotTouch 0
        $high setDoNotTouch 0
        [$high findITerm L_HI] disconnect
        odb::dbInst_destroy $high
        [$tie findITerm L_LO] connect $net
        $tie setDoNotTouch [lindex $kept 0]
        $net setDoNotTouch [lindex $kept 1]
    }
    puts "repair_revision_b_setup: biases tied low again"

    # Repair the limits again
    # In the speed grade's first layout an SRAM address pin ended 0.038 ns over its slew limit at
    # the slow corner after both passes, so the limits are repaired once more after the second.
    repair_design -slew_margin $::route_slew_margin
}

# Find the nets whose extracted wires fall apart
# The extractor joins a net's wires only where they meet, so a net whose router tied two of its
# trees together through a pin's shape alone comes out in pieces, and sign-off's parasitics check
# fails it. Returns the nets of the database, from the SPEF of an extraction.
proc split_nets {spef} {
    set block [ord::get_db_block]
    set nets {}
    foreach line [split [exec python3 flow/split_nets.py $spef] "\n"] {
        puts $line
        if {[regexp {^split_nets: (\S+)$} $line -> name]} {
            set net [$block findNet [string map {\\. .} $name]]
            if {$net eq "NULL"} {
                error "split_nets: no net $name in the database"
            }
            lappend nets $net
        }
    }
    return $nets
}

# Move the ties that drive split nets
# Routed again in place, a tie's net came out split the same way: the router reached the tie's
# output pin twice, and the extractor joins only one of the two. Each such tie moves $round sites
# to the east, as legalization allows, with every other cell held.
proc shift_split_ties {nets round} {
    set block [ord::get_db_block]
    set ties {}
    foreach net $nets {
        foreach term [$net getITerms] {
            if {[$term isOutputSignal] && [string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} {
                lappend ties [$term getInst]
            }
        }
    }
    if {[llength $ties] == 0} {
        return
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $ties $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set step [expr {round($::site_width * [$block getDbUnitsPerMicron])}]
    foreach tie $ties {
        lassign [$tie getLocation] x y
        $tie setLocation [expr {$x + $round * $step}] $y
        puts "shift_split_ties: [$tie getName] moved $round sites east"
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Route the nets whose extracted wires fall apart again, from scratch
# Each round extracts the layout, takes the wires of the split nets away and routes them again.
# $prefix names the extractions, and $rounds bounds the rounds. A metal-only ECO keeps its fill
# cells in place ($fill_stays 1).
proc route_split_nets {prefix rounds {fill_stays 0}} {
    for {set round 1} {$round <= $rounds} {incr round} {
        extract_routed ${prefix}_$round
        set nets [split_nets ${prefix}_${round}_slow.spef]
        if {[llength $nets] == 0} {
            return 0
        }
        if {!$fill_stays} {
            remove_fillers
        }
        if {!$fill_stays} {
            shift_split_ties $nets $round
        }
        global_route -start_incremental
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc ${prefix}_${round}_drc.rpt -verbose 1
        if {!$fill_stays} {
            filler_placement $::fill_cells
            global_connect
        }
    }
    extract_routed ${prefix}_last
    set nets [split_nets ${prefix}_last_slow.spef]
    puts "route_split_nets: [llength $nets] nets still fall apart after $rounds rounds"
    return [llength $nets]
}
