# Revision B rounding change on revision A's spares
# Sourced by the trial on the routed revision A (flow/b_trial.tcl) and by the metal-only ECO
# (flow/eco_revision_b.tcl). Both take the same spares by the same rule, so the ECO rewires exactly
# the cells that the trial sized and placed in revision A.

# ID register revision field, bits 15 to 8 of the word at 0x28
set id_word 10
set revision_a 0x0A
set revision_b 0x0B
set revision_shift 8

# Find the driver of a net
proc eco_net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

# Find the net that a buffer chain from a net ends on
proc eco_buffered {net} {
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 1} {
        set load [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf* [[$load getMaster] getName]]} {
            return [[$load findITerm X] getNet]
        }
    }
    return $net
}

# Name a cell's output pin
proc output_pin {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
    error "eco_b: [$inst getName] has no output"
}

# Report the worst setup slack through a pin at the slow corner
proc slack_through {pin_name} {
    set paths [find_timing_paths -through [get_pins $pin_name] -path_delay max -group_path_count 1 -scenes slow]
    if {[llength $paths] == 0} {
        return "none"
    }
    set path [lindex $paths 0]
    return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

# Name a cell's function: its master without the drive strength
proc cell_function {master_name} {
    return [regsub {_[0-9]+$} $master_name ""]
}

# Name a cell's logic: its function, with buffers and delay cells alike
proc cell_logic {master_name} {
    return [regsub {^sg13g2_(buf|dlygate4sd[0-9])$} [cell_function $master_name] sg13g2_buffer]
}

# List the free spares of the rounding change by function
# A spare is free while its output is open and its inputs are tied low. The general spares are kept
# for changes not yet known and are not taken here.
proc free_spares {} {
    set spares [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![$inst isDoNotTouch] || ![string match *spare_* $name] || [string match *spare_gen_* $name]} {
            continue
        }
        set free 1
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                set free 0
            }
        }
        if {$free} {
            dict lappend spares [cell_function [[$inst getMaster] getName]] $inst
        }
    }
    return $spares
}

# Note a net whose pins change
proc touch {net} {
    if {[lsearch -exact $::touched_nets $net] < 0} {
        lappend ::touched_nets $net
    }
}

# Free a spare's inputs from their ties
# A tie left without loads keeps its net, which then holds its output alone and needs no wire, so
# that the tie stays in place and in the netlist as it was.
proc untie_spare {spare} {
    $spare setDoNotTouch 0
    foreach term [$spare getITerms] {
        set net [$term getNet]
        if {[$term isInputSignal] && $net ne "NULL"} {
            $net setDoNotTouch 0
            $term disconnect
            if {[llength [$net getITerms]] == 1} {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                set ::touched_nets [lsearch -all -inline -not -exact $::touched_nets $net]
                $net setDoNotTouch 1
            } else {
                touch $net
            }
        }
    }
}

# Find the net of the nearest tie-high cell of revision A that drives loads
# Revision A ties the SRAMs' delay pins high beside each lane, so a lane's bias can join such a net
# in metal alone, and no spare tie has to come into the netlist.
proc live_high_net {anchor} {
    lassign [$anchor getLocation] x y
    set best NULL
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_tiehi" || [string match *spare_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm L_HI] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
            continue
        }
        lassign [$inst getLocation] tie_x tie_y
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco_b: no tie-high net of revision A near [$anchor getName]"
    }
    puts [format "eco_b:   bias of %s joins %s, %.1f um away" [$anchor getName] [$best getName] \
        [expr {double($best_distance) / $::dbu}]]
    return $best
}

