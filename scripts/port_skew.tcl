# Clock insertion delay and skew at the port registers, functional mode

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database $::env(CHECK_ODB)
set report_file $::env(SKEW_REPORT)
set ideal [expr {[info exists ::env(SKEW_IDEAL)] && $::env(SKEW_IDEAL) eq "1"}]
if {![file exists $database]} {
    puts "port_skew: FAIL $database not found"
    exit 1
}

# Limits
# A port register may sit 5% of its clock's period or 30 ps from the mean
# clock arrival, whichever is larger.
set skew_fraction 0.05
set skew_floor 30e-12

read_db $database
set block [ord::get_db_block]

# Clock tree present
# A placed database still has one clock net from the port to every sink,
# and its propagated figures mean nothing. Ideal clocks are used there only
# to try the queries, and the check fails.
set tree_built 1
foreach name {clk axi_clk} {
    set net [[$block findBTerm $name] getNet]
    if {[llength [$net getITerms]] > 64} {
        set tree_built 0
    }
}
if {!$tree_built && !$ideal} {
    puts "port_skew: FAIL no clock tree in $database (run it on 4_cts.odb or later)"
    exit 1
}

# Constraints and parasitics as the flow has them after the tree is built
if {!$ideal} {
    set ::clock_tree_built 1
}
read_sdc $::env(XBAR_ROOT)/constraints/xbar_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $database].spef
if {[file exists $spef]} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    set parasitics "SPEF [file tail $spef]"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
if {!$ideal} {
    set_propagated_clock [all_clocks]
}

# Port registers
# Data ports only. Clocks, resets and scan ports are left out, since scan_en
# is held low in this mode and the resets enter through their synchronizers.
set skip_ports {clk axi_clk rst_n axi_rst_n scan_en scan_in* scan_out*}
set data_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $skip_ports {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {!$skip} {
        lappend data_inputs $port
    }
}
set data_outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
        lappend data_outputs $port
    }
}
# Clock gates whose enable comes from a port are not registers and are left out.
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set port_side [dict create]
foreach {side pins} [list in [get_fanout -from $data_inputs -endpoints_only -flat] \
                         out [get_fanin -to $data_outputs -startpoints_only -flat]] {
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        set register [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $registers $register]} {
            dict set port_side $register $side 1
        }
    }
}

# Clock arrival at every register, per corner
# The capture clock delay of the register's own data check is read from a
# setup path (early arrival) and a hold path (late arrival), and their mean
# is taken, so that the 5% derates on either side cancel.
set arrival [dict create]
set clock_of [dict create]
set data_pins [all_registers -data_pins]
foreach corner $::env(CORNERS) {
    foreach side {max min} {
        set ends [find_timing_paths -to $data_pins -corner $corner -path_delay $side \
            -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
            set clock [$end target_clk]
            if {$clock eq "NULL"} {
                continue
            }
            set register [get_full_name [get_cells -of_objects [$end pin]]]
            if {![dict exists $arrival $register $corner $side]} {
                dict set arrival $register $corner $side [$end target_clk_delay]
                dict set clock_of $register [get_name $clock]
            }
        }
    }
}

# Registers by clock
set insertion [dict create]
set missing {}
dict for {register corners} $arrival {
    foreach corner $::env(CORNERS) {
        if {![dict exists $corners $corner max] || ![dict exists $corners $corner min]} {
            continue
        }
        set value [expr {([dict get $corners $corner max] + [dict get $corners $corner min]) / 2}]
        dict set insertion [dict get $clock_of $register] $corner $register $value
    }
}
dict for {register sides} $port_side {
    foreach corner $::env(CORNERS) {
        if {![dict exists $clock_of $register]
            || ![dict exists $insertion [dict get $clock_of $register] $corner $register]} {
            lappend missing "$register at $corner"
            break
        }
    }
}
set unclocked {}
dict for {register present} $registers {
    if {![dict exists $clock_of $register]} {
        lappend unclocked $register
    }
}

proc stats {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
    return [list $low $mean $high]
}

# Report
set file [open $report_file w]
puts $file "register clock side corner insertion_ps skew_ps"
puts "database $database, parasitics from $parasitics, clocks [expr {$ideal ? "ideal" : "propagated"}]"
puts [format "%-8s %-6s %-10s %6s %8s %8s %8s %9s %9s" clock corner registers count \
    min_ps mean_ps max_ps skew_ps limit_ps]
set failures 0
set worst_figure ""
set worst_margin -1e9
dict for {clock corners} $insertion {
    set period [[sta::find_clock $clock] period]
    set limit [expr {max($skew_fraction * $period, $skew_floor)}]
    dict for {corner registers} $corners {
        lassign [stats [dict values $registers]] low mean high
        puts [format "%-8s %-6s %-10s %6d %8.1f %8.1f %8.1f" $clock $corner all \
            [dict size $registers] [expr {$low * 1e12}] [expr {$mean * 1e12}] [expr {$high * 1e12}]]

        set port_values {}
        set worst 0.0
        set worst_register ""
        dict for {register value} $registers {
            if {![dict exists $port_side $register]} {
                continue
            }
            lappend port_values $value
            set skew [expr {$value - $mean}]
            set side [join [dict keys [dict get $port_side $register]] +]
            puts $file [format "%s %s %s %s %.1f %.1f" $register $clock $side $corner \
                [expr {$value * 1e12}] [expr {$skew * 1e12}]]
            if {abs($skew) > abs($worst)} {
                set worst $skew
                set worst_register $register
            }
            if {abs($skew) > $limit} {
                incr failures
            }
        }
        if {![llength $port_values]} {
            continue
        }
        lassign [stats $port_values] low port_mean high
        puts [format "%-8s %-6s %-10s %6d %8.1f %8.1f %8.1f %9.1f %9.1f  %s" $clock $corner port \
            [llength $port_values] [expr {$low * 1e12}] [expr {$port_mean * 1e12}] [expr {$high * 1e12}] \
            [expr {$worst * 1e12}] [expr {$limit * 1e12}] $worst_register]
        set margin [expr {abs($worst) - $limit}]
        if {$margin > $worst_margin} {
            set worst_margin $margin
            set worst_figure [format "%s %s %.1f ps against %.1f ps" $clock $corner \
                [expr {$worst * 1e12}] [expr {$limit * 1e12}]]
        }
    }
}
close $file
if {[llength $unclocked]} {
    puts "[llength $unclocked] registers without a timed data check are not in the means, first [lindex $unclocked 0]"
}

# Verdict
set port_count [dict size $port_side]
if {$port_count == 0 || [dict size $insertion] == 0} {
    puts "port_skew: FAIL no port registers or no clock arrivals found in $database"
    exit 1
}
if {[llength $missing]} {
    puts "port_skew: FAIL [llength $missing] of $port_count port registers have no clock arrival, first [lindex $missing 0]"
    exit 1
}
if {!$tree_built || $ideal} {
    puts "port_skew: FAIL ideal clocks on $database, figures for trying the queries only"
    exit 1
}
if {$failures} {
    puts "port_skew: FAIL $failures register arrivals out of limit over $port_count port registers, worst $worst_figure"
    exit 1
}
puts "port_skew: PASS $port_count port registers, worst skew $worst_figure"
