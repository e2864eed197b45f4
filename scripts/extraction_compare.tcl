# Extraction comparison

source flow/settings.tcl
set corner $::env(COMPARE_CORNER)
set model $::env(COMPARE_MODEL)
set database $::env(COMPARE_DB)
set out $::env(COMPARE_OUT)
set count [expr {[info exists ::env(COMPARE_COUNT)] ? $::env(COMPARE_COUNT) : 100}]
file mkdir [file dirname $out]
puts "extraction_compare: $model parasitics at the $corner corner on $database"

# Read one corner
# Sign-off times each corner in a session of its own, so this script does too.
set side [dict get {slow max fast min} $corner]
foreach lib [dict get [list slow $slow_libs fast $fast_libs] $corner] {
    read_liberty $lib
}
read_db $database

# Load the parasitics
# before: the router's extractor with setRC.tcl's cut resistances and no corner scale, as the flow
# extracted up to this release; router: the router's extractor with the LEF's cut resistances and
# the corner's scale; flow: the flow's extraction now; signoff: sign-off's own SPEF of the corner.
switch $model {
    before {
        source $platform/setRC.tcl
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out.spef
        read_spef $out.spef
    }
    router {
        foreach {layer ohms} $cut_resistances {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out.spef
        set source [open $out.spef]
        set text [read $source]
        close $source
        regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $corner_cap_scales $corner] PF" text
        set scaled [open $out.spef w]
        puts -nonewline $scaled $text
        close $scaled
        read_spef $out.spef
    }
    flow {
        extract_routed $out $corner
    }
    signoff {
        set spef_file [lindex [glob $::env(COMPARE_SPEF_DIR)/*[string range $corner 0 2]*.spef] 0]
        puts "extraction_compare: reading $spef_file"
        read_spef $spef_file
    }
    default {
        error "extraction_compare: unknown model $model, expected before, router, flow or signoff"
    }
}

# Read the functional mode after the tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_worst_slack -$side -digits 4

# Report the endpoints
# Without a list, the worst endpoints of this model are reported, with the nets along their paths.
if {[info exists ::env(COMPARE_ENDPOINTS)] && $::env(COMPARE_ENDPOINTS) ne ""} {
    set source [open $::env(COMPARE_ENDPOINTS)]
    set names [split [string trim [read $source]] "\n"]
    close $source
    set pins {}
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            error "extraction_compare: endpoint $name not found"
        }
        lappend pins $pin
    }
    puts "extraction_compare: [llength $pins] endpoints from $::env(COMPARE_ENDPOINTS)"
    report_checks -path_delay $side -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 \
        -format end -digits 4 > $out.ends
    report_checks -path_delay $side -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 \
        -fields {nets} -digits 4 > $out.paths
} else {
    report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -format end -digits 4 > $out.ends
    report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -fields {nets} -digits 4 > $out.paths
}
puts "extraction_compare: wrote $out.ends and $out.paths"
