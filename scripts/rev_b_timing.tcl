# Functional-mode timing of a routed database at another revision's clock
# Used on revision A's signed-off database with the revision B constraints,
# to size B's timing ECO before it starts.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)

set ::clock_tree_built 1
set ::env(XBAR_REV) $::env(TIMING_REV)
read_sdc $::env(XBAR_ROOT)/constraints/xbar_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

source $::env(XBAR_ROOT)/scripts/endpoint_slack.tcl

proc endpoint_summary {corner kind limit} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    set count [llength $paths]
    set total 0.0
    set units [dict create]
    foreach path $paths {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        set unit [unit_of [get_full_name [get_property $path endpoint]]]
        dict incr units $unit
    }
    puts [format "%s %s: failing endpoints %d, TNS %.1f ps" $corner $kind $count $total]
    dict for {unit n} $units {
        puts [format "    %-28s %d" $unit $n]
    }
    puts "Worst $limit endpoints:"
    foreach path [lrange $paths 0 [expr {$limit - 1}]] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts [format "  %8.1f  %-24s -> %-24s  %s -> %s" [get_property $path slack] \
            [unit_of $start] [unit_of $end] $start $end]
    }
}

sta::redirect_file_begin $::env(REPORT_FILE)
puts "Revision $::env(TIMING_REV) constraints on $::env(REPORT_ODB)"
foreach corner {slow fast} {
    puts "\nCorner $corner"
    puts "setup WNS [format %.1f [worst_slack -corner $corner -max]] ps"
    puts "hold WNS [format %.1f [worst_slack -corner $corner -min]] ps"
}
puts ""
endpoint_summary slow max 10
puts ""
endpoint_summary fast min 10
puts ""
endpoint_summary slow min 10
puts "\nWorst setup path, slow corner"
set worst [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
report_checks -path_delay max -corner slow -to [get_property $worst endpoint] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
sta::redirect_file_end
puts "Report written to $::env(REPORT_FILE)"
