# Dickite-BPU global routing: route globally, repair on the global routes, route globally again, and
# write the database that detailed routing starts from
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners $::env(CTS_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set report [open $report_dir/route_global.txt w]
puts $report "# Written by flow/route_global.tcl"

# Read the constraints after the tree, with scan_en free
set_wire_estimates
set_dont_use $dont_use_cells
estimate_parasitics -placement
set ::clock_tree_built 1
set ::flow_scan_en_free 1
read_sdc $::env(FUNC_SDC)

# Set the routing layers and their derating
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $::env(ROUTE_LAYER_ADJUSTMENT)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access

# Route globally and keep the overflow that the rip-up passes leave
# On this floorplan a few hundred units of overflow stay around the macro pins, and the detailed router clears
# them (route-30: 111 units, no marker after 13 iterations). Detailed routing must still end without a marker.
set allow_violations $::env(ROUTE_ALLOW_VIOLATIONS)
set congestion_report $report_dir/route_congestion.rpt
set route_options [list -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
    -congestion_report_file $congestion_report -verbose]
if {$allow_violations || $::env(ROUTE_KEEP_OVERFLOW)} {
    lappend route_options -allow_congestion
}

# Take the clock nets' non-default rules off
# Under overflow the router drops them one net at a time (GRT-0273) and repeats its rip-up passes after each.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
if {[catch {global_route {*}$route_options} message]} {
    stage_failed "global routing left overflow ($message), see $congestion_report"
}

# Sum the overflow that the congestion report lists
proc report_overflow {path label report} {
    set cells 0
    set total 0
    if {[file exists $path]} {
        set stream [open $path]
        while {[gets $stream line] >= 0} {
            if {[regexp {overflow:\s*(\d+)} $line -> excess]} {
                incr cells
                incr total $excess
            }
        }
        close $stream
    }
    puts "${label}_overflow $total in $cells global cells"
    puts $report "${label}_overflow $total"
    puts $report "${label}_overflow_cells $cells"
}
report_overflow $congestion_report global_route $report
set_global_route_rc
estimate_parasitics -global_routing
report_corner_slack global_route $report

# Repair from the global routes, then route the whole block globally again
# Nets that repair changes are timed from Steiner estimates and the rest from their global routes. In route-16a
# the incremental global router, which repair drove net by net, took half an hour over the repairs and then
# stopped on an edge usage of 65535 (GRT-0229) once legalization had moved cells; a fresh global route of the
# repaired block takes about nine minutes.
if {$::env(ROUTE_REPAIR)} {
    est::set_parasitics_src placement
    repair_design
    repair_timing -setup -repair_tns $::env(ROUTE_REPAIR_TNS_PERCENT) -max_utilization $::env(PLACE_MAX_UTILIZATION)
    repair_hold $::env(HOLD_MARGIN_PS) $::env(PLACE_MAX_UTILIZATION)
    legalize
    grt::clear_route_guides
    if {[catch {global_route {*}$route_options} message]} {
        stage_failed "global routing after repair left overflow ($message), see $congestion_report"
    }
    report_overflow $congestion_report repaired $report
    estimate_parasitics -global_routing
    report_corner_slack repaired $report
}

# Route in detail only from timing near closure
# Detailed routing takes about an hour an iteration here, so it starts only when setup on the global routes is
# within 5% of the period at SS and hold is met at both corners.
set setup_floor [expr {-0.05 * 1250.0}]
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $report [format "global_route_gate setup %.1f hold %.1f" $worst_setup $worst_hold]
set timing_gate [expr {!$allow_violations && $::env(ROUTE_TIMING_GATE)}]
if {!$timing_gate} {
    puts $report "global_route_gate off"
}
if {($worst_setup < $setup_floor || $worst_hold < 0) && $timing_gate} {
    close $report
    stage_failed [format "global-route timing is not near closure (setup %.1f ps, hold %.1f ps)" $worst_setup \
        $worst_hold]
}

# Check antennas
# The kit's technology LEF has no antenna rules and the library no diode, so there is nothing to repair, and any
# finding stops the stage.
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.rpt]
if {$antenna_nets} {
    stage_failed "$antenna_nets nets break antenna rules"
}

# Write the database that detailed routing starts from
# The global routes travel in it as route guides, which the detailed router reads.
close $report
save_checkpoint $::env(GLOBAL_ROUTE_DB)
