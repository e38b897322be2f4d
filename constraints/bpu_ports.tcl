# Dickite-BPU port and cell lookups

# Find ports by patterns and stop on a pattern that matches nothing
proc interface_ports {patterns {direction ""}} {
    set ports {}
    foreach pattern $patterns {
        if {$direction eq ""} {
            set found [get_ports -quiet $pattern]
        } else {
            set found [get_ports -quiet -filter "direction == $direction" $pattern]
        }
        if {[llength $found] == 0} {
            error [string map {"  " " "} "no $direction port matches $pattern"]
        }
        lappend ports {*}$found
    }
    return $ports
}

# Find library cells by pattern and stop on a pattern that matches nothing
proc library_cells {pattern} {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells] == 0} {
        error "no library cell matches $pattern"
    }
    return $cells
}

# Give the ports of one interface their budget against the clock's mean arrival
proc set_port_budget {clock budget ports} {
    set reference [at_mean_arrival $clock]
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set_input_delay {*}$reference -min 0 $port
            set_input_delay {*}$reference -max $budget $port
        } else {
            set_output_delay {*}$reference -min 0 $port
            set_output_delay {*}$reference -max $budget $port
        }
    }
}
