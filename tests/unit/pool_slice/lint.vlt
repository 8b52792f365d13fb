`verilator_config
// shared package constants used by other partitions
lint_off -rule UNUSEDPARAM -file "*/perentie_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/perentie_rev_pkg.sv"
// scan_in is connected when the flow stitches the chains
lint_off -rule UNUSEDSIGNAL -file "*/pool_slice.sv" -match "*scan_in*"
