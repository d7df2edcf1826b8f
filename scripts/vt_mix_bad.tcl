# Copy of a database with LVT cells swapped to SLVT, for vt_mix.tcl to reject

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Every second LVT logic cell that has an SLVT twin, which lifts SLVT well
# past the cap whatever the design's own share is
set swapped 0
set candidate 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} $name]} {
        continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} {
        continue
    }
    if {[incr candidate] % 2 == 0 && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "swapped $swapped LVT cells to SLVT"

write_db $::env(BAD_ODB)
