# Extraction of the routed wires

source flow/settings.tcl
set def_file $::env(EXTRACT_DEF)
set spef_prefix $::env(EXTRACT_SPEF)
puts "extract: $def_file into ${spef_prefix}_{[join [dict keys $corner_cap_scales] ,]}.spef"

# Read the routed layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file

# Extract with the technology LEF's cut resistances
foreach {layer ohms} $cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef_prefix.spef

# Write each corner's copy with its capacitance scale
set source [open $spef_prefix.spef]
set text [read $source]
close $source
dict for {corner scale} $corner_cap_scales {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled_text]} {
        error "extract: no '*C_UNIT 1 PF' line in $spef_prefix.spef"
    }
    set scaled [open ${spef_prefix}_$corner.spef w]
    puts -nonewline $scaled $scaled_text
    close $scaled
}
file delete $spef_prefix.spef
puts "extract: done"
