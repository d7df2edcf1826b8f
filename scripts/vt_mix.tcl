# Threshold-voltage mix of the standard cells against the SLVT cap

set database $::env(CHECK_ODB)
set slvt_limit 25.0
if {![file exists $database]} {
    puts "vt_mix: FAIL $database not found"
    exit 1
}

read_db $database
set block [ord::get_db_block]

# Cells by flavour
# Taps, fillers, decaps and macros are left out, because they carry no logic
# and would dilute the share. Ties, clock buffers and hold buffers count.
set flavours {_ASAP7_75t_L LVT _ASAP7_75t_SL SLVT _ASAP7_75t_R RVT _ASAP7_75t_SRAM SRAM}
set counts [dict create LVT 0 SLVT 0 RVT 0 SRAM 0 other 0]
set left_out 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr left_out
        continue
    }
    set flavour other
    foreach {suffix vt} $flavours {
        if {[string match *$suffix $name]} {
            set flavour $vt
        }
    }
    dict incr counts $flavour
}

# Report
set total 0
dict for {flavour count} $counts {
    incr total $count
}
puts "database $database"
puts [format "%-6s %8s %7s" flavour cells share]
dict for {flavour count} $counts {
    puts [format "%-6s %8d %6.2f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts [format "%-6s %8d" total $total]
puts "$left_out taps, fillers, decaps and macros not counted"

if {$total == 0} {
    puts "vt_mix: FAIL no standard cells found in $database"
    exit 1
}
set slvt_share [expr {100.0 * [dict get $counts SLVT] / $total}]
set figure [format "SLVT %.2f%% of %d cells (%d SLVT), limit %.0f%%" \
    $slvt_share $total [dict get $counts SLVT] $slvt_limit]
if {$slvt_share > $slvt_limit} {
    puts "vt_mix: FAIL $figure"
    exit 1
}
puts "vt_mix: PASS $figure"
