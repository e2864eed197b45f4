# Cell area of one unit
# Synthesizes one module alone, with its clock at the core period and no other constraint, for the
# floorplan's area budget (doc/plan.rst). Its registers stay single-bit flops, as in the block.

lassign $argv file_list unit out_file
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master [expr {[info exists ::env(FLOW_SRAM)] ? $::env(FLOW_SRAM) : "RM_IHPSG13_1P_512x64_c2_bm_bist"}]
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram_master}_slow_1p08V_125C.lib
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
read_rtl -top $unit {*}$files
set_register_policy keep
set_keep_registers

# Synthesize at the core clock
create_clock -name clk -period 8.333 [get_ports clk]
synthesize
report_design_area > $out_file
report_cell_usage -flat >> $out_file
