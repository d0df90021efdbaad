# Detailed placement with design and timing repair
source $::env(FLOW_DIR)/setup.tcl
read_constraints
routing_layers
estimate_parasitics -placement

# Port buffers and electrical repair
# buffer_ports skips inputs that the SDC holds by case analysis, which left
# scan_clk meeting the clock muxes with no buffer on run s3. The test pins are
# therefore freed while the ports are buffered. scan_enable then stays free
# for repair_design, which otherwise treats its net as a constant and left one
# port buffer driving all 16,562 SE pins (893 to 975 ns of slew at sign-off on
# run s3). Freed, the net gets a buffer tree like any other high-fanout signal.
set test_pins [get_ports {scan_clk test_mode scan_enable}]
unset_case_analysis $test_pins
buffer_ports -inputs -outputs
foreach name {scan_clk test_mode scan_enable} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set masters {}
  foreach iterm [$net getITerms] {
    lappend masters [[[$iterm getInst] getMaster] getName]
  }
  if {[llength $masters] != 1 || ![string match BUF* [lindex $masters 0]]} {
    error "place_detail: port $name drives [join $masters {, }] rather than one buffer"
  }
}
# test_mode also stays free for repair_design. Held at 0 it kept one port
# buffer driving the clock muxes' selects across the die (329 ps of slew at SS
# on run s4e against the kit's 320).
set_case_analysis 0 [get_ports scan_clk]
repair_design
set_case_analysis 0 [get_ports test_mode]

# Legalisation
# One site of padding either side leaves room for the repair buffers below.
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Timing repair
# Setup is repaired against SS and hold against FF, both corners loaded. The
# hold margin covers the fakeram pins, which need about 50 ps at every corner.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $::env(REPORT_DIR)/check_placement.rpt} result]} {
  write_db $::env(REPORT_DIR)/unchecked.odb
  error "check_placement failed, see check_placement.rpt: $result"
}

# Reports
estimate_parasitics -placement
set report $::env(REPORT_DIR)/timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -corner ss -group_path_count 5 >> $report
report_checks -path_delay min -corner ff -group_path_count 3 >> $report
report_design_area > $::env(REPORT_DIR)/area.rpt
report_cell_usage -verbose

save_stage
