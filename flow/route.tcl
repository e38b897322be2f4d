# Dickite-BPU routing
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners $::env(CTS_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set report [open $report_dir/route.txt w]
puts $report "# Written by flow/route.tcl"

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

# Route globally and stop on any overflow
# A trial run may keep overflow and router markers. Both are counted in the report, and sign-off lists them.
set allow_violations $::env(ROUTE_ALLOW_VIOLATIONS)
set congestion_report $report_dir/route_congestion.rpt
set route_options [list -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
    -congestion_report_file $congestion_report -verbose]
if {$allow_violations} {
    lappend route_options -allow_congestion
}

# Take the clock nets' non-default rules off in a trial
# Under overflow the router drops them one net at a time (GRT-0273) and repeats its rip-up passes after each.
if {$allow_violations} {
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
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
save_checkpoint [file rootname $::env(ROUTE_DB)]_global.odb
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
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
    close $report
    puts "Global route only: detailed routing skipped"
    exit
}

# Check antennas
# The kit's technology LEF has no antenna rules and the library no diode, so there is nothing to repair, and any
# finding stops the stage.
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.rpt]
if {$antenna_nets} {
    stage_failed "$antenna_nets nets break antenna rules"
}

# Route in detail
set drc_report $report_dir/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -drc_report_iter_step 10 -verbose 1

# Count the router's markers
set markers [drt::detailed_route_num_drvs]
puts "router_violations $markers"
puts $report "router_violations $markers"
if {$markers && !$allow_violations} {
    close $report
    save_checkpoint [file rootname $::env(ROUTE_DB)]_violations.odb
    stage_failed "detailed routing left $markers violations, see $drc_report"
}

# Write the routed database before extraction, which drops the router's patches
save_checkpoint $::env(ROUTE_DB)

# Extract and time at each corner
proc extract_and_read {spef} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner [sta::scenes] {
        read_spef -corner $corner $spef
    }
}
set spef [file rootname $::env(ROUTE_DB)].spef
extract_and_read $spef
report_corner_slack routed $report

# Flag misses for the repair after routing
set misses 0
foreach corner [sta::scenes] {
    if {[sta::worst_slack_scene $corner min] < 0 || [sta::worst_slack_scene $corner max] < 0} {
        set misses 1
    }
}
puts $report "routed_misses $misses"

# Wire length is left to sign-off (wire_length_um): dbWire getLength returns an unusable pointer in this
# OpenROAD, which stopped route-12 here after its database was written.
close $report
