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

# Draw the die without the grid or instance names
# The supply straps cover the whole block at a small size, so only cells and signal wires are drawn.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
gui::fit
save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width $width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} -display_option {Misc/Labels true} $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
    error "picture: no $::env(PICTURE_PNG) written"
}
puts "picture: wrote $::env(PICTURE_PNG)"
exit
