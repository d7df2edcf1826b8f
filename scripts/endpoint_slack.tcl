# Endpoints by kind and by unit, for the timing analyses, and the slack of
# every endpoint for the comparisons of estimates against extraction
# (scripts/setup_corr.py, scripts/eco_error.py)

# Unit of a pin: the first two levels of its instance name
proc unit_of {pin} {
    set name [get_full_name [get_cells -of_objects [get_pins $pin]]]
    set parts [split $name .]
    if {[string match g_* [lindex $parts 0]]} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

proc endpoint_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set lib_pin [get_property $pin lib_pin_name]
    if {![regexp {_ASAP7_} $cell]} {
        return macro
    }
    if {[string match ICG* $cell]} {
        return gate
    }
    if {$lib_pin eq "SI" || $lib_pin eq "SE"} {
        return scan
    }
    return register
}

proc start_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {_ASAP7_} $cell]} {
        return macro
    }
    return register
}

# One line an endpoint: name, slack in ps, endpoint kind, start kind
proc write_slacks {file delay corner} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max 1.0e6]
    if {[llength $paths] == 0} {
        error "no $delay paths found at the $corner corner for $file"
    }
    set stream [open $file w]
    foreach path $paths {
        set end [get_property $path endpoint]
        set start [get_property $path startpoint]
        puts $stream [join [list [get_full_name $end] [get_property $path slack] \
                                [endpoint_kind $end] [start_kind $start]] \t]
    }
    close $stream
    puts "[llength $paths] endpoints in $file"
}
