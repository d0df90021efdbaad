# Detailed routing on M2 to M7, antenna check and repair
source $::env(FLOW_DIR)/setup.tcl
routing_layers
if {![grt::have_routes]} {
  error "route_detail: the input database has no global routes"
}

# Router
# The kept M7 tracks are obstructions in the database, so the router leaves
# them free without a setting of its own. The layer range comes from
# set_routing_layers, since this router refuses its own layer options.
set router_options [list \
  -output_drc $::env(REPORT_DIR)/drc.rpt \
  -output_maze $::env(REPORT_DIR)/maze.log \
  -drc_report_iter_step 5 \
  -verbose 1]
detailed_route {*}$router_options

# Antennas
# ASAP7's technology LEF has no antenna rules, so this normally finds nothing.
# Any net that is flagged gets a repair and another routing pass.
set antenna_nets [check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt]
for {set round 0} {$antenna_nets > 0 && $round < 3} {incr round} {
  repair_antennas -iterations 3
  detailed_route {*}$router_options
  set antenna_nets [check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt]
}
if {$antenna_nets > 0} {
  error "route_detail: $antenna_nets nets still break the antenna rules"
}

set violations 0
if {[file exists $::env(REPORT_DIR)/drc.rpt]} {
  set handle [open $::env(REPORT_DIR)/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "route_detail: $violations router violations"
report_design_area
save_stage
