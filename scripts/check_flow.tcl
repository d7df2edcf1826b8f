# Placed-design checks of the CI flow: constraints, macros and supplies

set database $::env(CHECK_ODB)
set sdc_files $::env(CHECK_SDC)
set passed 0
set failed 0

proc verdict {ok what {detail ""}} {
    upvar #0 passed passed failed failed
    if {$ok} {
        incr passed
        puts "PASS $what"
    } else {
        incr failed
        puts "FAIL $what"
        foreach line [lrange [split [string trim $detail] "\n"] 0 19] {
            puts "     $line"
        }
    }
}

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints
# Every warning or error while the SDC is read fails, an unmatched object
# first of all. The mode's SDC is read alone, with the variables that
# sign-off gives it.
set mode $::env(CHECK_MODE)
utl::teeStringBegin
set status [catch {
    foreach sdc $sdc_files {
        read_sdc $sdc
    }
} message]
set log [utl::teeStringEnd]
set problems [lsearch -all -inline -regexp [split $log "\n"] {WARNING|ERROR|Error}]
if {$status} {
    lappend problems $message
}
verdict [expr {![llength $problems]}] "$mode: constraints read cleanly" [join $problems "\n"]

# Unconstrained endpoints, unclocked registers, missing port delays, loops
utl::teeStringBegin
check_setup -verbose
set log [utl::teeStringEnd]
set findings {}
foreach line [split $log "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are*" $line]} {
        continue
    }
    lappend findings $line
}
verdict [expr {![llength $findings]}] "$mode: check_setup is clean" [join $findings "\n"]

# The rest needs only one session, the flow's own
if {$mode ne "flow"} {
    puts "$passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

# Macros
# Each is placed and fixed, inside the core, on the manufacturing grid, and
# overlaps no other macro.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set problems {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "[$inst getName] is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [lindex $macros $i] a ax0 ay0 ax1 ay1
        lassign [lindex $macros $j] b bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend problems "$a overlaps $b"
        }
    }
}
verdict [expr {[llength $macros] == 12 && ![llength $problems]}] \
    "12 macros placed legally ([llength $macros] found)" [join $problems "\n"]

# Standard cells
utl::teeStringBegin
set status [catch {check_placement -verbose} message]
set log [utl::teeStringEnd]
verdict [expr {!$status}] "check_placement is clean" "$message\n$log"

# Supplies
# Every supply pin of every instance is on its net, and each net passes
# check_power_grid.
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}
verdict [expr {![llength $problems]}] "every supply pin is connected" [join $problems "\n"]

foreach net {VDD VSS} {
    utl::teeStringBegin
    set status [catch {check_power_grid -net $net} message]
    set log [utl::teeStringEnd]
    set problems [lsearch -all -inline -regexp [split $log "\n"] {WARNING|ERROR}]
    verdict [expr {!$status && ![llength $problems]}] "check_power_grid $net" "$message\n[join $problems "\n"]"
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
