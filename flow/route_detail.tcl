# Detailed routing on M2 to M7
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
# ASAP7's technology LEF carries no antenna rules (no ANTENNA keyword in it or
# in the cell LEFs), so check_antennas and repair_antennas have nothing to judge
# or repair here; sign-off's own antenna check says the same of this kit. On
# run s3 check_antennas still walked every net for over 25 minutes before the
# session ended, and the routed database was never saved. This stage therefore
# runs neither, and the README lists antenna repair as not applicable.

set violations 0
if {[file exists $::env(REPORT_DIR)/drc.rpt]} {
  set handle [open $::env(REPORT_DIR)/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "route_detail: $violations router violations"
report_design_area
save_stage
