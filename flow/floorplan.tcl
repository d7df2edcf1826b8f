# Core outline from the synthesized area

set block [ord::get_db_block]
set site_width 0.054
set row_pair 0.54
set margin 2.16
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect $::env(CORE_ASPECT_TARGET)

# Cell and macro area
# Every DFFHQNx1 becomes an SDFHx1 right after the floorplan, so it is counted
# at the scan flop's size already.
set db [ord::get_db]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] eq "DFFHQNx1_ASAP7_75t_L"} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flops
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# An outline given in the configuration wins. Otherwise the core is sized for
# the target utilization and aspect, with its width on the site grid and its
# height on a whole number of row pairs so that both rails end the same way.
if {[info exists ::env(CORE_AREA)] && $::env(CORE_AREA) ne ""} {
    lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
    set core_width [expr {$core_x1 - $core_x0}]
    set core_height [expr {$core_y1 - $core_y0}]
    set source "configuration"
} else {
    set core_target [expr {($cell_area + $macro_area) / $utilization}]
    set width [expr {sqrt($core_target / $aspect)}]
    set core_width [expr {round($width / $site_width) * $site_width}]
    set core_height [expr {round($width * $aspect / $row_pair) * $row_pair}]
    set core_x0 $margin
    set core_y0 $margin
    set core_x1 [expr {$margin + $core_width}]
    set core_y1 [expr {$margin + $core_height}]
    set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
    set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]]
    set source "synthesis area"
}
unset -nocomplain ::env(CORE_UTILIZATION)

# Report
set core_area [expr {$core_width * $core_height}]
set lines [list \
    "outline from      $source" \
    [format "standard cells    %.1f um2 (%d flops counted as SDFHx1)" $cell_area $flops] \
    [format "macros            %.1f um2" $macro_area] \
    [format "core              %.3f x %.3f um, %.1f um2" $core_width $core_height $core_area] \
    [format "aspect            %.3f" [expr {$core_height / $core_width}]] \
    [format "utilization       %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    "core area         $::env(CORE_AREA)" \
    "die area          $::env(DIE_AREA)"]
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/2_floorplan_outline.rpt w]
foreach line $lines {
    puts "Floorplan: $line"
    puts $report $line
}
close $report
