# Scan flop swap

source flow/settings.tcl
read_stage 3_pins

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: the port scan_en has no net"
}

# Find the scan twin of a flop master
proc scan_master {name} {
    if {![regexp {^sg13g2_df(.+)$} $name -> kind]} {
        return ""
    }
    set master [$::db findMaster sg13g2_sdf$kind]
    if {$master eq "NULL"} {
        error "scan_swap: $name has no scan twin"
    }
    return $master
}

# Tie a scan flop's test pins
# SCE goes to scan_en. SCD takes the flop's own output until the chains are stitched by location.
proc tie_scan_pins {inst} {
    [$inst findITerm SCE] connect $::scan_enable
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $output connect $net
    }
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} {
        $data disconnect
    }
    $data connect $net
}

# Swap every flop for its scan twin
set swapped 0
set scanned 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} {
        tie_scan_pins $inst
        incr scanned
        continue
    }
    set master [scan_master $name]
    if {$master eq ""} {
        continue
    }
    set inst_name [$inst getName]
    set twin [odb::dbInst_create $block $master "${inst_name}_scan"]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$term isSpecial]} {
            [$twin findITerm [[$term getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $twin rename $inst_name
    tie_scan_pins $twin
    incr swapped
}

# Check that no plain flop is left
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
        error "scan_swap: [$inst getName] is still a plain flop"
    }
}

# Report and save
puts "scan_swap: $swapped flops swapped, $scanned scan flops from synthesis tied"
write_stage 4_scan
