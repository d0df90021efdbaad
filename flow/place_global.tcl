# Global placement, then pins, then placement again with the pins fixed
source $::env(FLOW_DIR)/setup.tcl
read_constraints
routing_layers

# Pair channel blockages
# Partial blockages over the buffer pair channels keep global placement from
# packing them with logic that has no pin on the pair, such as the shared
# read-buffer write bus and its repair buffers. They are removed before the
# stage is saved, so that legalisation, the clock tree and hold repair can
# still place cells beside the macro pins.
set block [ord::get_db_block]
set channel_density 15
set channel_blockages {}
foreach {band pattern} [list write $::env(WRITE_BUFFER_MACROS) read $::env(READ_BUFFER_MACROS)] {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] != 4} {
    error "place_global: 4 $band buffer macros expected, [llength $boxes] found"
  }
  set boxes [lsort -integer -index 0 $boxes]
  foreach {left right} {0 1 2 3} {
    lassign [lindex $boxes $left] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x1 $y0 [lindex $boxes $right 0] $y1]
    $blockage setMaxDensity $channel_density
    lappend channel_blockages $blockage
  }
}
puts "Pair channel blockages: [llength $channel_blockages] at $channel_density% density"

set density 0.55
global_placement -skip_io -density $density

source $::env(FLOW_DIR)/pins.tcl
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

global_placement -density $density -routability_driven -timing_driven

foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
report_design_area
save_stage
