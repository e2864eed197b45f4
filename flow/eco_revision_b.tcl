# Revision B rounding ECO

source flow/settings.tcl
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/flow_eco_b"}]

# Fill that the layout will get
# ECO_FILL names the fill boxes of the first pass's layout. Every extraction then counts them as
# grounded shapes, less those that this pass's wires come too close to.
if {[info exists ::env(ECO_FILL)] && $::env(ECO_FILL) ne ""} {
    set extract_fill $::env(ECO_FILL)
    puts "eco_b: extractions count the fill in $extract_fill"
}
file mkdir $eco_dir/reports
read_stage_corners 9_route 1
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ID register revision field, bits 15 to 8 of the word at 0x28
set id_word 10
set revision_a 0x0A
set revision_b 0x0B
set revision_shift 8

# Repair rounds at most after the rewiring
set repair_rounds 3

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

# List the free spares
# A spare is free while its output is open and its inputs are tied low.
proc free_spares {} {
    set spares [dict create]
    foreach inst [$::block getInsts] {
        if {![$inst isDoNotTouch] || ![string match *spare_* [$inst getName]]} {
            continue
        }
        set free 1
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                set free 0
            }
        }
        if {$free} {
            dict lappend spares [[$inst getMaster] getName] $inst
        }
    }
    return $spares
}

# Take the free spare of a kind nearest to an anchor cell
# Its inputs leave their ties, and a tie left without loads loses its net. A used spare is logic
# like any other, so repair may size it.
proc take_spare {master_name anchor} {
    lassign [$anchor getLocation] x y
    set best NULL
    set best_distance 0
    foreach inst [expr {[dict exists $::spares $master_name] ? [dict get $::spares $master_name] : {}}] {
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco_b: no free spare $master_name left near [$anchor getName]"
    }
    dict set ::spares $master_name [lsearch -all -inline -not -exact [dict get $::spares $master_name] $best]
    $best setDoNotTouch 0
    foreach term [$best getITerms] {
        set net [$term getNet]
        if {[$term isInputSignal] && $net ne "NULL"} {
            $net setDoNotTouch 0
            $term disconnect
            if {[llength [$net getITerms]] == 1} {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                set ::touched_nets [lsearch -all -inline -not -exact $::touched_nets $net]
                set tie [[lindex [$net getITerms] 0] getInst]
                $tie setDoNotTouch 0
                [lindex [$net getITerms] 0] disconnect
                $tie setDoNotTouch 1
                odb::dbNet_destroy $net
            } else {
                touch $net
            }
        }
    }
    lappend ::used_spares $best
    puts [format "eco_b:   %-40s %s, %.1f um from %s" [$best getName] $master_name \
        [expr {double($best_distance) / $::dbu}] [$anchor getName]]
    return $best
}

