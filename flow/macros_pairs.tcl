# Macro placement of the low-power derivative

# Pair the SRAMs by bank
# flow/macros.tcl sources this file when each bank holds two SRAMs.
set banks [dict create]
foreach inst $macros {
    if {![regexp {^bank\\?\[(\d+)\\?\]\.u_lane\.memory\.memory_(hi|lo)$} [$inst getName] -> bank half]} {
        error "macros: [$inst getName] is no bank's upper or lower SRAM"
    }
    dict set banks $bank $half $inst
}
set bank_count [dict size $banks]
set middle_banks [expr {$bank_count - 2 * $macro_side_banks}]
if {$macro_count != 2 * $bank_count || $middle_banks < 0 || $middle_banks > $macro_side_banks} {
    error "macros: $macro_count SRAMs in $bank_count banks do not fit $macro_side_banks banks a side column"
}

# Derive the channel height from the side columns
set core_height [expr {$core_y1 - $core_y0}]
set channel_height [expr {($core_height - 2 * $macro_side_banks * $macro_height \
    - ($macro_side_banks - 1) * $macro_pair_gap) / $macro_side_banks}]
set west_x [expr {$core_x0 + round($macro_west_offset / $site_width) * $site_width}]
set east_x [expr {$core_x0 + floor(($core_x1 - $core_x0 - $macro_width) / $site_width) * $site_width}]
set spine_width [expr {$east_x - $west_x - $macro_width}]
set middle_x [expr {$core_x0 + round((($west_x + $east_x) / 2.0 - $core_x0) / $site_width) * $site_width}]
set middle_gap [expr {$middle_x - $west_x - $macro_width}]
set middle_height [expr {$middle_banks * (2 * $macro_height + $channel_height) + max(0, $middle_banks - 1) * $macro_pair_gap}]
puts [format "macros: %d SRAMs in %d banks, %d in each side column and %d in the middle; lane channels %.1f um, spine %.1f um, middle column %.1f um high with %.1f um beside it" \
    $macro_count $bank_count $macro_side_banks $middle_banks $channel_height $spine_width $middle_height $middle_gap]
if {$channel_height < 60 || $spine_width < 300 || $middle_gap < 200} {
    error "macros: the core is too small for $macro_side_banks banks a side column"
}

# Snap a macro's y to the nearest row that keeps it inside the core
proc row_y {y} {
    set y [expr {$::core_y0 + round(($y - $::core_y0) / $::row_height) * $::row_height}]
    while {$y + $::macro_height > $::core_y1 + 1e-6} {
        set y [expr {$y - $::row_height}]
    }
    while {$y < $::core_y0 - 1e-6} {
        set y [expr {$y + $::row_height}]
    }
    return $y
}

# Place one bank's pair with its upper macro's top at a given y
# The upper macro faces south (R0) and the lower one north (MX), so that both face the bank's lane
# channel between them and their equal pins lie across it from each other.
set pair_boxes {}
proc place_pair {bank x top} {
    set upper [dict get $::banks $bank hi]
    set lower [dict get $::banks $bank lo]
    set upper_y [row_y [expr {$top - $::macro_height}]]
    set lower_y [row_y [expr {$upper_y - $::macro_height - $::channel_height}]]
    place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation R0 -exact
    place_macro -macro_name [$lower getName] -location [list $x $lower_y] -orientation MX -exact
    $upper setPlacementStatus LOCKED
    $lower setPlacementStatus LOCKED
    lappend ::pair_boxes [list $x $lower_y [expr {$upper_y + $::macro_height}]]
}

# Side columns from the north, then the middle column down to the south edge
# The side columns against the core's west and east edges hold macro_side_banks banks each, and
# the other banks stand in a middle column against the core's south edge, under the spine
# (Almada-TSDF specification, Floorplan of the low-power derivative).
set bank_pitch [expr {2 * $macro_height + $channel_height + $macro_pair_gap}]
set bank 0
foreach x [list $west_x $east_x] {
    if {$x == $east_x} {
        # The middle banks come between the columns' banks, in bank order
        set top [expr {$core_y0 + $middle_height}]
        for {set index 0} {$index < $middle_banks} {incr index} {
            place_pair $bank $middle_x $top
            set top [expr {$top - $bank_pitch}]
            incr bank
        }
    }
    set top $core_y1
    for {set index 0} {$index < $macro_side_banks} {incr index} {
        place_pair $bank $x $top
        set top [expr {$top - $bank_pitch}]
        incr bank
    }
}

# Remove the rows under the macros
cut_rows -halo_width_x $macro_halo_sides_pairs -halo_width_y $macro_halo_pins

# Block placement round each macro
# The halo is wider on the back and sides than on the pin edge.
proc block_box {x0 y0 x1 y1} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu - $macro_halo_sides_pairs}]
    set x1 [expr {double([$box xMax]) / $dbu + $macro_halo_sides_pairs}]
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

# Block the gaps between the backs of neighbouring banks
# Cells there would sit between two obstructions with no pins to serve.
foreach first $pair_boxes {
    foreach second $pair_boxes {
        lassign $first x0 bottom0 top0
        lassign $second x1 bottom1 top1
        if {$x0 == $x1 && $bottom0 > $top1 && $bottom0 - $top1 < 2 * $macro_pair_gap} {
            block_box [expr {max($x0 - $macro_halo_sides_pairs, $core_x0)}] $top1 \
                [expr {min($x0 + $macro_width + $macro_halo_sides_pairs, $core_x1)}] $bottom0
        }
    }
}

# Report and save
foreach inst $macros {
    set box [$inst getBBox]
    puts [format "macros: %-40s %-3s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
write_stage 2_macros
