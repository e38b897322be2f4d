# Dickite-BPU detailed routing, from the global stage's database and its route guides
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Iteration snapshots
# The detailed route of this block takes five to six hours on a 15-core machine (runs/closure.rst, route-25),
# longer than a working session, so the router writes its database after every iteration into the snapshot
# folder, with the key of the routes' inputs beside it (the Makefile's route_snapshot.hash). With ROUTE_RESUME=1
# the stage loads the latest snapshot of the same key and routes on from it in the router's single steps (below).
set snapshot_dir $::env(ROUTE_SNAPSHOT_DIR)
set key_file $::env(ROUTE_SNAPSHOT_KEY)
proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}
set start_db $::env(GLOBAL_ROUTE_DB)
set resume $::env(ROUTE_RESUME)
if {$resume} {
    if {![file exists $snapshot_dir/inputs.hash] || ![file exists $key_file]
        || [read_text $snapshot_dir/inputs.hash] ne [read_text $key_file]} {
        stage_failed "ROUTE_RESUME=1, but $snapshot_dir holds no snapshot of the current inputs"
    }
    set latest -1
    foreach path [glob -nocomplain $snapshot_dir/drt_iter*.odb] {
        if {[regexp {drt_iter(\d+)\.odb$} $path -> iteration] && $iteration > $latest} {
            set latest $iteration
        }
    }
    if {$latest < 0} {
        stage_failed "ROUTE_RESUME=1, but $snapshot_dir holds no iteration snapshot"
    }
    # The snapshot stays, so that a resume that stops can be tried again from it
    set start_db $snapshot_dir/drt_iter$latest.odb
    puts "Resuming detailed routing from the snapshot after iteration $latest"
} else {
    file delete -force $snapshot_dir
    file mkdir $snapshot_dir
    file copy $key_file $snapshot_dir/inputs.hash
}

load_corners $start_db
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set report [open $report_dir/route.txt w]
puts $report "# Written by flow/route.tcl"
set allow_violations $::env(ROUTE_ALLOW_VIOLATIONS)