# Note a net whose pins change
proc touch {net} {
    if {[lsearch -exact $::touched_nets $net] < 0} {
        lappend ::touched_nets $net
    }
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

# Find the lanes by their bias ties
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
puts "eco_b: [llength $lanes] lanes"

# Find the ID register's revision bits that turn on
# Each one is a register of the read data whose next value gains the ID word's decode.
set changed [expr {$revision_a ^ $revision_b}]
if {$changed & $revision_a} {
    error "eco_b: revision B clears a revision bit, which this ECO does not build"
}
set revision_bits {}
for {set bit 0} {$bit < 8} {incr bit} {
    if {($changed >> $bit) & 1} {
        lappend revision_bits [expr {$bit + $revision_shift}]
    }
}
set revision_registers {}
foreach bit $revision_bits {
    set driver [eco_net_driver [[$block findBTerm "s_axi_rdata\[$bit\]"] getNet]]
    while {$driver ne "NULL" && [string match sg13g2_buf* [[$driver getMaster] getName]]} {
        set driver [eco_net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver eq "NULL" || ![string match sg13g2_*df* [[$driver getMaster] getName]]} {
        error "eco_b: no register drives s_axi_rdata\[$bit\]"
    }
    lappend revision_registers $driver
}

# Time the lanes before the change
extract_routed $eco_dir/reports/eco_before
set slack_before [dict create]
foreach prefix $lanes {
    set select [dict get $selects $prefix]
    dict set slack_before $prefix [slack_through [output_pin [eco_net_driver $select]]]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Setup aim of the new selects
# The flow extracts as sign-off does, so the new paths are repaired to the frozen layout's own
# worst setup slack, as far as the instance budget allows. The ECO then leaves the block's worst
# path where revision A has it.
set select_margin [expr {floor([sta::worst_slack -max] * 1000) / 1000.0}]
puts [format "eco_b: setup aim of the new selects %.3f ns" $select_margin]

# Hold aim of the ECO
# Setup repair sizes up cells that short paths into the SRAM data pins share, so hold is repaired
# to the frozen layout's own worst hold slack. Only the ends that the ECO took below it are padded.
set hold_aim [expr {min($hold_margin, floor([sta::worst_slack -min] * 1000) / 1000.0)}]

# Open the routes for the edits
global_route -start_incremental

set spares [free_spares]
set touched_nets {}
set used_spares {}
dict for {kind members} $spares {
    puts "eco_b: [llength $members] free spares $kind"
}

# Rebuild each lane's select
# The select becomes the fraction adder's carry OR a tie (the fraction after the bias is all ones)
# where the integer sum is not negative. All ones holds exactly when the two rows differ in every
# column, so the test is an AND of XORs, and a column whose carry row is a constant feeds its sum
# row straight in.
set new_selects [dict create]
foreach prefix $lanes {
    set select [dict get $selects $prefix]
    set fold [regsub {round_select$} [$select getName] ""]
    set carry_driver [eco_net_driver $select]
    puts "eco_b: lane $prefix, carry from [$carry_driver getName]"

    # Find the sign of the integer sum, by whose driver the select's spares stand
    set width 0
    while {[$block findNet "${fold}integer_sum\\\[$width\\\]"] ne "NULL"} {
        incr width
    }
    set sign [$block findNet "${fold}integer_sum\\\[[expr {$width - 1}]\\\]"]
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
    dict set new_selects $prefix [output_pin $cell]

    # Tie the bias high from a spare
    # The old tie stays in place with its output open, so no cell moves.
    set bias_tie [$block findInst "${prefix}round_bias_tie"]
    set bias [[$bias_tie findITerm L_LO] getNet]
    $bias setDoNotTouch 0
    [$bias_tie findITerm L_LO] disconnect
    set cell [take_spare sg13g2_tiehi $bias_tie]
    wire_pins $cell [list L_HI $bias]
}

# Turn on the revision bits
# The decode of the ID word ANDs the address bits that are 1 with a NOR of those that are 0.
set address_ones {}
set address_zeros {}
for {set bit 2} {$bit < 8} {incr bit} {
    set net [eco_buffered [[$block findBTerm "s_axi_araddr\[$bit\]"] getNet]]
    if {($id_word >> ($bit - 2)) & 1} {
        lappend address_ones $net
    } else {
        lappend address_zeros $net
    }
}
foreach register $revision_registers bit $revision_bits {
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

puts "eco_b: [llength $used_spares] spares used, [llength $touched_nets] nets touched"

# Route the touched nets again and time the new selects
# The first round only rewires spares that stand in place, so no cell moves and the fill stays.
proc route_touched {round} {
    foreach net $::touched_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::eco_dir/reports/eco_drc_$round.rpt -verbose 1
    set ::touched_nets {}
    extract_routed $::eco_dir/reports/eco_round_$round
    set worst {}
    foreach prefix $::lanes {
        set slack [lindex [slack_through [dict get $::new_selects $prefix]] 0]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    puts "eco_b: round $round, worst stage B slack through the new selects $worst"
    set ::violators [electrical_violators $::eco_dir/reports/eco_electrical_$round.rpt]
    puts "eco_b: round $round, [llength $::violators] slew, capacitance or fanout violators"
    set ::hold_worst [sta::worst_slack -min]
    puts [format "eco_b: round %d, worst hold slack %.3f" $round $::hold_worst]
    return $worst
}

# List the slew, capacitance and fanout violators outside the SRAMs
# The SRAM's Liberty gives its read data a capacitance limit of almost zero, which no repair can
# meet, so the SRAM pins are left to the sign-off exception. A rerouted neighbour can break a limit
# that the frozen layout met.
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

set_thread_count $route_threads
set worst [route_touched 1]

# Repair setup where the new selects miss, and the broken limits
# Repair takes extracted wires and moves no cell for shorter wires. Every path of the frozen layout
# has more slack than the selects' aim, so only the new paths are repaired. Setup repair only sizes
# cells up, a few at a time, because its full set of moves added and moved over 800 instances for an aim of
# 0.25 ns. Registers are held, because the clock tree is frozen with its sinks, and so are the SRAM
# read data nets, whose limit no buffer meets. The fill leaves room for the repair, and every cell
# that repair neither adds nor sizes is locked in place while the others are legalized. Repair
# itself can shift a neighbour to make room for a larger cell, so the moved cells are counted
# afterwards. A round is repeated while the selects or hold still miss their aims or a limit is
# still broken.
set round 1
while {($worst < $select_margin || [llength $violators] > 0 || $hold_worst < $hold_aim)
        && $round < $repair_rounds + 1} {
    incr round
    remove_fillers
    global_route -start_incremental
    set masters [dict create]
    set held {}
    set held_nets {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        if {[[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
        if {[[$inst getMaster] isBlock]} {
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {[$term isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
                    $net setDoNotTouch 1
                    lappend held_nets $net
                }
            }
        }
    }
    if {[llength $violators] > 0} {
        repair_design
    }
    repair_timing -setup -setup_margin $select_margin -few_cells -skip_size_down -skip_cell_moves -skip_gate_cloning \
        -skip_pin_swap
    repair_timing -hold -hold_margin $hold_aim -hold_missed_only -setup_margin $select_margin
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    set repaired {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend repaired $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $repaired {
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
                touch [$term getNet]
            }
        }
    }
    puts "eco_b: round $round, repair added or sized [llength $repaired] cells"
    set worst [route_touched $round]

    # Fill the rows and connect the supplies
    filler_placement $fill_cells
    global_connect
}

# Check antennas and the routing rules
set antennas [check_antennas -report_file $eco_dir/reports/eco_antennas.rpt]
puts "eco_b: $antennas antenna violations"
detailed_route -check_only -output_drc $eco_dir/reports/eco_drc_final.rpt
check_placement -verbose

# Save the layout and its netlist
write_db $eco_dir/eco_b.odb
write_def $eco_dir/eco_b.def
write_verilog $eco_dir/almada_tsdf_b.v

# Report timing on the extracted wires
extract_routed $eco_dir/reports/eco_final
foreach prefix $lanes {
    lassign [dict get $slack_before $prefix] before before_end
    lassign [slack_through [dict get $new_selects $prefix]] after after_end
    puts [format "eco_b: stage B slack of %-18s before %7s after %7s (%s)" $prefix $before $after $after_end]
}
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -through [get_pins [dict values $new_selects]] -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -digits 3 > $eco_dir/reports/eco_select_paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 \
    > $eco_dir/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 \
    > $eco_dir/reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/reports/eco_electrical.rpt
