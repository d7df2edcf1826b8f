# Netlist and scan chain order of a database for the shift simulation

set database $::env(CHECK_ODB)
set netlist $::env(SCAN_NETLIST)
set chain_file $::env(SCAN_CHAINS)
set chain_count 8

read_db $database
set block [ord::get_db_block]

# Netlist without supplies and without taps or fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $netlist

# The scan inputs and scan_out ports that a net reaches through buffers and
# inverters, each with the number of inversions on the way
proc scan_loads {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDF* $master_name]} {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inversions]
            }
            continue
        }
        # The lockup latch of chain 7 passes its bit on in the same shift
        # cycle, so it counts like a buffer.
        if {![regexp {^(BUF|INV|HB|DLL)} $master_name]} {
            continue
        }
        set step [expr {[string match INV* $master_name] ? 1 : 0}]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[scan_loads [$output getNet] [expr {$inversions + $step}]]
            }
        }
    }
    return $found
}

# Chains from scan_in to scan_out
# Every SDFH stage inverts, because the cell has only QN, and any inverter
# on a link adds one more. The parity is the total count modulo 2.
set problems {}
set on_chain [dict create]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend problems "chain $chain: scan_in\[$chain\] missing or open"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set inversions 0
    set first ""
    set last ""
    while 1 {
        set loads [scan_loads $net 0]
        if {[llength $loads] != 1} {
            lappend problems "chain $chain: stage $length drives [llength $loads] scan loads"
            break
        }
        lassign [lindex $loads 0] kind target link_inversions
        incr inversions $link_inversions
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                lappend problems "chain $chain: ends at $target"
            }
            break
        }
        set name [$target getName]
        if {[dict exists $on_chain $name]} {
            lappend problems "chain $chain: $name is reached a second time"
            break
        }
        dict set on_chain $name $chain
        incr length
        incr inversions
        if {$first eq ""} {
            set first $name
        }
        set last $name
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend problems "chain $chain: $name has no QN net"
            break
        }
    }
    lappend chains [list $chain $length [expr {$inversions % 2}] $first $last]
}

# Scan flops left off the chains
set scan_flops 0
set off_chain {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $on_chain [$inst getName]]} {
            lappend off_chain [$inst getName]
        }
    }
}
if {[llength $off_chain]} {
    lappend problems "[llength $off_chain] scan flops on no chain, first [lindex $off_chain 0]"
}

# Chain table for the testbench
set file [open $chain_file w]
foreach entry $chains {
    lassign $entry chain length parity first last
    puts $file "$chain $length $parity $first $last"
    puts [format "chain %d: %5d flops, output %s, %s to %s" $chain $length \
        [expr {$parity ? "inverted" : "true"}] $first $last]
}
close $file
puts "[dict size $on_chain] of $scan_flops scan flops on the chains"

foreach problem $problems {
    puts "scan structure: $problem"
}
if {[llength $problems]} {
    exit 1
}
