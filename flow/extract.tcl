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

# Add the metal fill
# EXTRACT_FILL names a list of fill boxes. With EXTRACT_FILL_KIND = ground (the default) they are
# added to a ground net of their own, so that their coupling counts as capacitance to ground;
# floating fill couples less, so this bounds the effect of the fill. With EXTRACT_FILL_KIND = fill
# they are added as the database's own fill shapes, as a DEF's FILLS section gives them.
# EXTRACT_WRITE_DEF, if set, names a DEF written after the fill is added.
if {[info exists ::env(EXTRACT_FILL)] && $::env(EXTRACT_FILL) ne ""} {
    set kind ground
    if {[info exists ::env(EXTRACT_FILL_KIND)] && $::env(EXTRACT_FILL_KIND) ne ""} {
        set kind $::env(EXTRACT_FILL_KIND)
    }
    set block [ord::get_db_block]
    if {$kind eq "ground"} {
        set fill_net [odb::dbNet_create $block FILL]
        $fill_net setSpecial
        $fill_net setSigType GROUND
        set fill_wire [odb::dbSWire_create $fill_net ROUTED]
    } elseif {$kind ne "fill"} {
        error "extract: EXTRACT_FILL_KIND is '$kind', not ground or fill"
    }
    set fill_list $::env(EXTRACT_FILL)
    set source [open $fill_list]
    set count 0
    while {[gets $source line] >= 0} {
        lassign $line layer x0 y0 x1 y1
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL" || $tech_layer eq ""} {
            error "extract: no layer $layer in the technology"
        }
        if {$kind eq "ground"} {
            odb::dbSBox_create $fill_wire $tech_layer $x0 $y0 $x1 $y1 STRIPE
        } else {
            odb::dbFill_create $block 0 0 $tech_layer $x0 $y0 $x1 $y1
        }
        incr count
    }
    close $source
    if {$count == 0} {
        error "extract: no fill boxes in $fill_list"
    }
    puts "extract: $count fill boxes added as $kind"
}
if {[info exists ::env(EXTRACT_WRITE_DEF)] && $::env(EXTRACT_WRITE_DEF) ne ""} {
    write_def $::env(EXTRACT_WRITE_DEF)
    puts "extract: wrote $::env(EXTRACT_WRITE_DEF)"
}

# Extract with the technology LEF's cut resistances
foreach {layer ohms} $cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef_prefix.spef

# Write each corner's copy with its capacitance scale
# EXTRACT_PLAIN_UNIT = 1 writes the scaled values under a unit of 1 PF, as the hand-off views have them.
set corner_arguments [lmap {corner scale} $corner_cap_scales { string cat $corner = $scale }]
if {[info exists ::env(EXTRACT_PLAIN_UNIT)] && $::env(EXTRACT_PLAIN_UNIT) eq "1"} {
    lappend corner_arguments --plain
}
puts [exec python3 flow/spef_corners.py $spef_prefix.spef $spef_prefix {*}$corner_arguments]
file delete $spef_prefix.spef
puts "extract: done"
