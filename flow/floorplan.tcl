# Floorplan: die, tracks, macros, pins and taps
source $::env(FLOW_DIR)/setup.tcl
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Die size
# The core is sized for 52% utilization (cells and macros over the core) at a
# height of 1.2 times the width, then rounded up to 2.16 um so that its edges
# sit on both the row pitch (0.27) and the M4 track pitch (0.048).
set utilization 0.52
set aspect 1.2
set grid 2.16
set margin 2.16
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_width [expr {sqrt($instance_area / $utilization / $aspect)}]
set core_width [expr {ceil($core_width / $grid) * $grid}]
set core_height [expr {ceil($core_width * $aspect / $grid) * $grid}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Floorplan: instances %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $instance_area $core_width $core_height [expr {100.0 * $instance_area / $core_width / $core_height}]]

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