# Read the constraints after the tree, with scan_en free
set_wire_estimates
set_dont_use $dont_use_cells
set ::clock_tree_built 1
set ::flow_scan_en_free 1
read_sdc $::env(FUNC_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route in detail
set drc_report $report_dir/route_drc.rpt
file delete $drc_report
if {!$resume} {
    detailed_route_debug -snapshot_dir $snapshot_dir
    set_debug_level DRT snapshot 1
    detailed_route -output_drc $drc_report \
        -droute_end_iter $::env(ROUTE_END_ITERATION) \
        -drc_report_iter_step 10 -verbose 1
} else {
    # A plain detailed_route on a routed database runs its first three iterations in the incremental mode, which
    # routes only nets without wires: on route-26's snapshot they took 30 minutes each, changed nothing, and the
    # third stopped with DRT-1231 on two routed nets. So the resumed route runs in single steps: one incremental
    # step, which routes the nets that have no wires and finds the markers, then the router's own schedule from
    # the iteration after the snapshot's. The router writes no snapshot between single steps, so this run writes
    # one when it ends.
    foreach pin_name [split [string trim $::env(ROUTE_RESUME_UNROUTE)]] {
        if {$pin_name eq ""} continue
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$slash < 0 || $inst eq "NULL" || [set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]] eq "NULL"
            || [$iterm getNet] eq "NULL"} {
            stage_failed "ROUTE_RESUME_UNROUTE names $pin_name, which is no connected pin of this block"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "Removed the wires of [$net getName] ($pin_name)"
    }
    # FlexDR's schedule (strategy() in FlexDR.cpp of the OpenROAD in use), rows 3 to 64: size, offset, maze
    # iterations, and the route-shape, marker and fixed-shape costs in units of the router's ROUTESHAPECOST (8)
    # and MARKERCOST (32), marker decay, rip-up mode (0 DRC, 1 ALL, 2 NEARDRC, 3 INCR)
    set schedule {
        {7  0  8  1 1   2 0.950 0} {7 -1  8  1 1   2 0.950 0} {7 -2  8  1 1   2 0.950 0} {7 -3  8  1 1   2 0.950 0}
        {7 -4  8  1 1   2 0.950 0} {7 -5  8  1 1   2 0.950 0} {7 -6  8  1 1   2 0.950 0} {7  0  8  2 1   3 0.950 0}
        {7 -1  8  2 1   3 0.950 0} {7 -2  8  2 1   3 0.950 0} {7 -3  8  2 1   3 0.950 0} {7 -4  8  2 1   3 0.950 0}
        {7 -5  8  2 1   4 0.950 0} {7 -6  8  2 1   4 0.950 0} {7 -3  8  1 1   4 0.950 1} {7  0  8  4 1   4 0.950 0}
        {7 -1  8  4 1   4 0.950 0} {7 -2  8  4 1  10 0.950 0} {7 -3  8  4 1  10 0.950 0} {7 -4  8  4 1  10 0.950 0}
        {7 -5  8  1 1  10 0.950 2} {7 -6  8  4 1  10 0.950 0} {5 -2  8  1 1  10 0.950 1} {7  0  8  8 2  10 0.950 0}
        {7 -1  8  8 2  10 0.950 0} {7 -2  8  8 2  10 0.950 0} {7 -3  8  8 2  10 0.950 0} {7 -4  8  1 1  50 0.950 2}
        {7 -5  8  8 2  50 0.950 0} {7 -6  8  8 2  50 0.950 0} {3 -1  8  1 1  50 0.950 1} {7  0  8 16 4  50 0.950 0}
        {7 -1  8 16 4  50 0.950 0} {7 -2  8 16 4  50 0.950 0} {7 -3  8  1 1  50 0.950 2} {7 -4  8 16 4  50 0.950 0}
        {7 -5  8 16 4  50 0.950 0} {7 -6  8 16 4 100 0.990 0} {3 -2  8  1 1 100 0.990 1} {7  0 16 16 4 100 0.990 0}
        {7 -1 16 16 4 100 0.990 0} {7 -2 16  1 1 100 0.990 2} {7 -3 16 16 4 100 0.990 0} {7 -4 16 16 4 100 0.990 0}
        {7 -5 16 16 4 100 0.990 0} {7 -6 16 16 4 100 0.990 0} {3  0  8  1 1 100 0.990 1} {7  0 32 32 8 100 0.999 0}
        {7 -1 32  1 1 100 0.999 2} {7 -2 32 32 8 100 0.999 0} {7 -3 32 32 8 100 0.999 0} {7 -4 32 32 8 100 0.999 0}
        {7 -5 32 32 8 100 0.999 0} {7 -6 32 32 8 100 0.999 0} {3 -1  8  1 1 100 0.999 1} {7  0 64  1 1 100 0.999 2}
        {7 -1 64 64 16 100 0.999 0} {7 -2 64 64 16 100 0.999 0} {7 -3 64 64 16 100 0.999 0}
        {7 -4 64 64 16 100 0.999 0} {7 -5 64 64 16 100 0.999 0} {7 -6 64 64 16 100 0.999 0}
    }
    if {[llength $schedule] != 62} {
        stage_failed "the router's schedule has [llength $schedule] rows, not 62"
    }
    proc step_args {row mode} {
        lassign $row size offset maze shape marker fixed decay
        return [list $size $offset $maze [expr {8 * $shape}] [expr {32 * $marker}] [expr {8 * $fixed}] $decay $mode 0]
    }
    set budget [expr {60 * $::env(ROUTE_RESUME_MINUTES)}]
    set end_iteration [expr {min($::env(ROUTE_END_ITERATION), 64)}]
    detailed_route -single_step_dr -output_drc $drc_report -verbose 1
    set start [clock seconds]
    set iteration [expr {$latest + 1}]
    set first [lindex $schedule [expr {max($iteration, 3) - 3}]]
    drt::step_dr {*}[step_args $first 3]
    set markers [drt::detailed_route_num_drvs]
    set longest [expr {[clock seconds] - $start}]
    puts "resume_incremental_step markers $markers seconds $longest"
    set last $latest
    while {$markers && $iteration <= $end_iteration} {
        set elapsed [expr {[clock seconds] - $start}]
        if {$budget && $elapsed + $longest > $budget} {
            puts "Stopping before iteration $iteration: $elapsed s spent, the longest step took $longest s"
            break
        }
        set row [lindex $schedule [expr {max($iteration, 3) - 3}]]
        set mode [lindex $row 7]
        set step_start [clock seconds]
        drt::step_dr {*}[step_args $row $mode]
        set markers [drt::detailed_route_num_drvs]
        set seconds [expr {[clock seconds] - $step_start}]
        set longest [expr {max($longest, $seconds)}]
        puts "resume_iteration $iteration markers $markers seconds $seconds"
        set last $iteration
        incr iteration
    }
    drt::step_end
    if {[drt::detailed_route_num_drvs]} {
        write_db $snapshot_dir/drt_iter$last.odb
        puts "Wrote the snapshot after iteration $last"
    }
}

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
