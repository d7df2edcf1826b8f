# Timing of a database in functional mode, as sign-off's main mode sees it

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)

# Databases with a clock tree are timed with propagated clocks, and the port
# budgets then count from the registers' mean clock arrival.
set tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $::env(XBAR_ROOT)/constraints/xbar_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree_built} {
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set report $::env(REPORT_FILE)
set format {-format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1}

proc registers_of {pattern} {
    return [get_cells -quiet -filter "ref_name =~ SDFH*" $pattern]
}

sta::redirect_file_begin $report
puts "Worst setup slack over both corners"
report_worst_slack -max -digits 1
report_tns -digits 1
puts "\nWorst hold path, fast corner"
report_checks -path_delay min -corner fast -format end

puts "\nWorst paths, slow corner"
report_checks -path_delay max -corner slow -group_path_count 3 {*}$format

puts "\nAllocator loop, slow corner"
set allocator [registers_of u_allocator.*]
report_checks -path_delay max -corner slow -from $allocator -to $allocator {*}$format

puts "\nCRC check, slow corner"
report_checks -path_delay max -corner slow -from [registers_of g_port*.u_rx.in_flit_q*] {*}$format

puts "\nEndpoint slack histogram, slow corner"
report_checks -path_delay max -corner slow -group_path_count 40 -format end
sta::redirect_file_end
puts "Timing report written to $report"
