# Liberty view of one corner

read_liberty $::env(VIEW_LIB)

set cell [get_lib_cells */xbar]
if {[llength $cell] != 1} {
    puts "views_read: FAIL no cell xbar in $::env(VIEW_LIB)"
    exit 1
}

# Bit pins, buses apart
# The model lists VDD and VSS as plain inputs, so they are counted apart from
# the signal ports.
set signal_pins 0
set supply_pins 0
foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus] || [$pin is_bundle]} {
        continue
    }
    if {[get_name $pin] in {VDD VSS}} {
        incr supply_pins
    } else {
        incr signal_pins
    }
}
puts "views_read: [llength [join [get_timing_edges -of_objects $cell]]] timing arc sets"
puts "views_read: supply pins $supply_pins"
puts "views_read: ports $signal_pins"
puts "views_read: done"
