# Netlist copy with chain 3 broken, for the scan shift simulation to reject

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# The last flop of chain 3, back from scan_out[3] through any buffers
set port [$block findBTerm {scan_out[3]}]
set net [$port getNet]
while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || [string match SDF* [[$driver getMaster] getName]]} {
        break
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
        }
    }
}

# scan_out[3] moved onto that flop's scan input, which bypasses the stage.
# The old net keeps the port's name, so it is renamed to stay apart from it.
set bypass [[$driver findITerm SI] getNet]
set old_net [$port getNet]
$port disconnect
$old_net rename scan_tail_open
$port connect $bypass
puts "scan_out\[3\] bypasses [$driver getName]"

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(BAD_NETLIST)
