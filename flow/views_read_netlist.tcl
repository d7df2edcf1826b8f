# Netlist of one corner with its SPEF and the SDC of one mode

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design xbar
puts "views_read: [llength [get_cells *]] instances"
puts "views_read: ports [llength [get_ports *]]"

# Parasitics
# A driver without parasitics must have no load, as a clock tree's dummy
# load, an unused macro output or an ignored input has.
read_spef $::env(VIEW_SPEF)
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set section ""
set unannotated 0
foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
        set section [expr {$partial eq "" ? "none" : "partial"}]
        if {$section eq "partial" && $count > 0} {
            puts "Error: $count drivers have partial parasitics"
        }
        continue
    }
    set name [string trim $line]
    if {$section ne "none" || $name eq ""} {
        continue
    }
    incr unannotated
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        puts "Error: unannotated driver $name not found"
        continue
    }
    if {$net ne "" && $net ne "NULL"} {
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        set outputs [get_ports -quiet -of_objects $net -filter "direction==output"]
        if {[llength $loads] + [llength $outputs] > 0} {
            puts "Error: driver $name has loads but no parasitics"
        }
    }
}
puts "views_read: $unannotated drivers without parasitics, each without load"

# Constraints
read_sdc $::env(VIEW_SDC)
check_setup -verbose
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-18} {
    puts "Error: the timer's unit of time is not 1 ps"
}
puts "views_read: setup slack [format %.1f [worst_slack -max]] ps, hold slack [format %.1f [worst_slack -min]] ps"
puts "views_read: done"
