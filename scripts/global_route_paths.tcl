# Timing of a global-route database (route_global.odb) on its own route guides
# Loads the guides into the global router, times every corner from the global routes, and writes the slack
# summary and the endpoint tables of setup and hold at each corner, with the worst setup paths at SS and hold
# paths at FF in full, to PATHS_OUT.
# Usage: CHECK_DB=build/flow/route_global.odb PATHS_OUT=DIR openroad -exit scripts/global_route_paths.tcl

set repository [file dirname [file dirname [file normalize [info script]]]]
source [file join $repository flow settings.tcl]
source [file join $repository flow corners.tcl]

foreach name {CHECK_DB PATHS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "global_route_paths: FAIL, cannot run: $name is not given"
        exit 2
    }
}
if {![file exists $::env(CHECK_DB)]} {
    puts "global_route_paths: FAIL, cannot run: $::env(CHECK_DB) is missing"
    exit 2
}
set out $::env(PATHS_OUT)
file mkdir $out
load_corners $::env(CHECK_DB)
set_wire_estimates
set_dont_use $dont_use_cells
set ::clock_tree_built 1
set ::flow_scan_en_free 1
read_sdc [file join $repository constraints bpu_func.sdc]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_route_rc
global_route -start_incremental
estimate_parasitics -global_routing

set summary [open $out/slack.txt w]
report_corner_slack global_route $summary
close $summary
foreach scene [sta::scenes] {
    report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end -scenes $scene \
        > $out/setup_$scene.txt
    report_checks -path_delay min -group_path_count 400 -endpoint_path_count 1 -format end -scenes $scene \
        > $out/hold_$scene.txt
}
report_checks -path_delay max -group_path_count 40 -fields {slew cap fanout} -format full_clock_expanded \
    -scenes slow > $out/setup_paths_slow.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -scenes fast \
    > $out/hold_paths_fast.txt
puts "global_route_paths: wrote $out"
