# Dickite-BPU scan shift mode
source [file join [file dirname [info script]] bpu_ports.tcl]

# Core clock pin, shifting
create_clock -name clk -period 10000 [interface_ports clk]

# Register port clock pin, shifting chain 7
create_clock -name reg_clk -period 10000 [interface_ports reg_clk]

# Clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift on
# Shift mode holds every scan flop on its SI input and every clock gate open.
set_case_analysis 1 [interface_ports scan_en]

source [file join [file dirname [info script]] bpu_common.tcl]

# Ports on clk
set_port_budget clk 2000 [interface_ports {ic_* dec_* be_* scan_en}]
set_port_budget clk 2000 [interface_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_port_budget clk 2000 [interface_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Ports on reg_clk, with chain 7
set_port_budget reg_clk 2000 [interface_ports {reg_req reg_ack reg_write reg_addr* reg_wdata* reg_rdata*}]
set_port_budget reg_clk 2000 [interface_ports {scan_in[7] scan_out[7]}]
