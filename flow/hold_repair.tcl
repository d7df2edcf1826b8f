# Hold repair by endpoint class, with delay cells sized to the need

# The constraints' clock uncertainty. A value set on a clock pin replaces the
# clock's for both checks, so a pin that gets more hold uncertainty gets the
# setup uncertainty again with it.
set ::hold_uncertainty 8.0
set ::setup_uncertainty 35.0
set ::hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Per-class margins
# repair_timing takes one margin, the scan inputs'. Macros, and registers and
# clock gates whose data or enable input is near its hold limit, get the rest
# as clock uncertainty on their clock pins for the repair. A register's scan
# and data inputs share its clock pin, so only registers whose data input
# needs it are raised.
proc set_hold_margins {scan data macro} {
    # Clock pins by margin, found before any is set, because each setting
    # times the clock network again
    set macro_pins {}
    set data_pins {}
    set check_pin ""
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend macro_pins {*}[get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock==1"]
        } elseif {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
            set data_pin [get_pins -quiet [$inst getName]/[expr {[string match ICG* [$master getName]] ? "ENA" : "D"}]]
            if {[llength $data_pin] == 1 && [get_property $data_pin slack_min] <= $data + 20.0} {
                lappend data_pins [get_pins [$inst getName]/CLK]
                if {$check_pin eq ""} {
                    set check_pin $data_pin
                }
            }
        }
    }

    set raised {}
    if {$check_pin ne ""} {
        set setup_before [get_property $check_pin slack_max]
    }
    foreach {pins extra} [list $macro_pins [expr {$macro - $scan}] $data_pins [expr {$data - $scan}]] {
        if {$extra > 0 && [llength $pins] > 0} {
            set_clock_uncertainty -hold [expr {$::hold_uncertainty + $extra}] $pins
            set_clock_uncertainty -setup $::setup_uncertainty $pins
            lappend raised {*}$pins
        }
    }
    if {$check_pin ne "" && abs([get_property $check_pin slack_max] - $setup_before) > 0.01} {
        error "setup slack at [get_full_name $check_pin] moved with its clock pin's uncertainty:\
               the constraints' setup uncertainty is not $::setup_uncertainty ps"
    }
    puts "Hold margins: scan inputs $scan ps, data inputs $data ps on [llength $data_pins] clock pins,\
          macros $macro ps on [llength $macro_pins]"
    return $raised
}

proc clear_hold_margins {pins} {
    if {[llength $pins] > 0} {
        unset_clock_uncertainty -hold -setup $pins
    }
}

# Delay cells sized down
# repair_timing puts the largest delay cell on every endpoint, also where a
# few ps are missing. Each pass moves every hold buffer whose path has room
# to the smallest cell whose delay it can lose, skipping buffers next to
# another one that moves in the same pass, then undoes a move wherever the
# path's hold slack, or that of the other loads of its driver, fell below the
# target. Delays are the cells' at the fast
# corner with a 10 ps input slew and 1.44 fF of load.
# A smaller cell loads its driver less, which speeds up the other loads on
# that net, so their hold is watched too, through the driver's output pin.
proc driver_slack {inst} {
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                return [list $pin [get_property $pin slack_min]]
            }
        }
    }
    return {"" 0.0}
}

proc resize_hold_buffers {target} {
    set delay [dict create HB1xp67_ASAP7_75t_L 15.3 HB2xp67_ASAP7_75t_L 22.0 \
                   HB3xp67_ASAP7_75t_L 29.5 HB4xp67_ASAP7_75t_L 37.8 BUFx2_ASAP7_75t_L 17.8]
    set block [ord::get_db_block]
    set buffers {}
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]] && [dict exists $delay [[$inst getMaster] getName]]} {
            lappend buffers $inst
        }
    }
    set resized 0
    for {set pass 1} {$pass <= 6} {incr pass} {
        set room [dict create]
        set feed [dict create]
        foreach inst $buffers {
            set name [$inst getName]
            dict set room $name [expr {[get_property [get_pins $name/Y] slack_min] - $target}]
            dict set feed $name [driver_slack $inst]
        }
        set moved [dict create]
        set busy [dict create]
        foreach inst $buffers {
            set name [$inst getName]
            if {[dict exists $busy $name]} {
                continue
            }
            set current [[$inst getMaster] getName]
            set choice ""
            foreach cell $::hold_cells {
                if {$cell eq $current} {
                    break
                }
                if {[dict get $delay $current] - [dict get $delay $cell] < [dict get $room $name]} {
                    set choice $cell
                    break
                }
            }
            if {$choice eq ""} {
                continue
            }
            dict set moved $name $current
            replace_cell $name [lindex [get_lib_cells */$choice] 0]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                foreach neighbour [$net getITerms] {
                    dict set busy [[$neighbour getInst] getName] 1
                }
            }
        }
        set undone 0
        dict for {name previous} $moved {
            lassign [dict get $feed $name] driver before
            set after [lindex [driver_slack [$block findInst $name]] 1]
            if {[get_property [get_pins $name/Y] slack_min] < $target
                || ($driver ne "" && $after < min($before, $target))} {
                replace_cell $name [lindex [get_lib_cells */$previous] 0]
                incr undone
            }
        }
        set kept [expr {[dict size $moved] - $undone}]
        incr resized $kept
        puts "Hold buffer sizing pass $pass: [dict size $moved] moved, $undone moved back"
        if {$kept == 0} {
            break
        }
    }
    set count [dict create]
    foreach inst $buffers {
        dict incr count [[$inst getMaster] getName]
    }
    puts "Hold buffers: [llength $buffers], by cell: $count, $resized size changes"
}
