# Hand-off constraints of one mode, and the LEF abstract
source $::env(FLOW_DIR)/setup.tcl
set mode $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)
foreach corner {ss ff} {
  read_spef -corner $corner $::env(VIEW_SPEF)
}

# The SDC is written as read against the routed block, with the port budgets
# resolved to their reference registers.
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
write_sdc -no_timestamp $view_dir/${top}_${mode}.sdc

if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
}
