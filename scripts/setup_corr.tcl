# Setup slack of every endpoint at the slow corner on the final database:
# sign-off's extraction against the flow's estimate at global routing, with the
# platform's layer values and with the fitted ones (scripts/fitted_rc.tcl).
# scripts/setup_corr.py compares the files that this writes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set out_dir $::env(CORR_DIR)
file mkdir $out_dir

# Another revision's clocks may be asked for (make XBAR_REV=b CORR_REV=c).
if {[env_var_exists_and_non_empty CORR_REV]} {
    set ::env(XBAR_REV) $::env(CORR_REV)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/xbar_flow.sdc
set_propagated_clock [all_clocks]

source $::env(XBAR_ROOT)/scripts/endpoint_slack.tcl

proc write_setup {file} {
    if {[catch {write_slacks $file max slow} message]} {
        puts "setup_corr: FAIL $message"
        exit 1
    }
}

# The worst extracted endpoint's path in full, clock paths included, so that
# the difference can be split into launch clock, data and capture clock
proc write_worst {file} {
    set pin [get_pins -quiet $::worst_pin]
    if {[llength $pin] == 0} {
        puts "setup_corr: FAIL worst endpoint $::worst_pin not found for $file"
        exit 1
    }
    report_checks -path_delay max -corner slow -to $pin -format full_clock_expanded \
        -fields {slew cap} -digits 1 > $file
}

# Extraction of the routed database
read_spef -corner slow $::env(CORR_SPEF)
read_spef -corner fast $::env(CORR_SPEF)
write_setup $out_dir/setup_extracted.txt
set worst_slack 1.0e30
set stream [open $out_dir/setup_extracted.txt r]
foreach line [split [string trim [read $stream]] \n] {
    lassign [split $line \t] name slack
    if {$slack < $worst_slack} {
        set worst_slack $slack
        set ::worst_pin $name
    }
}
close $stream
write_worst $out_dir/worst_extracted.rpt

# The flow's estimates on the same database
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
global_route -congestion_iterations 30
estimate_parasitics -global_routing
write_setup $out_dir/setup_estimated.txt
write_worst $out_dir/worst_estimated.rpt
source $::env(CORR_RC)
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
write_setup $out_dir/setup_estimated_calibrated.txt
write_worst $out_dir/worst_estimated_calibrated.rpt
