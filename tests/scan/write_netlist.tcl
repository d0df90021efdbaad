# Verilog netlist of a flow database, for the scan shift simulation
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