# Take the free spare of a function nearest to an anchor cell
# Where ::spare_order lists spares, as the trial took them, the next one on it is taken instead, so
# that the ECO wires the very cells that the trial sized and timed.
proc take_spare {master_name anchor} {
    set function [cell_function $master_name]
    lassign [$anchor getLocation] x y
    set best NULL
    set best_distance 0
    set members [expr {[dict exists $::spares $function] ? [dict get $::spares $function] : {}}]
    if {[info exists ::spare_order]} {
        set name [lindex $::spare_order 0]
        set ::spare_order [lrange $::spare_order 1 end]
        foreach inst $members {
            if {[$inst getName] eq $name} {
                set best $inst
            }
        }
        if {$best eq "NULL"} {
            error "eco_b: the trial's spare $name is no free $function"
        }
        lassign [$best getLocation] spare_x spare_y
        set best_distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    }
    foreach inst [expr {$best eq "NULL" ? $members : {}}] {
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco_b: no free spare $function left near [$anchor getName]"
    }
    dict set ::spares $function [lsearch -all -inline -not -exact [dict get $::spares $function] $best]
    untie_spare $best
    lappend ::used_spares $best
    puts [format "eco_b:   %-40s %s, %.1f um from %s" [$best getName] [[$best getMaster] getName] \
        [expr {double($best_distance) / $::dbu}] [$anchor getName]]
    return $best
}

# Connect a cell's pins to nets
proc wire_pins {inst connections} {
    foreach {pin net} $connections {
        $net setDoNotTouch 0
        [$inst findITerm $pin] connect $net
        touch $net
    }
}

# Make a new net
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco_b: the net $name exists already"
    }
    touch $net
    return $net
}

# AND a list of nets with one spare
proc and_spare {nets anchor name} {
    if {[llength $nets] == 1} {
        return [lindex $nets 0]
    }
    set cell [take_spare sg13g2_and[llength $nets]_1 $anchor]
    set output [new_net $name]
    wire_pins $cell [concat {*}[lmap pin {A B C D} net $nets { expr {$net eq "" ? [continue] : [list $pin $net]} }] [list X $output]]
    return $output
}

# Find the lanes by their bias ties, and each lane's select
proc find_lanes {} {
    set ::lanes {}
    foreach inst [$::block getInsts] {
        if {[regexp {^(.*\.)round_bias_tie$} [$inst getName] -> prefix]} {
            lappend ::lanes $prefix
        }
    }
    set ::selects [dict create]
    foreach net [$::block getNets] {
        if {[string match *round_select [$net getName]]} {
            foreach prefix $::lanes {
                if {[string first $prefix [$net getName]] == 0} {
                    dict lappend ::selects $prefix $net
                }
            }
        }
    }
    puts "eco_b: [llength $::lanes] lanes"
}

# Find the nets that revision B's new selects drive or pass through
# The cone runs from each lane's integer sign and select through the select's buffers and the
# result's multiplexer to the registers and SRAM pins. Revision B's setup paths run through it, and
# revision A's short paths into the SRAM data pins share its last nets, so hold repair pads the
# short paths before they enter it.
proc change_cone {} {
    set cone [dict create]
    set pending {}
    foreach prefix $::lanes {
        set select [dict get $::selects $prefix]
        set fold [regsub {round_select$} [$select getName] ""]
        set width 0
        while {[$::block findNet "${fold}integer_sum\\\[$width\\\]"] ne "NULL"} {
            incr width
        }
        # A lane that holds its own tie test takes its sign from integer_negative, and repair may
        # have folded the integer sum's low bits away
        foreach name [list "${fold}integer_sum\\\[[expr {$width - 1}]\\\]" "${fold}integer_negative" "${fold}fraction_half"] {
            set net [$::block findNet $name]
            if {$net ne "NULL"} {
                lappend pending $net
            }
        }
        lappend pending $select
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $cone [$net getName]]} {
            continue
        }
        dict set cone [$net getName] 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set master [[$term getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                continue
            }
            foreach out [[$term getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        }
    }
    return $cone
}

# Hold the cone's nets and their drivers, and return what was held
proc hold_cone {cone} {
    set held {}
    foreach net [$::block getNets] {
        if {![dict exists $cone [$net getName]]} {
            continue
        }
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
        set driver [eco_net_driver $net]
        if {$driver ne "NULL" && ![$driver isDoNotTouch]} {
            $driver setDoNotTouch 1
            lappend held $driver
        }
    }
    return $held
}

