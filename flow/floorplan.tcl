# Floorplan: die, tracks, macros, pins and taps
source $::env(FLOW_DIR)/setup.tcl
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Die size
# The outline is fixed at 216 x 259.2 um, the size that the release 1.0 netlist gave
# at 52% utilization (cells and macros over the core) and a height of 1.2
# times the width, on a 2.16 um grid that meets both the row pitch (0.27) and
# the M4 track pitch (0.048). It stays fixed so that the chip top's outline and
# the die area limit hold when the netlist grows. On the release 1.1 netlist
# the rule itself gave 218.16 x 261.36 um, over the limit.
set margin 2.16
set die_width 216.0
set die_height 259.2
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$instance_area / $core_width / $core_height}]
puts [format "Floorplan: instances %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $instance_area $core_width $core_height [expr {100.0 * $utilization}]]
# The plan is 52%; past two points more the outline has to be planned again
if {$utilization > 0.54} {
  error "floorplan: utilization [format %.1f%% [expr {100.0 * $utilization}]] is over 54% in the fixed outline"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pins.tcl
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# Taps and row keep-outs
# Rows are cut 2 um from the macros' pin edges and 1 um from their other edges.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0] \
  -halo_width_x 2 -halo_width_y 1

save_stage
