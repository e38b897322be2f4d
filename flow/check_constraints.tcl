# Dickite-BPU constraint check of one mode
source [file join [file dirname [info script]] settings.tcl]

load_checkpoint $::env(CHECK_DB)
set mode [file rootname [file tail $::env(CHECK_SDC)]]

# Read the mode as sign-off reads it, with scan_en held
read_sdc $::env(CHECK_SDC)

# Release scan_en again in shift mode
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, which would leave every gated
# register and macro unclocked here, so the check runs with scan_en free, which only adds paths.
if {$mode eq "bpu_shift"} {
    unset_case_analysis [get_ports scan_en]
}

# Fail on any unconstrained endpoint, unclocked register or loop
set report $::env(REPORT_DIR)/check_setup_$mode.txt
check_setup -verbose > $report
set stream [open $report]
set findings [string trim [read $stream]]
close $stream
if {$findings ne ""} {
    puts $findings
    stage_failed "check_setup found problems in $mode"
}
puts "check_setup is clean in $mode"
