# Spare cells for the rounding ECO

set block [ord::get_db_block]
set spare_tie_fanout 8

# Find the driver of a net
proc spare_net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

# Find the lanes by their bias ties
# Each lane keeps a tie named round_bias_tie, and its fold module keeps the net round_select and
# the fraction rows of its final adder.
set lanes {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*\.)round_bias_tie$} [$inst getName] -> prefix]} {
        lappend lanes $prefix
    }
}
set selects [dict create]
foreach net [$block getNets] {
    if {[string match *round_select [$net getName]]} {
        foreach prefix $lanes {
            if {[string first $prefix [$net getName]] == 0} {
                dict lappend selects $prefix $net
            }
        }
    }
}
if {[llength $lanes] == 0} {
    error "spares: no round_bias_tie found"
}

# List the tie test's kit of one lane
# A fraction column whose carry row is a constant needs no XOR. The tie test takes AND cells of
# up to four inputs, then one AND over their outputs. The bias gets a high tie.
proc lane_kit {fold} {
    set block [ord::get_db_block]
    set terms 0
    set xors 0
    while {[$block findNet "${fold}sum_row\\\[$terms\\\]"] ne "NULL"} {
        if {[$block findNet "${fold}carry_row\\\[$terms\\\]"] ne "NULL"} {
            incr xors
        }
        incr terms
    }
    if {$terms == 0} {
        error "spares: the fraction rows of ${fold} are not kept"
    }
    set kit [lrepeat $xors sg13g2_xor2_1]
    set groups 0
    for {set first 0} {$first < $terms} {incr first 4} {
        set size [expr {min(4, $terms - $first)}]
        if {$size > 1} {
            lappend kit sg13g2_and${size}_1
        }
        incr groups
    }
    if {$groups > 4} {
        error "spares: ${fold} has $terms fraction columns, more than the tie test takes"
    }
    if {$groups > 1} {
        lappend kit sg13g2_and${groups}_1
    }
    lappend kit sg13g2_tiehi
    return $kit
}

# Number the spares of a kind
set spare_numbers [dict create]
proc spare_number {key} {
    dict incr ::spare_numbers $key
    return [expr {[dict get $::spare_numbers $key] - 1}]
}

# Place a kit beside an anchor cell with its inputs tied low
# The spares and their ties keep the anchor's place until legalization, which sets them into the
# nearest free sites.
proc place_kit {prefix anchor kit} {
    return [place_kit_at $prefix {*}[$anchor getLocation] $kit spare]
}

# Place a kit at a point with its inputs tied low
proc place_kit_at {prefix x y kit stem} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set spares {}
    set inputs {}
    foreach master_name $kit {
        set kind [regsub {^sg13g2_} $master_name ""]
        set name "${prefix}${stem}_${kind}_[spare_number $prefix$stem$kind]"
        set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend spares $inst
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                lappend inputs $term
            }
        }
    }
    set ties 0
    for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout} {
        set number [spare_number ${prefix}${stem}tie]
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "${prefix}${stem}_tie_$number"]
        set net [odb::dbNet_create $block "${prefix}${stem}_low_$number"]
        [$tie findITerm L_LO] connect $net
        foreach term [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
            $term connect $net
        }
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend spares $tie
        $net setDoNotTouch 1
        incr ties
    }

    # Keep the spares once they are wired
    foreach inst $spares {
        $inst setDoNotTouch 1
    }
    return [expr {[llength $kit] + $ties}]
}

# Find the sign of a lane's integer sum before the increment
proc lane_sign {fold} {
    set block [ord::get_db_block]
    set width 0
    while {[$block findNet "${fold}integer_sum\\\[$width\\\]"] ne "NULL"} {
        incr width
    }
    if {$width == 0} {
        error "spares: ${fold}integer_sum is not kept"
    }
    return [$block findNet "${fold}integer_sum\\\[[expr {$width - 1}]\\\]"]
}

# Keep the nets that the ECO reads and the driver that it rewires
# Repair may buffer these nets but must not rebuild them. round_select itself drives the whole
# integer select and needs buffers, so only its driver is kept, which keeps the name on its side.
proc keep_lane_nets {fold driver} {
    set block [ord::get_db_block]
    $driver setDoNotTouch 1
    set kept 0
    foreach row {sum_row carry_row} {
        for {set column 0} {[$block findNet "${fold}sum_row\\\[$column\\\]"] ne "NULL"} {incr column} {
            set net [$block findNet "${fold}${row}\\\[$column\\\]"]
            if {$net ne "NULL"} {
                $net setDoNotTouch 1
                incr kept
            }
        }
    }
    [lane_sign $fold] setDoNotTouch 1
    return [incr kept]
}