# Release what hold_cone held
proc release_cone {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

# List the slew, capacitance and fanout violators outside the SRAMs
# The SRAM's Liberty gives its read data a capacitance limit of almost zero, which no repair can
# meet, so the SRAM pins are left to the sign-off exception.
proc electrical_violators {file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set stream [open $file]
    set pins {}
    foreach line [split [read $stream] "\n"] {
        if {![regexp {^((\S+)/\S+)\s.*\(VIOLATED\)} $line -> pin inst_name]} {
            continue
        }
        set inst [$::block findInst [string map {\[ \\[ \] \\]} $inst_name]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            continue
        }
        lappend pins $pin
    }
    close $stream
    return [lsort -unique $pins]
}

# Find the ID register's revision bits that turn on
# Each one is a register of the read data whose next value gains the ID word's decode.
proc find_revision_registers {} {
    set changed [expr {$::revision_a ^ $::revision_b}]
    if {$changed & $::revision_a} {
        error "eco_b: revision B clears a revision bit, which this ECO does not build"
    }
    set ::revision_bits {}
    for {set bit 0} {$bit < 8} {incr bit} {
        if {($changed >> $bit) & 1} {
            lappend ::revision_bits [expr {$bit + $::revision_shift}]
        }
    }
    set ::revision_registers {}
    foreach bit $::revision_bits {
        set driver [eco_net_driver [[$::block findBTerm "s_axi_rdata\[$bit\]"] getNet]]
        while {$driver ne "NULL" && [string match sg13g2_buf* [[$driver getMaster] getName]]} {
            set driver [eco_net_driver [[$driver findITerm A] getNet]]
        }
        if {$driver eq "NULL" || ![string match sg13g2_*df* [[$driver getMaster] getName]]} {
            error "eco_b: no register drives s_axi_rdata\[$bit\]"
        }
        lappend ::revision_registers $driver
    }
}

# Tie a lane's bias high
# Its loads join the nearest tie-high net of revision A, and the old tie keeps the bias net alone,
# so no cell comes or goes.
proc tie_bias_high {prefix} {
    set bias_tie [$::block findInst "${prefix}round_bias_tie"]
    set bias [[$bias_tie findITerm L_LO] getNet]
    $bias setDoNotTouch 0
    set high [live_high_net $bias_tie]
    foreach term [$bias getITerms] {
        if {[$term isInputSignal]} {
            set load [$term getInst]
            set keep [$load isDoNotTouch]
            $load setDoNotTouch 0
            $term disconnect
            $term connect $high
            $load setDoNotTouch $keep
        }
    }
    if {[$bias getWire] ne "NULL"} {
        odb::dbWire_destroy [$bias getWire]
    }
    $bias setDoNotTouch 1
    touch $high
}

# Rebuild each lane's select and turn on the revision bits
# The select becomes the fraction adder's carry OR a tie (the fraction after the bias is all ones)
# where the integer sum is not negative. All ones holds exactly when the two rows differ in every
# column, so the test is an AND of XORs, and a column whose carry row is a constant feeds its sum
# row straight in. ::new_selects gets each lane's new select pin.
proc rewire_revision_b {} {
    set block $::block
    set ::new_selects [dict create]
    foreach prefix $::lanes {
        set select [dict get $::selects $prefix]
        set fold [regsub {round_select$} [$select getName] ""]
        set carry_driver [eco_net_driver $select]

        # Keep the select of a lane that holds its own tie test
        # Such a lane's select already takes the tie when the bias is high, so only the bias changes.
        if {[$block findNet "${fold}fraction_half"] ne "NULL"} {
            puts "eco_b: lane $prefix holds its tie test, select from [$carry_driver getName]"
            dict set ::new_selects $prefix [output_pin $carry_driver]
            tie_bias_high $prefix
            continue
        }
        puts "eco_b: lane $prefix, carry from [$carry_driver getName]"

        # Find the sign of the integer sum, by whose driver the select's spares stand
        # Placement keeps the sign's net, but repair may remove the nets of lower bits, so the sign
        # is the highest bit whose net is left, not the last one before a gap.
        set sign NULL
        for {set bit 0} {$bit < 64} {incr bit} {
            set net [$block findNet "${fold}integer_sum\\\[$bit\\\]"]
            if {$net ne "NULL"} {
                set sign $net
            }
        }
        if {$sign eq "NULL"} {
            error "eco_b: ${fold}integer_sum is not kept"
        }
        set anchor [eco_net_driver $sign]

        # Move the carry onto a net of its own
        set carry [new_net "${fold}fraction_carry"]
        $select setDoNotTouch 0
        $carry_driver setDoNotTouch 0
        set carry_pin [lindex [lmap term [$carry_driver getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
        $carry_pin disconnect
        $carry_pin connect $carry
        touch $select

        # Compare the rows column by column
        set terms {}
        for {set column 0} {[$block findNet "${fold}sum_row\\\[$column\\\]"] ne "NULL"} {incr column} {
            set sum_net [$block findNet "${fold}sum_row\\\[$column\\\]"]
            set carry_net [$block findNet "${fold}carry_row\\\[$column\\\]"]
            if {$carry_net eq "NULL"} {
                lappend terms $sum_net
                continue
            }
            set cell [take_spare sg13g2_xor2_1 $carry_driver]
            set differs [new_net "${fold}fraction_differs_$column"]
            wire_pins $cell [list A $sum_net B $carry_net X $differs]
            lappend terms $differs
        }
        if {[llength $terms] == 0} {
            error "eco_b: ${fold}sum_row is not kept, so the tie test has no rows to read"
        }

        # AND the columns in groups of four, then the groups
        set groups {}
        for {set first 0} {$first < [llength $terms]} {incr first 4} {
            lappend groups [and_spare [lrange $terms $first [expr {$first + 3}]] $carry_driver "${fold}fraction_ones_[llength $groups]"]
        }
        set all_ones [and_spare $groups $carry_driver "${fold}fraction_all_ones"]

        # Take the tie when the integer sum is not negative
        set cell [take_spare sg13g2_nor2b_1 $anchor]
        set round_tie [new_net "${fold}round_tie"]
        wire_pins $cell [list A $sign B_N $all_ones Y $round_tie]

        # Select on the carry or the tie
        set cell [take_spare sg13g2_or2_1 $anchor]
        wire_pins $cell [list A $carry B $round_tie X $select]
        dict set ::new_selects $prefix [output_pin $cell]

        tie_bias_high $prefix
    }

    # Turn on the revision bits
    # The decode of the ID word ANDs the address bits that are 1 with a NOR of those that are 0.
    set address_ones {}
    set address_zeros {}
    for {set bit 2} {$bit < 8} {incr bit} {
        set net [eco_buffered [[$block findBTerm "s_axi_araddr\[$bit\]"] getNet]]
        if {($::id_word >> ($bit - 2)) & 1} {
            lappend address_ones $net
        } else {
            lappend address_zeros $net
        }
    }
    foreach register $::revision_registers bit $::revision_bits {
        regexp {^(.*\.)[^.]*$} [$register getName] -> register_prefix
        puts "eco_b: revision bit $bit at [$register getName]"
        set cell [take_spare sg13g2_nor[llength $address_zeros]_1 $register]
        set zeros [new_net "${register_prefix}id_zero_bits_$bit"]
        wire_pins $cell [concat {*}[lmap pin {A B C D} net $address_zeros { expr {$net eq "" ? [continue] : [list $pin $net]} }] [list Y $zeros]]
        set id_select [and_spare [concat [list $zeros] $address_ones] $register "${register_prefix}id_select_$bit"]
        set data [$register findITerm D]
        set old_data [$data getNet]
        set new_data [new_net "${register_prefix}read_word_b_$bit"]
        $data disconnect
        touch $old_data
        set cell [take_spare sg13g2_or2_1 $register]
        wire_pins $cell [list A $old_data B $id_select X $new_data]
        wire_pins $register [list D $new_data]
    }
    puts "eco_b: [llength $::used_spares] spares used, [llength $::touched_nets] nets touched"
}

# Buffers of the trial's plan
# Each plan line 'buffer NAME MASTER X Y INPUT OUTPUT LOAD...' names a buffer or hold cell that the
# trial added, its place, its input and output nets and its loads as INSTANCE/PIN, in the trial's
# names. A buffer on a net that revision A has, with loads that are all on that net in revision A,
# becomes revision A's own cell (ready_NAME on the net ready_OUTPUT). Any other stands in revision A
# as the spare spare_eco_NAME, which the ECO wires with its output on spare_eco_NAME_out.
proc plan_buffers {plan_file} {
    set stream [open $plan_file]
    set lines [split [read $stream] "\n"]
    close $stream
    set buffers {}
    foreach line $lines {
        if {[lindex $line 0] eq "buffer"} {
            lappend buffers [lrange $line 1 end]
        }
    }
    return $buffers
}

proc plan_name {prefix name} {
    return "${prefix}[regsub -all {[^A-Za-z0-9_]} $name _]"
}

# Order plan buffers so that each comes after the buffer that drives it
proc plan_order {entries} {
    set outputs [dict create]
    foreach entry $entries {
        dict set outputs [lindex $entry 5] [lindex $entry 0]
    }
    set ordered {}
    set done [dict create]
    while {[llength $ordered] < [llength $entries]} {
        set progress 0
        foreach entry $entries {
            set name [lindex $entry 0]
            if {[dict exists $done $name]} {
                continue
            }
            set input [lindex $entry 4]
            if {[dict exists $outputs $input] && ![dict exists $done [dict get $outputs $input]]} {
                continue
            }
            lappend ordered $entry
            dict set done $name 1
            set progress 1
        }
        if {!$progress} {
            error "eco_b: the plan's buffers drive each other in a loop"
        }
    }
    return $ordered
}

# Connect a buffer between its input net and its loads
# Loads on later plan buffers are left to them, since each takes its input when its turn comes.
proc connect_buffer {inst input_net output_net loads planned} {
    set in_pin [lindex [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
    set out_pin [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    wire_pins $inst [list [[$in_pin getMTerm] getName] $input_net [[$out_pin getMTerm] getName] $output_net]
    foreach load $loads {
        regexp {^(.*)/([^/]+)$} $load -> load_inst load_pin
        if {$load_inst in $planned} {
            continue
        }
        set load_cell [$::block findInst $load_inst]
        if {$load_cell eq "NULL"} {
            error "eco_b: the plan's load $load is missing"
        }
        set term [$load_cell findITerm $load_pin]
        set old [$term getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            touch $old
            $term disconnect
        }
        $term connect $output_net
    }
}

# Take the plan into revision A
# The plan's buffers form trees, each rooted on a net that no plan buffer drives. A tree whose root
# net revision A has, and all of whose loads lie on that net in revision A, becomes revision A's own
# cells. Any other tree stands as spares. Returns the plan lines of the spares, with their nets in
# revision B's names, for the ECO.
proc ready_plan_buffers {plan_file} {
    set db [ord::get_db]
    set entries [plan_order [plan_buffers $plan_file]]
    set planned [lmap entry $entries { lindex $entry 0 }]

    # Find each tree's root and its loads outside the plan
    set driven_by [dict create]
    set by_name [dict create]
    foreach entry $entries {
        dict set by_name [lindex $entry 0] $entry
    }
    foreach entry $entries {
        foreach load [lrange $entry 6 end] {
            regexp {^(.*)/([^/]+)$} $load -> load_inst load_pin
            if {$load_inst in $planned} {
                dict set driven_by $load_inst [lindex $entry 0]
            }
        }
    }
    set root_of [dict create]
    foreach name $planned {
        set root $name
        while {[dict exists $driven_by $root]} {
            set root [dict get $driven_by $root]
        }
        dict set root_of $name $root
    }
    set own_tree [dict create]
    foreach name $planned {
        set root [dict get $root_of $name]
        if {![dict exists $own_tree $root]} {
            set input [$::block findNet [lindex [dict get $by_name $root] 4]]
            dict set own_tree $root [expr {$input ne "NULL"}]
        }
        if {![dict get $own_tree $root]} {
            continue
        }
        set input [$::block findNet [lindex [dict get $by_name $root] 4]]
        foreach load [lrange [dict get $by_name $name] 6 end] {
            regexp {^(.*)/([^/]+)$} $load -> load_inst load_pin
            if {$load_inst in $planned} {
                continue
            }
            set load_cell [$::block findInst $load_inst]
            if {$load_cell eq "NULL" || [[$load_cell findITerm $load_pin] getNet] ne $input} {
                dict set own_tree $root 0
            }
        }
    }

    set nets [dict create]
    set spare_lines {}
    set ::ready_cells {}
    foreach entry $entries {
        lassign $entry name master_name x y input output
        set loads [lrange $entry 6 end]
        set input_name [expr {[dict exists $nets $input] ? [dict get $nets $input] : $input}]
        set input_net [$::block findNet $input_name]
        if {[dict get $own_tree [dict get $root_of $name]]} {
            # Revision A's own buffer
            set inst [odb::dbInst_create $::block [$db findMaster $master_name] [plan_name ready_ $name]]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set output_net [new_net [plan_name ready_ $output]]
            connect_buffer $inst $input_net $output_net $loads $planned
            dict set nets $output [$output_net getName]
            lappend ::ready_cells $inst
            continue
        }

        # A spare, its input tied low by a tie of its own; a load on a later plan buffer is left out,
        # since that buffer takes this output as its input
        set spare_name [plan_name spare_eco_ $name]
        set inst [odb::dbInst_create $::block [$db findMaster $master_name] $spare_name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set tie [odb::dbInst_create $::block [$db findMaster sg13g2_tielo] "${spare_name}_tie"]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set low [odb::dbNet_create $::block "${spare_name}_low"]
        [$tie findITerm L_LO] connect $low
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                $term connect $low
            }
        }
        $low setDoNotTouch 1
        $inst setDoNotTouch 1
        $tie setDoNotTouch 1
        dict set nets $output "${spare_name}_out"
        lappend ::ready_cells $inst $tie
        set spare_loads [lmap load $loads {
            regexp {^(.*)/([^/]+)$} $load -> load_inst load_pin
            expr {$load_inst in $planned ? [continue] : $load}
        }]
        lappend spare_lines [list buffer $spare_name $master_name $x $y $input_name "${spare_name}_out" {*}$spare_loads]
    }
    return $spare_lines
}

# Wire the spares of revision A's plan
# The plan names each spare, its input and output nets and its loads as revision B has them.
proc wire_plan_spares {plan_file} {
    set entries [plan_order [plan_buffers $plan_file]]
    set planned [lmap entry $entries { lindex $entry 0 }]
    foreach entry $entries {
        lassign $entry name master_name x y input output
        set spare [$::block findInst $name]
        if {$spare eq "NULL" || [[$spare getMaster] getName] ne $master_name} {
            error "eco_b: revision A holds no spare $name ($master_name)"
        }
        set input_net [$::block findNet $input]
        if {$input_net eq "NULL"} {
            error "eco_b: the plan's net $input is missing"
        }
        untie_spare $spare
        lappend ::used_spares $spare
        connect_buffer $spare $input_net [new_net $output] [lrange $entry 6 end] $planned
        puts "eco_b:   $name $master_name on $input, [llength [lrange $entry 6 end]] loads"
    }
    return [llength $entries]
}
