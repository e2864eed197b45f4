# Layout picture
# The picture is drawn in the layout viewer's window, offscreen, so that each SRAM can carry a label
# with its bank.

source flow/settings.tcl

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Label each SRAM with its bank, in a size that follows the picture's width
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set label_size [expr {max(8, round($width * 0.022))}]
set labels 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {^bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "picture: cannot read the bank of [$inst getName]"
    }
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -anchor center -color black -size $label_size "bank $bank SRAM"
    incr labels
}
puts "picture: $labels SRAMs labelled"

# Highlight the cells and nets of a change
# PICTURE_HIGHLIGHT names a file of 'inst NAME' and 'net NAME' lines. The cells go into the first
# highlight group and the nets into the second; with PICTURE_WIRES=0 the other signal wires are not
# drawn, so that the change stands out over the cells.
set highlighted 0
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
    set stream [open $::env(PICTURE_HIGHLIGHT)]
    foreach line [split [read $stream] "\n"] {
        if {![regexp {^(inst|net) (\S+)$} $line -> kind name]} {
            continue
        }
        # Each escaped bracket of a name becomes two single-character wildcards of the pattern
        set pattern [string map {"\\\[" "??" "\\\]" "??" "[" "?" "]" "?"} $name]
        set type [expr {$kind eq "inst" ? "Inst" : "Net"}]
        set group [expr {$kind eq "inst" ? 0 : 1}]
        if {[select -type $type -name $pattern -highlight $group] == 0} {
            error "picture: no $kind $name in the layout"
        }
        incr highlighted
    }
    close $stream
    puts "picture: $highlighted cells and nets highlighted"
}
set wires [expr {[info exists ::env(PICTURE_WIRES)] ? $::env(PICTURE_WIRES) : 1}]

# Draw the die without the grid or instance names
# The supply straps cover the whole block at a small size, so only cells and signal wires are drawn.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
gui::fit
save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width $width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} -display_option {Misc/Labels true} \
    -display_option [list Nets/Signal [expr {$wires ? "true" : "false"}]] \
    -display_option [list Nets/Clock [expr {$wires ? "true" : "false"}]] $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
    error "picture: no $::env(PICTURE_PNG) written"
}
puts "picture: wrote $::env(PICTURE_PNG)"
exit
