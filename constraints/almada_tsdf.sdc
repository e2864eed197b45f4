# Almada-TSDF constraints

# Pick the mode
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} elseif {![info exists sdc_mode]} {
    set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
    error "almada_tsdf.sdc: unknown mode $sdc_mode"
}

# Pick the core clock period
# The 140 MHz speed grade sets CORE_PERIOD_NS to 7.142; releases 1.2 and 1.3 run at 8.333 ns. The
# register clock has twice the core clock's period.
if {[info exists ::env(CORE_PERIOD_NS)]} {
    set core_period $::env(CORE_PERIOD_NS)
} else {
    set core_period 8.333
}
set register_period [expr {2 * $core_period}]

# Core clock
if {$sdc_mode eq "func"} {
    create_clock -name clk_core -period $core_period [get_ports clk_core]
} else {
    create_clock -name clk_core -period 40.0 [get_ports clk_core]
}

# Register clock
# clk_reg is divided from clk_core outside the block and enters on its own pin, so it is a clock of
# its own port with rising edges on every other clk_core edge, timed together with clk_core.
if {$sdc_mode eq "func"} {
    create_clock -name clk_reg -period $register_period [get_ports clk_reg]
} else {
    create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
}

# Set clock uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Add 0.2 ns between the clocks for pin skew
# The divider and both pin feeds lie outside the block, so their skew is not in the trees' balance.
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_reg] -setup 0.45
set_clock_uncertainty -from [get_clocks clk_reg] -to [get_clocks clk_core] -setup 0.45
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_reg] -hold 0.25
set_clock_uncertainty -from [get_clocks clk_reg] -to [get_clocks clk_core] -hold 0.25

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Fix the test pins
# Functional mode holds scan and the synchronizer bypass off; shift mode holds both on.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Group the ports by interface
set point_inputs {pt0_valid pt0_data[*] pt1_valid pt1_data[*]}
set point_outputs {pt0_ready pt1_ready}
set brick_inputs {brk_in_valid brk_in_first brk_in_data[*] brk_out_ready}
set brick_outputs {brk_in_ready brk_out_valid brk_out_first brk_out_data[*]}
set register_inputs {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready}
lappend register_inputs s_axi_arvalid s_axi_araddr[*] s_axi_rready
set register_outputs {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready}
lappend register_outputs s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]

# Drive the clock pins
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_reg}]

# Drive the other inputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]

# Load the outputs
set_load 0.010 [get_ports [concat $point_outputs $brick_outputs]]
set_load 0.030 [get_ports $register_outputs]
set_load 0.010 [get_ports {scan_out[*]}]

# Limit fanout as the library does
set_max_fanout 8 [current_design]

# Limit the SRAM outputs' load
# The Liberty files of both SRAMs give A_DOUT a max_capacitance of 6.4e-14 pF, a value in farads
# written in their pF unit, which no wire meets. The constraints hold these pins to the intended
# 64 fF instead.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*_c2_bm_bist"]
set_max_capacitance 0.064 [get_pins -of_objects $sram_cells -filter "direction == output"]

# Count port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set register_edge [at_mean_arrival clk_reg]

if {$sdc_mode eq "func"} {

    # Camera point ports
    set_input_delay {*}$core_edge -max 3.3 [get_ports $point_inputs]
    set_input_delay {*}$core_edge -min 0.0 [get_ports $point_inputs]
    set_output_delay {*}$core_edge -max 3.3 [get_ports $point_outputs]
    set_output_delay {*}$core_edge -min 0.0 [get_ports $point_outputs]

    # Brick port
    set_input_delay {*}$core_edge -max 3.75 [get_ports $brick_inputs]
    set_input_delay {*}$core_edge -min 0.0 [get_ports $brick_inputs]
    set_output_delay {*}$core_edge -max 3.75 [get_ports $brick_outputs]
    set_output_delay {*}$core_edge -min 0.0 [get_ports $brick_outputs]

    # AXI4-Lite port
    set_input_delay {*}$register_edge -max 8.3 [get_ports $register_inputs]
    set_input_delay {*}$register_edge -min 0.0 [get_ports $register_inputs]
    set_output_delay {*}$register_edge -max 8.3 [get_ports $register_outputs]
    set_output_delay {*}$register_edge -min 0.0 [get_ports $register_outputs]

    # Bound the resets into their synchronizers
    # Both resets are asynchronous to the clocks and reach only the first synchronizer stage in this
    # mode, so each gets one period of its clock as a bound and no hold check.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
    set_max_delay $register_period -ignore_clock_latency -from [get_ports rst_reg_n]
    set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

} else {

    # Tester-driven ports
    # The tester drives and strobes every pin on the edge of its clock, resets included, because
    # test_mode bypasses the synchronizers.
    set core_inputs [concat $point_inputs $brick_inputs rst_core_n]
    set core_outputs [concat $point_outputs $brick_outputs]
    lappend register_inputs rst_reg_n
    set_input_delay {*}$core_edge -max 10.0 [get_ports $core_inputs]
    set_input_delay {*}$core_edge -min 0.0 [get_ports $core_inputs]
    set_output_delay {*}$core_edge -max 10.0 [get_ports $core_outputs]
    set_output_delay {*}$core_edge -min 0.0 [get_ports $core_outputs]
    set_input_delay {*}$register_edge -max 10.0 [get_ports $register_inputs]
    set_input_delay {*}$register_edge -min 0.0 [get_ports $register_inputs]
    set_output_delay {*}$register_edge -max 10.0 [get_ports $register_outputs]
    set_output_delay {*}$register_edge -min 0.0 [get_ports $register_outputs]
}

# Scan chains
# The tester owns the scan pins in shift mode, with a quarter of its period; in functional mode
# they carry only the chain ends and an idle input. The layout flow gives chains 0 to 14 the clk_core
# flops and chain 15 the clk_reg flops, so each chain's pins count from its own clock.
if {$sdc_mode eq "func"} {
    set scan_budget 4.0
} else {
    set scan_budget 10.0
}
set register_chain 15
set core_scan_inputs {}
set core_scan_outputs {}
foreach port [get_ports {scan_in[*]}] {
    if {[get_full_name $port] ne "scan_in\[$register_chain\]"} {
        lappend core_scan_inputs $port
    }
}
foreach port [get_ports {scan_out[*]}] {
    if {[get_full_name $port] ne "scan_out\[$register_chain\]"} {
        lappend core_scan_outputs $port
    }
}
set register_scan_input [get_ports "scan_in\[$register_chain\]"]
set register_scan_output [get_ports "scan_out\[$register_chain\]"]
set_input_delay {*}$core_edge -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$register_edge -max $scan_budget $register_scan_input
set_input_delay {*}$register_edge -min 0.0 $register_scan_input
set_output_delay {*}$register_edge -max $scan_budget $register_scan_output
set_output_delay {*}$register_edge -min 0.0 $register_scan_output
