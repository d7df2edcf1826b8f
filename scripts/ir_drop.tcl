# Static IR drop at the workload's instance powers, both supplies

# No Liberty is read. With the platform's Liberty loaded, the solver gave
# 37% on revision A's final grid, which sign-off measured at 1.95%, and the
# same powers without it gave the expected figure. The cause was not found.

set database $::env(CHECK_ODB)
set power_file $::env(POWER_FILE)
set out_dir $::env(IR_DIR)
foreach file [list $database $power_file] {
    if {![file exists $file]} {
        puts "ir_drop: FAIL $file not found"
        exit 1
    }
}
file mkdir $out_dir

# Limits
# The supply is the typical corner's, at which the workload's power is taken.
# Each macro draws the specification's figure on top of its Liberty power.
set drop_limit_pct 3.0
set supply_volts 0.7
set macro_extra_watts {fakeregfile_64x64 3.0e-3 fakeram_256x128 6.0e-3}

read_db $database
set block [ord::get_db_block]

# Layer resistance
# The solver reads the technology's sheet and cut resistances, which the
# platform leaves empty. They are made from the per-length values of the
# platform's RC file (kilohms per micron, times the layer's width) and, for M8
# and M9, of the flow's own file.
set tech [ord::get_db_tech]
foreach rc_file [list $::env(PLATFORM_DIR)/setRC.tcl flow/layer_rc.tcl] {
    set file [open $rc_file]
    foreach line [split [read $file] \n] {
        if {![regexp {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $line -> kind name kilohms]} {
            continue
        }
        set layer [$tech findLayer $name]
        if {$kind eq "layer"} {
            $layer setResistance [expr {1e3 * $kilohms * [ord::dbu_to_microns [$layer getWidth]]}]
        } else {
            $layer setResistance [expr {1e3 * $kilohms}]
        }
    }
    close $file
}
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    if {[[$tech findLayer $name] getResistance] <= 0} {
        puts "ir_drop: FAIL no resistance for $name"
        exit 1
    }
}

# Instance powers
# One row per instance: name, cell, internal, switching, leakage and total
# power in watts. A row that does not parse, or an instance that is not in the
# database, fails the check, so that a power file of another netlist is not
# taken in part.
set power [dict create]
set file [open $power_file]
gets $file header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
    puts "ir_drop: FAIL $power_file has no instance, cell and total_w columns"
    exit 1
}
set line_number 1
while {[gets $file line] >= 0} {
    incr line_number
    set fields [split $line \t]
    set watts [lindex $fields end]
    if {[llength $fields] != 6 || ![string is double -strict $watts] || $watts < 0} {
        puts "ir_drop: FAIL line $line_number of $power_file does not parse: $line"
        exit 1
    }
    dict set power [lindex $fields 0] $watts
}
close $file

set scene [sta::cmd_scene]
set powered 0
set total_watts 0.0
set macro_watts 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![dict exists $power $name]} {
        continue
    }
    set watts [dict get $power $name]
    if {[dict exists $macro_extra_watts $master]} {
        set watts [expr {$watts + [dict get $macro_extra_watts $master]}]
        set macro_watts [expr {$macro_watts + $watts}]
    }
    psm::set_inst_power $inst $scene $watts
    set total_watts [expr {$total_watts + $watts}]
    incr powered
}
set missing [expr {[dict size $power] - $powered}]
if {$missing > 0} {
    puts "ir_drop: FAIL $missing instances of $power_file are not in $database"
    exit 1
}
puts [format "power: %d instances, %.1f mW, %.1f mW of it in macros" \
    $powered [expr {1e3 * $total_watts}] [expr {1e3 * $macro_watts}]]

# Drop per supply
# The block's M9 pins are the sources, as the chip's mesh will feed them.
# The solver takes a pin's shapes as feed points only, not as wires, so each
# pin is also drawn as a strap of its net.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
        }
    }
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
set status PASS
set results {}
foreach net_name {VDD VSS} {
    set voltage_file $out_dir/$net_name.voltage.csv
    file delete $voltage_file
    analyze_power_grid -net $net_name -voltage_file $voltage_file
    if {![file exists $voltage_file]} {
        puts "ir_drop: FAIL no voltages written for $net_name"
        exit 1
    }

    # Worst node
    set worst_drop -1.0
    set worst_where ""
    set nodes 0
    set file [open $voltage_file]
    gets $file header
    while {[gets $file line] >= 0} {
        lassign [split $line ,] instance terminal layer x y volts
        if {![string is double -strict $volts]} {
            puts "ir_drop: FAIL $voltage_file line does not parse: $line"
            exit 1
        }
        set drop [expr {$net_name eq "VDD" ? $supply_volts - $volts : $volts}]
        if {$drop > $worst_drop} {
            set worst_drop $drop
            set worst_where "$instance ($x, $y)"
        }
        incr nodes
    }
    close $file
    if {$nodes == 0} {
        puts "ir_drop: FAIL $voltage_file has no nodes"
        exit 1
    }

    set drop_pct [expr {100.0 * $worst_drop / $supply_volts}]
    set verdict [expr {$drop_pct > $drop_limit_pct ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} {
        set status FAIL
    }
    puts [format "%s %s %.2f%% (at most %.0f%%), %.1f mV at %s, %d nodes" \
        $net_name $verdict $drop_pct $drop_limit_pct [expr {1e3 * $worst_drop}] $worst_where $nodes]
    lappend results [format "%s %.2f%%" $net_name $drop_pct]
}

puts [format "ir_drop: %s %s at %.1f mW" $status [join $results ", "] [expr {1e3 * $total_watts}]]
if {$status ne "PASS"} {
    exit 1
}
