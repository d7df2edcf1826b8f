# Layout picture of a database

read_db $::env(IMAGE_ODB)

# The supply straps would hide the cells, so they are left out of the picture.
# The database is not written back.
set block [ord::get_db_block]
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        odb::dbSWire_destroy $wire
    }
}

save_image -resolution 0.15 $::env(IMAGE_PNG)
