# Global placement, then pins, then placement again with the pins fixed
source $::env(FLOW_DIR)/setup.tcl
read_constraints
routing_layers

set density 0.55
global_placement -skip_io -density $density

source $::env(FLOW_DIR)/pins.tcl
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

global_placement -density $density -routability_driven -timing_driven

estimate_parasitics -placement
report_design_area
save_stage
