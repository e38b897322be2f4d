# Clock stage delays on the placement estimate and on global routes
# For every clock net: its loads, bounding box and half-perimeter, and the delay from its driver's output to its
# latest load at FF and SS, first on the placement estimate and then on a global route made as the routing stage
# makes it. The nets are listed from the one whose stage grows most on global routes.
# Usage: CHECK_DB=<database with a built tree> [CLOCK_STAGES_OUT=<file>] openroad -exit scripts/clock_stages.tcl

set repository [file dirname [file dirname [file normalize [info script]]]]
source [file join $repository flow settings.tcl]
source [file join $repository flow corners.tcl]

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "clock_stages: FAIL, cannot run: CHECK_DB is not given or missing"
    exit 2
}
load_corners $::env(CHECK_DB)
set block [ord::get_db_block]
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

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Clock nets driven by a cell, with their driver and loads
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![llength $loads]} continue
    lappend clock_nets [list $net $driver $loads]
}
if {![llength $clock_nets]} {
    puts "clock_stages: FAIL, no clock net with a driving cell in $::env(CHECK_DB)"
    exit 2
}

proc stage_delays {} {
    global clock_nets
    sta::worst_slack_cmd max
    set delays [dict create]
    foreach entry $clock_nets {
        lassign $entry net driver loads
        foreach corner {slow fast} {
            set start [pin_arrival [sta_pin $driver] $corner]
            set latest ""
            foreach iterm $loads {
                set arrival [pin_arrival [sta_pin $iterm] $corner]
                if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
                    set latest $arrival
                }
            }
            if {$start ne "" && $latest ne ""} {
                dict set delays [$net getName] $corner [expr {$latest - $start}]
            }
        }
    }
    return $delays
}

estimate_parasitics -placement
set placed [stage_delays]

# Route globally as the routing stage does
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
foreach {layer adjustment} {M2 0.55 M3 0.45 M4 0.15 M6 0.10} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 5 -allow_congestion
set_global_route_rc
estimate_parasitics -global_routing
set routed [stage_delays]

# Rank the nets by the growth of their stage at FF
set rows {}
foreach entry $clock_nets {
    lassign $entry net driver loads
    set name [$net getName]
    if {![dict exists $placed $name fast] || ![dict exists $routed $name fast]} continue
    set growth [expr {[dict get $routed $name fast] - [dict get $placed $name fast]}]
    lappend rows [list $growth $entry]
}
set rows [lsort -real -decreasing -index 0 $rows]
set out [expr {[info exists ::env(CLOCK_STAGES_OUT)] ? $::env(CLOCK_STAGES_OUT) : "clock_stages.txt"}]
set stream [open $out w]
puts $stream "# Written by scripts/clock_stages.tcl from $::env(CHECK_DB)"
puts $stream "# net loads driver_xy_um bbox_um hpwl_um stage_ff_placed stage_ff_gr stage_ss_placed stage_ss_gr"
set total_growth 0.0
foreach row $rows {
    lassign $row growth entry
    lassign $entry net driver loads
    set name [$net getName]
    set xs {}
    set ys {}
    foreach iterm [concat [list $driver] $loads] {
        lassign [$iterm getAvgXY] found x y
        lappend xs [ord::dbu_to_microns $x]
        lappend ys [ord::dbu_to_microns $y]
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    puts $stream [format "%s %d %.1f,%.1f %.1f,%.1f-%.1f,%.1f %.1f %.1f %.1f %.1f %.1f" $name [llength $loads] \
        [lindex $xs 0] [lindex $ys 0] $x0 $y0 $x1 $y1 [expr {$x1 - $x0 + $y1 - $y0}] \
        [dict get $placed $name fast] [dict get $routed $name fast] [dict get $placed $name slow] \
        [dict get $routed $name slow]]
    set total_growth [expr {$total_growth + $growth}]
}
close $stream
puts [format "clock_stages: %d clock nets, mean growth at FF %.1f ps, worst %.1f ps (%s), written to %s" \
    [llength $rows] [expr {$total_growth / max(1, [llength $rows])}] [lindex $rows 0 0] \
    [[lindex $rows 0 1 0] getName] $out]
