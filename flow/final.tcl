# Final database, DEF, netlist and parasitics
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
set ::clock_tree_built 1
read_constraints
set out_dir [file dirname $::env(STAGE_OUTPUT)]

# Power mesh layers
# The platform gives M8 and M9 no resistance, which stops power analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Database, DEF and netlist
# They are written before extraction, which drops the router's patches.
save_stage
write_def $out_dir/$top.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/$top.v

# Parasitics
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$top.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/$top.spef
}
report_stage final
