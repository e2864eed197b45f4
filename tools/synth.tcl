# Synthesis of almada_tsdf

lassign $argv file_list sdc_file out_dir threads stages_dir
set top almada_tsdf
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# FLOW_SRAM names the design's SRAM (design.mk); release 1.2's 512x64 macro by default
set sram_master [expr {[info exists ::env(FLOW_SRAM)] ? $::env(FLOW_SRAM) : "RM_IHPSG13_1P_512x64_c2_bm_bist"}]
set sram_lib $platform/lib/${sram_master}_slow_1p08V_125C.lib
set_thread_count $threads

# Read the libraries
# The cell library comes first because it sets the units; the SRAM follows.
read_liberty $cell_lib
read_liberty $sram_lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef

# Keep scan flops, free-running gates and delay cells for the later steps
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Read the sources
set files {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend files $line
    }
}
close $list_channel
read_rtl -top $top {*}$files

# Keep every register of the RTL
# The sign-off RTL check pairs registers by name, and merged or constant registers would fail it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the revision B nets and the clock gates
# The rounding ECO rewires round_bias and round_select in place, so both nets keep their names and
# drivers. Its tie test reads the two rows of each lane's 15 fraction columns, which synthesis
# would otherwise merge into the carry logic. An always-enabled clock gate would otherwise be
# dissolved.
set_dont_touch [get_nets -hierarchical {*round_bias *round_select}]
for {set column 0} {$column < 15} {incr column} {
    set_dont_touch [get_nets -hierarchical [list "*fold.sum_row\\\[$column\\\]" "*fold.carry_row\\\[$column\\\]"]]
}
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Synthesize
# A stages folder, when given, guides the equivalence check and leaves the netlist as it is.
if {$stages_dir ne ""} {
    synthesize -stages $stages_dir
} else {
    synthesize
}
report_results
report_checks -path_count 20 > $out_dir/timing.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt

# Write the netlist
write_netlist $out_dir/$top.v

# Count logic cells with buffers, ties and macros aside
set counts [dict create logic 0 buffers 0 ties 0 macros 0 registers 0]
set usage_channel [open $out_dir/cells.rpt]
foreach line [split [read $usage_channel] "\n"] {
    if {[llength $line] != 3 || ![string is integer [lindex $line 0]]} {
        continue
    }
    lassign $line count area cell
    switch -glob -- $cell {
        sg13g2_buf_* - sg13g2_dlygate* { dict incr counts buffers $count }
        sg13g2_tiehi - sg13g2_tielo { dict incr counts ties $count }
        RM_IHPSG13_* { dict incr counts macros $count }
        sg13g2_* {
            dict incr counts logic $count
            if {[string match sg13g2_*df* $cell]} {
                dict incr counts registers $count
            }
        }
    }
}
close $usage_channel
set count_channel [open $out_dir/cell_count.rpt w]
dict for {kind count} $counts {
    puts $count_channel [format "%-10s %7d" $kind $count]
}
close $count_channel
puts "logic cells [dict get $counts logic] (buffers [dict get $counts buffers], ties [dict get $counts ties], macros [dict get $counts macros])"
