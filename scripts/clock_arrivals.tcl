# Clock arrivals on the placement estimate and on global routes

set repository [file dirname [file dirname [file normalize [info script]]]]
source [file join $repository flow settings.tcl]
source [file join $repository flow corners.tcl]

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "clock_arrivals: FAIL, cannot run: CHECK_DB is not given or missing"
    exit 2
}
load_corners $::env(CHECK_DB)
set_wire_estimates
set ::clock_tree_built 1
set ::flow_scan_en_free 1
read_sdc [file join $repository constraints bpu_func.sdc]

proc pin_arrival {pin corner} {
    set iterator [[lindex [$pin vertices] 0] path_iterator rise max]
    set arrival ""
    while {[$iterator has_next]} {
        set path [$iterator next]
        if {[lindex [$path tag] 1] eq $corner && [string match "*(clock prop)*" [$path tag]]} {
            set arrival [sta::time_sta_ui [$path arrival]]
        }
    }
    $iterator finish
    return $arrival
}

# Report register and SRAM clock arrivals at both corners
proc report_arrivals {label} {
    sta::worst_slack_cmd max
    foreach corner {slow fast} {
        set macros {}
        set registers {}
        foreach pin [get_pins [all_registers -clock_pins -clock clk]] {
            set arrival [pin_arrival $pin $corner]
            if {$arrival eq ""} continue
            if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
                lappend macros $arrival
            } else {
                lappend registers $arrival
            }
        }
        foreach {name values} [list registers $registers macros $macros] {
            set values [lsort -real $values]
            puts [format "clock_arrivals: %s %s %s mean %.1f earliest %.1f latest %.1f ps" $label $corner $name \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] [lindex $values end]]
        }
    }
    puts [format "clock_arrivals: %s worst hold at FF %.1f ps, worst setup at SS %.1f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_scene fast min]] [sta::time_sta_ui [sta::worst_slack_scene slow max]]]
}

estimate_parasitics -placement
report_arrivals placement

# Route globally as the routing stage does, with a few rip-up rounds
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
foreach {layer adjustment} {M4 0.15 M6 0.10} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 5 -allow_congestion
estimate_parasitics -global_routing
report_arrivals global_route
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
