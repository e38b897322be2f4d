# Dickite-BPU global placement
source [file join [file dirname [info script]] settings.tcl]

load_checkpoint $::env(PDN_DB)

# Read the functional constraints with scan_en free, so that shift paths are seen too
set ::flow_scan_en_free 1
read_sdc $::env(FUNC_SDC)

# Stop on anything the constraints leave open
check_setup -verbose > $::env(REPORT_DIR)/check_setup_flow.txt
set stream [open $::env(REPORT_DIR)/check_setup_flow.txt]
set findings [string trim [read $stream]]
close $stream
if {$findings ne ""} {
    puts $findings
    stage_failed "check_setup found problems in the flow constraints"
}

# Estimate wires, with clock nets on M5
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Place timing and routability driven, or plainly for a quick run
set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend placement_options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend placement_options -routability_driven
}
global_placement {*}$placement_options

# Report
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_checkpoint $::env(GLOBAL_PLACE_DB)
