# Pin placement

source flow/settings.tcl
read_stage 2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Order the ports of one interface
# Handshake pins come first in the order given, then the data bits from bit 0.
proc interface_pins {handshake data} {
    set names [lmap term [[ord::get_db_block] getBTerms] { $term getName }]
    set pins {}
    foreach name $handshake {
        if {$name in $names} {
            lappend pins $name
        }
    }
    set bits {}
    foreach name $names {
        if {[regexp "^[string map {[ \\\\[ ] \\\\]} $data]\\\[(\\d+)\\\]\$" $name -> bit]} {
            lappend bits [list $bit $name]
        }
    }
    foreach entry [lsort -integer -index 0 $bits] {
        lappend pins [lindex $entry 1]
    }
    return $pins
}

# Collect the north interfaces in the hub's order
set camera0 [interface_pins {pt0_valid pt0_ready} pt0_data]
set camera1 [interface_pins {pt1_valid pt1_ready} pt1_data]
set brick [concat \
    [interface_pins {brk_in_valid brk_in_ready brk_in_first} brk_in_data] \
    [interface_pins {brk_out_valid brk_out_ready brk_out_first} brk_out_data]]
set north [concat $camera0 $camera1 $brick]

# Collect the west interfaces
set axi_order {}
foreach channel {aw w b ar r} {
    foreach name [lsort [lmap term [$block getBTerms] { $term getName }]] {
        if {[string match s_axi_${channel}* $name] && ![regexp {\[} $name]} {
            lappend axi_order $name
        }
    }
}
set axi {}
foreach name $axi_order {
    if {[string match *valid $name] || [string match *ready $name]} {
        lappend axi $name
    }
}
foreach name $axi_order {
    if {$name ni $axi} {
        lappend axi $name
    }
}
foreach field {awaddr wdata wstrb bresp araddr rdata rresp} {
    lappend axi {*}[interface_pins {} s_axi_$field]
}
set clocking {clk_reg rst_reg_n clk_core rst_core_n}
set scan [concat {scan_en test_mode} [interface_pins {} scan_in] [interface_pins {} scan_out]]
set west_upper [concat $axi $clocking]

# Check that every port has a place
set placed [concat $north $west_upper $scan]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$term getName] ni $placed} {
        error "pins: port [$term getName] belongs to no interface"
    }
}

# Find the spine and the west lane channels from the macros
set west_column {}
set west_edge $die_width
set east_edge 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set west_edge [expr {min($west_edge, double([$box xMin]) / $dbu)}]
    set east_edge [expr {max($east_edge, double([$box xMax]) / $dbu)}]
    lappend west_column [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$box xMin]]
}
set west_x [lindex [lsort -real -index 2 $west_column] 0 2]
set west_column [lsort -real -decreasing -index 0 [lsearch -all -inline -index 2 $west_column $west_x]]
# The spine lies between the west and east columns; a middle column under it does not bound it.
set east_x 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set east_x [expr {max($east_x, [[$inst getBBox] xMin])}]
    }
}
set spine_west 0
set spine_east $die_width
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] == $west_x} {
        set spine_west [expr {max($spine_west, double([$box xMax]) / $dbu)}]
    } elseif {[$box xMin] == $east_x} {
        set spine_east [expr {min($spine_east, double([$box xMin]) / $dbu)}]
    }
}
set channels {}
for {set row 0} {$row + 1 < [llength $west_column]} {incr row} {
    set upper_bottom [lindex $west_column $row 0]
    set lower_top [lindex $west_column [expr {$row + 1}] 1]
    if {$upper_bottom - $lower_top > 2 * $macro_pair_gap} {
        lappend channels [expr {($upper_bottom + $lower_top) / 2}]
    }
}
if {[llength $channels] < 2} {
    error "pins: found [llength $channels] lane channels in the west column, and need two"
}

# Place one row of pins round a centre
proc place_row {names edge centre pitch layer} {
    set count [llength $names]
    set start [expr {$centre - ($count - 1) * $pitch / 2.0}]
    set index 0
    foreach name $names {
        set offset [expr {$start + $index * $pitch}]
        if {$edge eq "north"} {
            set location [list [expr {round($offset / 0.48) * 0.48}] $::die_height]
        } else {
            set location [list 0 [expr {round($offset / 0.42) * 0.42}]]
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Place the north pins over their units
# Voxelizer 0, voxelizer 1 and the brick engine take the spine's thirds from west to east.
set third [expr {($spine_east - $spine_west) / 3.0}]
place_row $camera0 north [expr {$spine_west + 0.5 * $third}] $north_pin_pitch $north_pin_layer
place_row $camera1 north [expr {$spine_west + 1.5 * $third}] $north_pin_pitch $north_pin_layer
place_row $brick north [expr {$spine_west + 2.5 * $third}] $north_pin_pitch $north_pin_layer

# Place the west pins beside the first two lane channels
# The register port and the clocks face lane channel 1 and the scan pins lane channel 2, so their
# wires run east through the channels into the spine.
place_row [lreverse $west_upper] west [lindex $channels 0] $west_pin_pitch $west_pin_layer
place_row [lreverse $scan] west [lindex $channels 1] $west_pin_pitch $west_pin_layer

# Report and save
puts [format "pins: %d north, %d west; spine %.1f to %.1f um, lane channels at %s um" \
    [llength $north] [expr {[llength $west_upper] + [llength $scan]}] $spine_west $spine_east \
    [lmap centre $channels { format %.1f $centre }]]
write_stage 3_pins
