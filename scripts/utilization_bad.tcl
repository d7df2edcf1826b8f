# Copy of the floorplan with one retry buffer macro removed, for utilization.tcl to reject

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        puts "removed [$inst getName]"
        odb::dbInst_destroy $inst
        break
    }
}

write_db $::env(BAD_ODB)
