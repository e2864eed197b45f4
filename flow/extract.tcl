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

# Add the metal fill as grounded shapes
# Sign-off extracts without fill. EXTRACT_FILL names a list of the fill boxes, which are added to a
# ground net of their own, so that their coupling counts as capacitance to ground. Floating fill
# couples less, so this bounds the effect of the fill.
if {[info exists ::env(EXTRACT_FILL)] && $::env(EXTRACT_FILL) ne ""} {
    set fill_net [odb::dbNet_create [ord::get_db_block] FILL]
    $fill_net setSpecial
    $fill_net setSigType GROUND
    set fill_wire [odb::dbSWire_create $fill_net ROUTED]
    set source [open $::env(EXTRACT_FILL)]
    set count 0
    while {[gets $source line] >= 0} {
        lassign $line layer x0 y0 x1 y1
        odb::dbSBox_create $fill_wire [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
        incr count
    }
    close $source
    puts "extract: $count fill boxes added as ground"
}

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
