# Macro placement

source flow/settings.tcl
read_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Find the SRAMs in bank order
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$inst getName] $inst]
    }
}
set macros [lmap entry [lsort -dictionary -index 0 $macros] { lindex $entry 1 }]
set macro_count [llength $macros]
if {$macro_count == 0} {
    error "macros: the netlist holds no macro"
}
set master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# The low-power derivative holds two SRAMs for each bank, placed by flow/macros_pairs.tcl
if {$macros_per_bank == 2} {
    source flow/macros_pairs.tcl
    exit
}

# Derive the channel height from the core height
# Each column holds ceil(N/2) rows. Rows pair up round a lane channel, and pairs are parted by a gap.
set rows [expr {($macro_count + 1) / 2}]
set channels [expr {($rows + 1) / 2}]
set gaps [expr {$channels - 1}]
set core_height [expr {$core_y1 - $core_y0}]
set channel_height [expr {($core_height - $rows * $macro_height - $gaps * $macro_pair_gap) / $channels}]
set spine_width [expr {$core_x1 - $core_x0 - $macro_west_offset - 2 * $macro_width}]
puts [format "macros: %d SRAMs in %d rows, lane channels %.1f um, spine %.1f um" \
    $macro_count $rows $channel_height $spine_width]
if {$channel_height < 60 || $spine_width < 300} {
    error "macros: the core is too small for two columns of $rows rows"
}

# Place the two columns
# Even rows from the north face south (R0 puts the pins on the bottom edge) and odd rows face north,
# so that each pair of rows faces one lane channel.
set west_x [expr {$core_x0 + round($macro_west_offset / $site_width) * $site_width}]
set east_x [expr {$core_x0 + floor(($core_x1 - $core_x0 - $macro_width) / $site_width) * $site_width}]
set row_tops {}
set top $core_y1
for {set row 0} {$row < $rows} {incr row} {
    set bottom [expr {$top - $macro_height}]
    set snapped [expr {$core_y0 + round(($bottom - $core_y0) / $row_height) * $row_height}]
    lappend row_tops [list $snapped [expr {$row % 2 == 0 ? "R0" : "MX"}]]
    set top [expr {$bottom - ($row % 2 == 0 ? $channel_height : $macro_pair_gap)}]
}
set index 0
foreach inst $macros {
    set column [expr {$index / $rows}]
    set row [expr {$index % $rows}]
    lassign [lindex $row_tops $row] y orientation
    set x [expr {$column == 0 ? $west_x : $east_x}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    incr index
}

# Remove the rows under the macros
cut_rows -halo_width_x $macro_halo_sides -halo_width_y $macro_halo_pins

# Block placement round each macro
# The halo is wider on the back and sides than on the pin edge.
proc block_box {x0 y0 x1 y1} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu - $macro_halo_sides}]
    set x1 [expr {double([$box xMax]) / $dbu + $macro_halo_sides}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {[$inst getOrient] eq "R0"} {
        set y0 [expr {$y0 - $macro_halo_pins}]
        set y1 [expr {$y1 + $macro_halo_back}]
    } else {
        set y0 [expr {$y0 - $macro_halo_back}]
        set y1 [expr {$y1 + $macro_halo_pins}]
    }
    block_box [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]
}

# Block the gaps between back-to-back rows
# Cells there would sit between two obstructions with no pins to serve.
for {set row 1} {$row + 1 < $rows} {incr row 2} {
    set upper_bottom [lindex $row_tops $row 0]
    set lower_top [expr {[lindex $row_tops [expr {$row + 1}] 0] + $macro_height}]
    foreach x [list $west_x $east_x] {
        block_box [expr {max($x - $macro_halo_sides, $core_x0)}] $lower_top \
            [expr {min($x + $macro_width + $macro_halo_sides, $core_x1)}] $upper_bottom
    }
}

# Report and save
foreach inst $macros {
    set box [$inst getBBox]
    puts [format "macros: %-40s %-3s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
write_stage 2_macros
