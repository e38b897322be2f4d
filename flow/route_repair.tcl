# Dickite-BPU timing repair after routing
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners $::env(ROUTE_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set report [open $report_dir/route.txt a]
set spef [file rootname $::env(ROUTE_DB)].spef

# Time from the routed parasitics
set_wire_estimates
set_dont_use $dont_use_cells
foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
set ::flow_scan_en_free 1
read_sdc $::env(FUNC_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Note each cell's place and master
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair and legalize
global_route -start_incremental
repair_timing -setup -repair_tns $::env(ROUTE_REPAIR_TNS_PERCENT) -max_utilization $::env(PLACE_MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(PLACE_MAX_UTILIZATION)
detailed_placement

# Strip the wires of every net on a new, moved or resized cell
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Rerouting [dict size $touched] nets"
puts $report "repaired_nets [dict size $touched]"

# Route the stripped nets again
set allow_violations $::env(ROUTE_ALLOW_VIOLATIONS)
set incremental_options [list -end_incremental -congestion_report_file $report_dir/route_congestion.rpt]
if {$allow_violations} {
    lappend incremental_options -allow_congestion
}
if {[catch {global_route {*}$incremental_options} message]} {
    stage_failed "global routing after the repair left overflow ($message)"
}
set drc_report $report_dir/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report \
    -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
set markers [drt::detailed_route_num_drvs]
puts $report "router_violations_after_repair $markers"
if {$markers && !$allow_violations} {
    close $report
    save_checkpoint [file rootname $::env(ROUTE_DB)]_violations.odb
    file delete $::env(ROUTE_DB)
    stage_failed "detailed routing after the repair left $markers violations, see $drc_report"
}
save_checkpoint $::env(ROUTE_DB)

# Extract and time again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
}
report_corner_slack routed_repaired $report
close $report
