# Dickite-BPU congestion estimate of the placed block
source [file join [file dirname [info script]] settings.tcl]

load_checkpoint $::env(PLACE_DB)
set block [ord::get_db_block]

# Route globally with the platform's derating of 25% on the signal layers
# Three rip-up rounds show where the demand sits, and ten took over half an hour on a congested placement.
source $platform_dir/setRC.tcl
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -verbose -congestion_iterations 3

# Add up the guides' wire length in bins of 6 um for each layer
set dbu [ord::microns_to_dbu 1.0]
set bin [ord::microns_to_dbu 6.0]
array set length {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        if {$layer in {M2 M4 M6}} {
            set low [$box xMin]
            set high [$box xMax]
            set across [expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]
        } else {
            set low [$box yMin]
            set high [$box yMax]
            set across [expr {(([$box xMin] + [$box xMax]) / 2) / $bin}]
        }
        for {set along [expr {$low / $bin}]} {$along <= ($high - 1) / $bin} {incr along} {
            set part [expr {double(min($high, ($along + 1) * $bin) - max($low, $along * $bin)) / $dbu}]
            if {$layer in {M2 M4 M6}} {
                set key $layer,$along,$across
            } else {
                set key $layer,$across,$along
            }
            if {[info exists length($key)]} {
                set length($key) [expr {$length($key) + $part}]
            } else {
                set length($key) $part
            }
        }
    }
}

# Write the bins and the macro outlines for scripts/congestion_map.py
set stream [open $::env(REPORT_DIR)/congestion_bins.csv w]
puts $stream "# Written by flow/congestion.tcl"
puts $stream "layer,x_bin,y_bin,length_um"
foreach key [lsort [array names length]] {
    puts $stream [format "%s,%.2f" $key $length($key)]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $stream [format "macro,%.3f,%.3f,%.3f,%.3f" [expr {double([$box xMin]) / $dbu}] \
            [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
close $stream