# Keep each lane's nets before placement
# Timing-driven placement already repairs the netlist, so the nets are kept before it starts.
set spare_anchors {}
foreach prefix $lanes {
    if {![dict exists $selects $prefix] || [llength [dict get $selects $prefix]] != 1} {
        set found [lmap net [expr {[dict exists $selects $prefix] ? [dict get $selects $prefix] : {}}] { $net getName }]
        error "spares: lane $prefix needs exactly one round_select net, found [llength $found]: $found"
    }
    set select [dict get $selects $prefix]
    set fold [regsub {round_select$} [$select getName] ""]
    set driver [spare_net_driver $select]
    if {$driver eq "NULL"} {
        error "spares: [$select getName] has no driver"
    }
    set kept [keep_lane_nets $fold $driver]
    lappend spare_anchors [list $prefix $select [lane_kit $fold]]
    lappend spare_anchors [list $prefix [lane_sign $fold] {sg13g2_nor2b_1 sg13g2_or2_1}]
    puts "spares: $kept nets and the driver [$driver getName] kept for $prefix"
}

# Find the register that drives the ID register's revision bits
# The revision field is a constant of the read multiplexer, so a change of it needs an address
# decode and one OR gate for each bit that turns on.
set read_port [$block findBTerm "s_axi_rdata\[8\]"]
if {$read_port eq "NULL"} {
    error "spares: no port s_axi_rdata\[8\]"
}
set driver [spare_net_driver [$read_port getNet]]
while {$driver ne "NULL" && [string match sg13g2_buf* [[$driver getMaster] getName]]} {
    set driver [spare_net_driver [[$driver findITerm A] getNet]]
}
if {$driver eq "NULL" || ![string match sg13g2_*df* [[$driver getMaster] getName]]} {
    error "spares: no register drives s_axi_rdata\[8\]"
}
regexp {^(.*\.)[^.]*$} [$driver getName] -> register_prefix
lappend spare_anchors [list $register_prefix [[$driver findITerm Q] getNet] {sg13g2_nor4_1 sg13g2_and3_1 sg13g2_or2_1}]

# General spares for changes not yet known
# A kit holds the common functions, with two drives of buffer and a scan flop, and the kits make
# about 1% of the logic cells, spread over the placed logic by its density.
# The spare flop's clock, data, scan and reset inputs are tied low: it holds 0 and no clock reaches
# it. It is left free of dont_touch until the clock tree is built, since a dont_touch flop stops the
# tree builder, and the scan chains leave it out.
set general_kit {sg13g2_inv_1 sg13g2_buf_1 sg13g2_buf_4 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1
    sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_sdfrbpq_1}
set general_share 0.01
set general_logic_cells [llength [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getType] eq "CORE" ? $inst : [continue]}
}]]
set general_kits [expr {max(1, round($general_share * $general_logic_cells / [llength $general_kit]))}]

# Name the unit of a register: a lane, queue, voxelizer or skid buffer, or a top-level unit
proc spare_unit {name} {
    if {[regexp {^((bank|camera)\\?\[[0-9]+\\?\]\.u_[a-z]+)\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
        return $unit
    }
    return ""
}

# Split weighted points into clusters by Lloyd's method from spread seeds, and return the centres
# Each point is {x y weight}.
proc spare_clusters {points count} {
    set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
    set total 0
    foreach point $points {
        incr total [lindex $point 2]
    }
    set centres {}
    set running 0
    set k 0
    foreach point $points {
        incr running [lindex $point 2]
        while {$k < $count && $running >= ($k + 0.5) * $total / $count} {
            lappend centres [lrange $point 0 1]
            incr k
        }
    }
    for {set round 0} {$round < 30} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y weight
            set best 0
            set best_distance Inf
            set k 0
            foreach centre $centres {
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
                incr k
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $weight * $x}] [expr {$sy + $weight * $y}] [expr {$n + $weight}]]
        }
        set moved {}
        foreach sum $sums centre $centres {
            lassign $sum sx sy n
            lappend moved [expr {$n > 0 ? [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]] : $centre}]
        }
        if {$moved eq $centres} {
            break
        }
        set centres $moved
    }
    return $centres
}

