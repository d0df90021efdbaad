# Filler cells in every row
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

# Plain fillers only: a decap cell placed after routing can break spacing to
# the wires above it. Each flavour's fillers are given, since the placer fills
# a gap with the flavour of its neighbours.
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# Row coverage
# Every cell is one row high, so a row is full when the widths of the cells
# whose origin lies on it add up to its width.
set used [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict incr used $y [$master getWidth]
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  dict incr row_width $y [$box dx]
}
dict for {y width} $row_width {
  set filled [expr {[dict exists $used $y] ? [dict get $used $y] : 0}]
  if {$filled != $width} {
    puts "fill: row at y [expr {double($y) / [$block getDbUnitsPerMicron]}] um has [expr {$width - $filled}] dbu unfilled"
    incr gaps
  }
}
if {$gaps > 0} {
  error "fill: $gaps rows are not completely filled"
}
puts "fill: [dict size $row_width] row lines filled"
save_stage
