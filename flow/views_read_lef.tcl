# LEF view on the technology LEF

read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)

set master [[ord::get_db] findMaster xbar]
if {$master eq "NULL"} {
    puts "views_read: FAIL no macro xbar in $::env(VIEW_LEF)"
    exit 1
}

set signal_pins 0
set supply_pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        incr supply_pins
    } else {
        incr signal_pins
    }
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts "views_read: class [$master getType], $width x $height um, [llength [$master getObstructions]] obstructions"
puts "views_read: supply pins $supply_pins"
puts "views_read: ports $signal_pins"
puts "views_read: done"
