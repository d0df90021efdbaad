# Hold repair at FF alone, the last step of the clock tree stage
# With both corners loaded, a divided clock takes the slow corner's latency up
# to its divider at the fast corner too, which shows hold misses of 100 ps and
# more on every divided-domain path that one corner alone does not have. Hold
# is therefore repaired in a session of its own with only FF loaded.
source $::env(FLOW_DIR)/corner.tcl
read_db $::env(HOLD_INPUT)
read_corner ff
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)

# Delay cells for hold
# The fakeram inputs need about 50 ps of hold, which took about five BUFx2 a
# pin, most of them in the pair channels. The HB delay cells, which the xp
# pattern in DONT_USE bars, give it in one or two.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

repair_timing -hold -hold_margin 15
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_tns -min

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $::env(STAGE_OUTPUT)
