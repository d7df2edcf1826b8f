# Damaged copy of the placed design for the floorplan check to reject

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# One receive pin moved to the east edge
set pin [lindex [[$block findBTerm {rx0_flit[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set width [expr {[$box xMax] - [$box xMin]}]
set layer [$box getTechLayer]
set y [$box yMin]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]

# One VC buffer half turned round, so that its pins face the input pipeline
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [$inst getOrient] eq "MY"} {
        set location [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation {*}$location
        $inst setPlacementStatus FIRM
        puts "flipped [$inst getName]"
        break
    }
}

write_db $::env(BAD_ODB)
