# Dickite-BPU finishing
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners $::env(ECO2_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set report [open $report_dir/finish.txt w]
puts $report "# Written by flow/finish.tcl"

# Fill the rows
# Decap cells are left out, since fill goes in after routing and decaps there can break spacing to the wires.
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose} message]} {
    stage_failed "illegal placement after fill: $message"
}

# Write the database, DEF and netlist before extraction, which drops the router's patches
save_checkpoint $::env(FINAL_DB)
write_def $::env(FINAL_DEF)
write_verilog -remove_cells [list {*}$fill_cells $tap_master] $::env(FINAL_NETLIST)

# Extract, one SPEF a corner
# The kit has one set of extraction rules, so the corners' files hold the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
    set spef [file rootname $::env(FINAL_DB)]_$corner.spef
    file delete $spef
    write_spef $spef
    if {![file exists $spef]} {
        stage_failed "no parasitics were extracted for $spef"
    }
    puts "Wrote $spef"
}
foreach corner [sta::scenes] {
    read_spef -corner $corner [file rootname $::env(FINAL_DB)]_$corner.spef
}

# Time the functional mode after the tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
report_corner_slack final $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/final_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/final_hold.txt
report_clock_skew -digits 1 > $report_dir/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt

# Estimate the static drop, fed at the block's M9 pins
set_upper_layer_rc
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -error_file $report_dir/final_grid_$net.rpt \
        -voltage_file $report_dir/final_voltage_$net.rpt
}

# Count cells and wire
set counts [dict create fill 0 cells 0]
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        dict incr counts fill
    } else {
        dict incr counts cells
    }
}
puts $report "fill_cells [dict get $counts fill]"
puts $report "cells [dict get $counts cells]"
close $report
