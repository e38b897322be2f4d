`verilator_config

// Trace the block's own nets, not the ports inside every cell and macro model
tracing_off -file "*/verilog/stdcell/*"
tracing_off -file "*/tests/power/sequential_cells.v"
tracing_off -file "*/tb/models/*"
