# Dickite-BPU congestion estimate of the placed block
source [file join [file dirname [info script]] settings.tcl]

load_checkpoint $::env(PLACE_DB)
set block [ord::get_db_block]

# Route globally with the platform's derating of 25% on the signal layers
# Ten rip-up rounds are enough to see where the overflow sits, and more took over half an hour.
source $platform_dir/setRC.tcl
set_global_routing_layer_adjustment $signal_layers 0.25
set report $::env(REPORT_DIR)/congestion.rpt
file delete $report
global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file $report

# Sort the overflowing global cells by region
# Regions: the strip above the macro band, the channels between the columns, and the band over the macros.
set macros {}
set band_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
        set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
    }
}
set counts [dict create strip 0 channels 0 macros 0]
set overflow [dict create strip 0 channels 0 macros 0]
if {[file exists $report]} {
    set stream [open $report]
    set excess 0
    while {[gets $stream line] >= 0} {
        regexp {overflow:(\d+)} $line -> excess
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
        set x [ord::microns_to_dbu [expr {($x0 + $x1) / 2.0}]]
        set y [ord::microns_to_dbu [expr {($y0 + $y1) / 2.0}]]
        set region channels
        if {$y > $band_top} {
            set region strip
        } else {
            foreach box $macros {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set region macros
                    break
                }
            }
        }
        dict incr counts $region
        dict incr overflow $region $excess
    }
    close $stream
}
set summary [open $::env(REPORT_DIR)/congestion.txt w]
puts $summary "# Written by flow/congestion.tcl"
dict for {region count} $counts {
    puts "Overflowing global cells in the $region: $count, overflow [dict get $overflow $region]"
    puts $summary "overflow_cells_$region $count"
    puts $summary "overflow_$region [dict get $overflow $region]"
}
close $summary
