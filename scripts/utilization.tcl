# Core utilization at the floorplan against the 48% target

set database $::env(CHECK_ODB)
set target 48.0

# The floorplan hook sizes the core for 48% from the synthesized area and
# snaps it to the site grid and to whole row pairs, which moves the figure by
# about 0.1 point, and the repair at the floorplan moves it by about as much
# again. One point either side covers both, while a wrong outline or a lost
# macro (a retry buffer is 4.6 points) still fails.
set tolerance 1.0

proc utilization {database} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $database
    set block [[$db getChip] getBlock]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]

    # Area by kind
    # The 48% counts logic cells and macros. Taps, fillers and decaps are
    # physical only and are reported apart.
    set cells 0.0
    set macros 0.0
    set physical 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master isFiller] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
                  || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            set physical [expr {$physical + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    odb::dbDatabase_destroy $db
    return [list $core_area $cells $macros $physical \
        [expr {100.0 * ($cells + $macros) / $core_area}]]
}

# Floorplan
if {![file exists $database]} {
    puts "utilization: FAIL $database not found"
    exit 1
}
lassign [utilization $database] core_area cells macros physical percent
puts [format "%-16s %10s %10s %10s %10s %8s" database core cells macros physical util]
puts [format "%-16s %10.1f %10.1f %10.1f %10.1f %7.2f%%" \
    [file tail $database] $core_area $cells $macros $physical $percent]

# Later stages, for information
foreach stage {3_place 4_cts 5_route 6_final} {
    set later [file join [file dirname $database] $stage.odb]
    if {[file exists $later] && [file normalize $later] ne [file normalize $database]} {
        lassign [utilization $later] stage_core stage_cells stage_macros stage_physical stage_percent
        puts [format "%-16s %10.1f %10.1f %10.1f %10.1f %7.2f%%" \
            $stage.odb $stage_core $stage_cells $stage_macros $stage_physical $stage_percent]
    }
}

set figure [format "%.2f%% (cells %.1f + macros %.1f um2 over core %.1f um2), target %.0f +/- %.0f points" \
    $percent $cells $macros $core_area $target $tolerance]
if {abs($percent - $target) > $tolerance} {
    puts "utilization: FAIL $figure"
    exit 1
}
puts "utilization: PASS $figure"
