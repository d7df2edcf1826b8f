# Netlist with supplies, linked against the LEF views of the cells

foreach lef [concat $::env(TECH_LEF) $::env(VIEW_CELL_LEFS)] {
    read_lef $lef
}
read_verilog $::env(VIEW_NETLIST_PG)
link_design xbar
set block [ord::get_db_block]

# Supply pins
# Every supply pin of every cell, fill and tap cells included, must be on the
# block's VDD or VSS.
set unconnected 0
set misconnected 0
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            incr unconnected
        } elseif {[$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
            incr misconnected
        }
    }
}
puts "views_read: [llength [$block getInsts]] instances, $supply_pins supply pins"
if {$unconnected > 0 || $misconnected > 0} {
    puts "Error: $unconnected supply pins unconnected, $misconnected on the wrong supply"
    exit 1
}

set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni {VDD VSS}} {
        incr signal_ports
    }
}
foreach supply {VDD VSS} {
    if {[$block findBTerm $supply] eq "NULL"} {
        puts "Error: no port $supply"
        exit 1
    }
}
puts "views_read: ports $signal_ports"
puts "views_read: done"
