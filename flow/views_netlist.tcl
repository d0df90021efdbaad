# Netlist for LVS: every instance, fillers and tap cells included, with supplies
read_db $::env(VIEW_DB)
write_verilog -include_pwr_gnd $::env(VIEW_NETLIST)
