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
    set db [ord::get_db]
    set block [ord::get_db_block]
    lassign [$anchor getLocation] x y
    set spares {}
    set inputs {}
    foreach master_name $kit {
        set kind [regsub {^sg13g2_} $master_name ""]
        set name "${prefix}spare_${kind}_[spare_number $prefix$kind]"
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
        set number [spare_number ${prefix}tie]
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "${prefix}spare_tie_$number"]
        set net [odb::dbNet_create $block "${prefix}spare_low_$number"]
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

    # Connect the supplies and legalize
    global_connect
    detailed_placement
    check_placement -verbose
    puts "spares: $count cells placed for [llength $::lanes] lanes and the register file"
}