# Place the general kits after global placement
# The kits stand at the centres of as many clusters of the placed logic cells, counted in bins of
# 20 um, so that they follow the logic: a lane's multiplier gets more of them than its registers
# alone would give. Each kit takes the name of the unit whose register lies nearest to it.
proc place_general_spares {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bin [expr {20 * $dbu}]
    set bins [dict create]
    set registers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match *spare_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        dict incr bins "[expr {$x / $bin}] [expr {$y / $bin}]"
        if {[$master isSequential]} {
            set unit [spare_unit [$inst getName]]
            if {$unit ne ""} {
                lappend registers [list $x $y $unit]
            }
        }
    }
    set points {}
    dict for {key weight} $bins {
        lassign $key bx by
        lappend points [list [expr {$bx * $bin + $bin / 2}] [expr {$by * $bin + $bin / 2}] $weight]
    }

    set count 0
    set kits 0
    set centres [spare_clusters $points $::general_kits]
    set kit_units [dict create]
    foreach centre $centres {
        lassign $centre x y
        set unit ""
        set best Inf
        foreach register $registers {
            set distance [expr {abs($x - [lindex $register 0]) + abs($y - [lindex $register 1])}]
            if {$distance < $best} {
                set best $distance
                set unit [lindex $register 2]
            }
        }
        incr count [place_kit_at "${unit}." $x $y $::general_kit spare_gen]
        dict incr kit_units $unit
        puts [format "spares: general kit %d of %s at %.1f %.1f um" $kits $unit \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr kits
    }
    dict for {unit number} $kit_units {
        puts "spares: $number general kits in $unit"
    }

    # Free the spare flops for the tree builder
    foreach inst [$block getInsts] {
        if {[string match *spare_gen_sdf* [$inst getName]]} {
            $inst setDoNotTouch 0
        }
    }

    # Measure how far each register and each logic bin is from its nearest kit
    set distances {}
    foreach register $registers {
        lassign $register x y
        set best Inf
        foreach centre $centres {
            set best [expr {min($best, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
        }
        lappend distances [expr {$best / $dbu}]
    }
    set distances [lsort -real $distances]
    set pitch {}
    foreach centre $centres {
        set best Inf
        foreach other $centres {
            if {$other ne $centre} {
                set best [expr {min($best, abs([lindex $centre 0] - [lindex $other 0]) + abs([lindex $centre 1] - [lindex $other 1]))}]
            }
        }
        lappend pitch [expr {$best / $dbu}]
    }
    set pitch [lsort -real $pitch]
    puts [format "spares: %d general kits of %d cells, %d cells with their ties, for %d logic cells (%.2f%%)" \
        $kits [llength $::general_kit] $count $::general_logic_cells [expr {100.0 * $kits * [llength $::general_kit] / $::general_logic_cells}]]
    puts [format "spares: register to nearest general kit, median %.1f um, 95th percentile %.1f um, largest %.1f um (Manhattan)" \
        [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances [expr {int(0.95 * [llength $distances])}]] [lindex $distances end]]
    puts [format "spares: general kit to nearest general kit, median %.1f um, smallest %.1f um, largest %.1f um (Manhattan)" \
        [lindex $pitch [expr {[llength $pitch] / 2}]] [lindex $pitch 0] [lindex $pitch end]]
    return $count
}

# Place the kits after global placement
# A lane's tie test goes beside the fraction adder's carry, which sits by the rows. The two cells
# of the new select go beside the driver of the integer sum's sign, the select's latest input,
# which also sits by the select's loads. The register file's kit goes beside the register.
proc place_spares {} {
    set count 0
    foreach anchor $::spare_anchors {
        lassign $anchor prefix net kit
        set driver [spare_net_driver $net]
        set placed [place_kit $prefix $driver $kit]
        incr count $placed
        puts "spares: $placed cells beside [$driver getName]"
    }

    incr count [place_general_spares]

    # Connect the supplies and legalize
    global_connect
    detailed_placement
    check_placement -verbose
    puts "spares: $count cells placed for [llength $::lanes] lanes and the register file"
}
