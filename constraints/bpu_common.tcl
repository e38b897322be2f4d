# Dickite-BPU constraints shared by both modes

# Drive every input like the neighbouring block's buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Load the outputs
set_load 5 [all_outputs]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros twice as much, since their views are typical only
set_timing_derate -early 0.90 -cell_delay [library_cells */fake*]
set_timing_derate -late 1.10 -cell_delay [library_cells */fake*]
set_timing_derate -late 1.10 -cell_check [library_cells */fake*]
set_timing_derate -early 1.10 -cell_check [library_cells */fake*]

# Measure port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# The register port hands requests and acknowledges across through two-flop synchronizers and holds address,
# data and read data stable while they are up, so only the wire delay of a crossing matters.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# A crossing is sampled by a synchronizer, so it has no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Same handshake in the other direction.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# A crossing is sampled by a synchronizer, so it has no hold requirement.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Reset pins, asynchronous to both clocks
# rst_n and reg_rst_n may change at any time. Their only loads are the D pins of the reset synchronizers' first
# stages, whose second stages resolve a sample taken inside the setup window. The zero input delays only give the
# timer a start at each pin, since the bound below replaces every setup check from the pins and hold is cut.
set_input_delay 0 -clock clk [interface_ports rst_n]
set_input_delay 0 -clock reg_clk [interface_ports reg_rst_n]
# Bound each pin's wire to one clk period, so that its first stages sample a change within a cycle of the pin.
set_max_delay 1250 -ignore_clock_latency -from [interface_ports {rst_n reg_rst_n}]
# A first stage may sample its pin at any time, so the pins have no hold requirement.
set_false_path -hold -from [interface_ports {rst_n reg_rst_n}]
