# Gate netlist of a placed or routed database
read_db $::env(SCAN_DATABASE)
write_verilog $::env(SCAN_VERILOG)
