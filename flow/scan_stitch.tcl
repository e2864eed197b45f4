# Scan chain stitching

source flow/settings.tcl
read_stage 6_place 1

set block [ord::get_db_block]

# Find the net on a cell's input that a buffer, inverter or clock gate passes on
proc through_input {inst} {
    foreach pin {CLK A} {
        set term [$inst findITerm $pin]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            return [$term getNet]
        }
    }
    return NULL
}

# Find the driving cell of a net
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

# Trace a net back through buffers and clock gates to its input port
proc root_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [$term getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [through_input $driver]
    }
    return ""
}

# List the cell inputs on a net
proc net_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    return $loads
}

# Remove the buffers and ties left without loads behind a net
proc remove_dead_drivers {net} {
    if {[llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|tie)} [[$driver getMaster] getName]]} {
        return 0
    }
    set input [through_input $driver]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set removed 1
    if {$input ne "NULL"} {
        incr removed [remove_dead_drivers $input]
    }
    return $removed
}

# Give a grid point's position along a Hilbert curve
proc hilbert_index {size x y} {
    set index 0
    for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Collect the scan flops by clock port
# Spare flops have their clock tied low and join no chain until a change takes them into use.
set flops [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match *spare_gen_sdf* [$inst getName]]} {
        incr spare_flops
        continue
    }
    set clock [root_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "scan_stitch: no clock port found for [$inst getName]"
    }
    dict lappend flops $clock $inst
}
puts "scan_stitch: $spare_flops spare flops left out of the chains"
set total 0
dict for {clock members} $flops {
    puts "scan_stitch: [llength $members] flops on $clock"
    incr total [llength $members]
}

# Find the reset synchronizer first stages
# A first stage samples a reset port of design.json and feeds only its second stage. It is kept in
# front of that stage, so that no chain ends on it and its output reaches no other flop.
set reset_ports [reset_ports]
set followers [dict create]
foreach inst [concat {*}[dict values $flops]] {
    set data_net [[$inst findITerm D] getNet]
    if {$data_net eq "NULL" || [root_port $data_net] ni $reset_ports} {
        continue
    }
    set data_loads {}
    foreach term [net_loads [[$inst findITerm Q] getNet]] {
        if {[[$term getMTerm] getName] ne "SCD" || [$term getInst] ne $inst} {
            lappend data_loads $term
        }
    }
    if {[llength $data_loads] != 1 || [[[lindex $data_loads 0] getMTerm] getName] ne "D"} {
        error "scan_stitch: the reset stage [$inst getName] feeds more than its second stage"
    }
    set next [[lindex $data_loads 0] getInst]
    if {[root_port [[$next findITerm CLK] getNet]] ne [root_port [[$inst findITerm CLK] getNet]]} {
        error "scan_stitch: the reset stages [$inst getName] and [$next getName] have different clocks"
    }
    dict set followers $inst $next
    puts "scan_stitch: reset stage [$inst getName] kept ahead of [$next getName]"
}
if {[dict size $followers] != [llength $reset_ports]} {
    error "scan_stitch: found [dict size $followers] reset synchronizers for [llength $reset_ports] reset ports"
}

# Share the chains between the clocks by flop count
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count != $scan_chains} {
    error "scan_stitch: the block has $chain_count scan_in ports, and $scan_chains chains are planned"
}
set shares [dict create]
set left $chain_count
set clocks [lsort -command {apply {{a b} {
    expr {[llength [dict get $::flops $a]] - [llength [dict get $::flops $b]]}
}}} [dict keys $flops]]
foreach clock [lrange $clocks 0 end-1] {
    set share [expr {max(1, round(double($chain_count) * [llength [dict get $flops $clock]] / $total))}]
    dict set shares $clock $share
    incr left -$share
}
dict set shares [lindex $clocks end] $left

