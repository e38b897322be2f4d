# Dickite-BPU functional mode
source [file join [file dirname [info script]] bpu_ports.tcl]

# Core clock
create_clock -name clk -period 1250 [interface_ports clk]

# Register port clock, asynchronous to clk
create_clock -name reg_clk -period 5000 [interface_ports reg_clk]

# Clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift off
# The implementation flow sets flow_scan_en_free to leave scan_en open, so that repair also sees the shift paths.
if {![info exists ::flow_scan_en_free]} {
    # Functional mode runs with scan shift disabled.
    set_case_analysis 0 [interface_ports scan_en]
} else {
    # scan_en settles between shift and capture at the 10 ns shift clock and is constant in both sign-off modes,
    # so its fanout tree is bounded by the shift period instead of the core clock during implementation.
    set_max_delay 10000 -from [interface_ports scan_en]
}

source [file join [file dirname [info script]] bpu_common.tcl]

# Instruction cache, north, abutting
set_load 3 [interface_ports ic_* output]
set_port_budget clk 450 [interface_ports ic_*]

# Decode, east
set_port_budget clk 500 [interface_ports dec_*]

# Back end, west
set_port_budget clk 650 [interface_ports be_*]

# Register port, south, on reg_clk
set_port_budget reg_clk 2000 [interface_ports {reg_req reg_ack reg_write reg_addr* reg_wdata* reg_rdata*}]

# Scan ports, south
set_port_budget clk 650 [interface_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_port_budget clk 650 [interface_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_port_budget reg_clk 650 [interface_ports {scan_in[7] scan_out[7]}]
