# Macro placement
# Every fakeram has its pins on its west edge (M4), so R0 faces its pins west
# and MY east. Flipping in y would take the pins off the M4 tracks, so neither
# MX nor R180 is used. Macro origins sit on multiples of 0.048 um in y, which
# puts every pin on an M4 track.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Macros by query
# Each group is found by its master and an instance name pattern, and ordered
# by the indices in the instance names (WB0 to WB3 and so on).
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [regexp -all -inline {[0-9]+} [$inst getName]] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "macros: $count instances of $master matching $pattern expected, [llength $found] found"
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc place {inst x y orientation} {
  set master [$inst getMaster]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "  %-48s %-16s %8.3f %8.3f %s" [$inst getName] [$master getName] $x $y $orientation]
}

set write_buffer [find_macros fakeram7_64x256 $::env(WRITE_BUFFER_MACROS) 4]
set read_buffer [find_macros fakeram7_64x256 $::env(READ_BUFFER_MACROS) 4]
set tracker [find_macros fakeram_256x128 $::env(TRACKER_MACROS) 2]
set timestamps [find_macros fakeram7_256x32 $::env(TIMESTAMP_MACROS) 2]

# Buffer bands
# Each band is two face-to-face pairs (pins facing a 15 um channel), flush with
# the north or south core edge and ending at the 15 um media strip on the east.
set east_strip 15.0
set pair_channel 15.0
set buffer_width 33.25
set buffer_height 46.8
set band_width [expr {4 * $buffer_width + 2 * $pair_channel}]
set band_x0 [expr {$core_x1 - $east_strip - $band_width}]
set north_y [expr {$core_y1 - $buffer_height}]
set south_y $core_y0
set pair_offsets [list 0.0 [expr {$buffer_width + $pair_channel}] \
  [expr {2 * $buffer_width + $pair_channel}] [expr {3 * $buffer_width + 2 * $pair_channel}]]
set pair_orientations {MY R0 MY R0}

puts "Macros:"
foreach inst $write_buffer offset $pair_offsets orientation $pair_orientations {
  place $inst [expr {$band_x0 + $offset}] $north_y $orientation
}
foreach inst $read_buffer offset $pair_offsets orientation $pair_orientations {
  place $inst [expr {$band_x0 + $offset}] $south_y $orientation
}

# Tracker cluster
# Two columns against the west edge, each a tracker macro above a timestamp
# macro, all pins facing east. The first column's pins face a 15 um channel in
# front of the second column. The cluster is centred in height.
set cluster_channel 15.0
set tracker_width 16.72
set tracker_height 84.0
set timestamp_height 42.0
set cluster_height [expr {$tracker_height + $timestamp_height}]
set cluster_y0 [snap [expr {($core_y0 + $core_y1 - $cluster_height) / 2}] 0.048]
set column_x [list $core_x0 [expr {$core_x0 + $tracker_width + $cluster_channel}]]
foreach trk $tracker ts $timestamps x $column_x {
  place $ts $x $cluster_y0 MY
  place $trk $x [expr {$cluster_y0 + $timestamp_height}] MY
}

# Fit checks
set cluster_top [expr {$cluster_y0 + $cluster_height}]
if {$band_x0 < $core_x0 || $cluster_top + 2.0 > $north_y || $cluster_y0 - 2.0 < $south_y + $buffer_height} {
  error "macros: bands or tracker cluster do not fit the core"
}