# Build units of one flop, or of a first stage with its follower
set die [$block getDieArea]
set span [expr {max([$die dx], [$die dy])}]
set grid 1024
set chains {}
foreach clock [lreverse $clocks] {
    set members [dict get $flops $clock]
    set followed [dict values $followers]
    set units {}
    foreach inst $members {
        if {$inst in $followed} {
            continue
        }
        set unit [list $inst]
        while {[dict exists $followers [lindex $unit end]]} {
            lappend unit [dict get $followers [lindex $unit end]]
        }
        lassign [[lindex $unit 0] getLocation] x y
        set column [expr {min($grid - 1, $x * $grid / $span)}]
        set row [expr {min($grid - 1, $y * $grid / $span)}]
        lappend units [list [hilbert_index $grid $column $row] $unit]
    }
    set units [lsort -integer -index 0 $units]

    # Cut the curve into chains of even length
    set share [dict get $shares $clock]
    set count [llength $members]
    set pieces {}
    set piece {}
    set placed 0
    set cut 1
    foreach entry $units {
        lappend piece [lindex $entry 1]
        incr placed [llength [lindex $entry 1]]
        if {$placed >= round(double($count) * $cut / $share) && $cut < $share} {
            lappend pieces $piece
            set piece {}
            incr cut
        }
    }
    lappend pieces $piece

    # Start no chain on a first stage
    # Its scan input would then come straight from a port, beside the reset that it samples.
    foreach piece $pieces {
        if {[llength $piece] > 1 && [llength [lindex $piece 0]] > 1} {
            set piece [concat [lrange $piece 1 1] [lrange $piece 0 0] [lrange $piece 2 end]]
        }
        lappend chains [list $clock [concat {*}$piece]]
    }
}

# Stitch each chain from its scan_in to its scan_out
set removed 0
set index 0
foreach entry $chains {
    lassign $entry clock chain
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # Drive scan_out from the chain's last flop
    # The RTL ties scan_out low, and synthesis leaves a buffer on each pin. That buffer now takes the
    # chain's end, and the tie logic behind it is removed.
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [net_driver $port_net]
    if {$driver ne "NULL" && [regexp {^sg13g2_buf} [[$driver getMaster] getName]]} {
        set input [through_input $driver]
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $previous
        if {$input ne "NULL"} {
            incr removed [remove_dead_drivers $input]
        }
    } else {
        if {$driver ne "NULL"} {
            if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
                error "scan_stitch: scan_out\[$index\] is driven by [$driver getName], not by a tie or buffer"
            }
            odb::dbInst_destroy $driver
            incr removed
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $port_net
        lassign [[lindex $chain end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    puts [format "scan_stitch: chain %2d on %-8s %4d flops, from %s to %s" $index $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
puts "scan_stitch: $removed tie and buffer cells removed from the scan outputs"

# Check the chains by tracing them
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set clocks_seen {}
    set last NULL
    while {1} {
        set next NULL
        foreach term [net_loads $net] {
            if {[[$term getMTerm] getName] eq "SCD"} {
                set next [$term getInst]
            }
        }
        if {$next eq "NULL"} {
            break
        }
        incr length
        if {$length > $total} {
            error "scan_stitch: chain $index loops"
        }
        set last $next
        set clock [root_port [[$next findITerm CLK] getNet]]
        if {$clock ni $clocks_seen} {
            lappend clocks_seen $clock
        }
        set net [[$next findITerm Q] getNet]
    }
    if {[llength $clocks_seen] != 1} {
        error "scan_stitch: chain $index mixes the clocks $clocks_seen"
    }
    if {[dict exists $followers $last]} {
        error "scan_stitch: chain $index ends on the synchronizer stage [$last getName]"
    }
    set out_driver [net_driver [[$block findBTerm "scan_out\[$index\]"] getNet]]
    if {$out_driver eq "NULL" || [through_input $out_driver] ne [[$last findITerm Q] getNet]} {
        error "scan_stitch: scan_out\[$index\] is not driven from the end of its chain"
    }
    lappend lengths $length
}
set stitched [tcl::mathop::+ {*}$lengths]
if {$stitched != $total} {
    error "scan_stitch: $stitched of $total flops reached from scan_in"
}
puts "scan_stitch: $chain_count chains, lengths [lsort -integer $lengths]"

# Buffer the ports
# Sign-off wants a buffer between each switching port and its logic. Ports under case analysis
# and clock inputs are left out.
buffer_ports -inputs -outputs

# Repair the new long nets and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_stage 7_scan
