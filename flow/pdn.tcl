# Power grid: M1/M2 rails, one-track M7 straps, M8/M9 mesh, denser M7 over the tracker cluster
source $::env(FLOW_DIR)/setup.tcl
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 strap positions
# Every M7 strap is one wire wide and sits on a track with index 1 modulo 3,
# so the kept tracks (index 0) stay free. The kit's wider M7 widths need
# 0.072 um to any wire and do not fit between two kept tracks. Core straps
# repeat every 90 tracks with VSS 45 tracks from VDD, and macro straps every
# 30 tracks on the same phase, so a macro strap that falls on a core strap
# position carries the same net.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_track_pitch [$m7 getPitch]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
proc strap_track {x first step} {
  global m7_tracks
  for {set index $first} {$index < [llength $m7_tracks]} {incr index $step} {
    if {[lindex $m7_tracks $index] >= $x} {
      return $index
    }
  }
  error "no M7 strap track at or above $x"
}
set core_x0 [[$block getCoreArea] xMin]
set core_strap_index [strap_track [expr {$core_x0 + $dbu}] 1 3]
set core_strap_x [lindex $m7_tracks $core_strap_index]
set core_strap_offset [expr {double($core_strap_x - $core_x0) / $dbu}]
set core_strap_pitch [expr {90 * $m7_track_pitch / double($dbu)}]
set core_strap_spacing [expr {45 * $m7_track_pitch / double($dbu) - 0.032}]

# Core grid
set mesh_width 1.6
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing $core_strap_spacing -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 3.8 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 9.2 -pitch 21.6 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# Every macro drops via stacks from the M7 straps that cross it to its M4
# supply pins. A timestamp macro draws 22 uA/um2, fourteen times the cell
# average, and one or two core straps could not carry it, so the tracker
# cluster's macros get straps of their own every 30 tracks, with V7 arrays up
# to each M8 strap. pdngen matches -instances as a regular expression, so
# the escaped brackets of a name are quoted again.
set macro_strap_step 30
set macro_strap_pitch [expr {$macro_strap_step * $m7_track_pitch / double($dbu)}]
set macro_strap_spacing [expr {$macro_strap_step / 2 * $m7_track_pitch / double($dbu) - 0.032}]
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set grid macro_[incr macro_count]
  set name [$inst getName]
  regsub -all {[][\\.*+?(){}^$|]} $name {\\&} pattern
  if {[string match $::env(TRACKER_MACROS) $name] || [string match $::env(TIMESTAMP_MACROS) $name]} {
    set x0 [[$inst getBBox] xMin]
    set first [expr {$core_strap_index % $macro_strap_step}]
    set offset [expr {double([lindex $m7_tracks [strap_track [expr {$x0 + $dbu / 4}] $first $macro_strap_step]] - $x0) / $dbu}]
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list "^$pattern\$"] -halo {1.0 1.0 1.0 1.0}
    add_pdn_stripe -grid $grid -layer M7 -width 0.032 -spacing $macro_strap_spacing -pitch $macro_strap_pitch -offset $offset
    add_pdn_connect -grid $grid -layers {M4 M7}
    add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch {0.078 0.078}
  } else {
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list "^$pattern\$"] -halo {1.0 1.0 1.0 1.0}
    add_pdn_connect -grid $grid -layers {M4 M7}
  }
}

pdngen

# M7 strap ends
# pdngen trims a strap back to its last via. A strap that runs over a macro's
# halo, where there are no rails below, can then end flush with the edge of
# an M8 strap, and the V7 array there lacks the M7 end enclosure (V7.M7.EN.1
# at sign-off on run s3). Core straps are therefore drawn on to the core edges
# as one piece, and a macro strap that ends on an M8 strap of its net is drawn
# on past it.
proc m8_spans {net} {
  set spans {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend spans [list [$box yMin] [$box yMax]]
      }
    }
  }
  return $spans
}

set core [$block getCoreArea]
set core_strap_step [expr {45 * $m7_track_pitch}]
set end_extension [expr {$dbu / 10}]
set extended 0
foreach net {VDD VSS} {
  set m8_boxes [m8_spans $net]
  set core_pieces [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {(($x0 + $x1) / 2 - $core_strap_x) % $core_strap_step == 0} {
        dict lappend core_pieces "$x0 $x1" [list $y0 $y1 $swire [$box getWireShapeType]]
        odb::dbSBox_destroy $box
        continue
      }
      foreach m8 $m8_boxes {
        lassign $m8 m8_y0 m8_y1
        if {$y0 > $m8_y0 - $end_extension && $y0 < $m8_y1 + $end_extension} {
          set y0 [expr {$m8_y0 - $end_extension}]
        }
        if {$y1 > $m8_y0 - $end_extension && $y1 < $m8_y1 + $end_extension} {
          set y1 [expr {$m8_y1 + $end_extension}]
        }
      }
      if {$y0 != [$box yMin] || $y1 != [$box yMax]} {
        odb::dbSBox_create $swire $m7 $x0 $y0 $x1 $y1 [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr extended
      }
    }
  }
  dict for {xs pieces} $core_pieces {
    set y0 [$core yMin]
    set y1 [$core yMax]
    foreach piece $pieces {
      set y0 [expr {min($y0, [lindex $piece 0])}]
      set y1 [expr {max($y1, [lindex $piece 1])}]
    }
    lassign $xs x0 x1
    lassign [lindex $pieces 0] - - swire type
    odb::dbSBox_create $swire $m7 $x0 $y0 $x1 $y1 $type
  }
}
puts "Macro M7 strap ends drawn past an M8 strap: $extended"

# Short V7 arrays
# Where pdngen ends a strap on an M8 strap, at the cluster macros, the V7
# array there is cut to the overlap, and its M8 enclosure leaves an 11 nm step
# at the end of the M8 strap (M8.L.1). Now that every strap runs past its M8
# straps, such an array is replaced by a full one, and the stage stops if any
# is left.
set full_v7 NULL
foreach via [$block getVias] {
  if {[string match via7_8_* [$via getName]] && [[$via getBBox] getDY] == $mesh_width * $dbu} {
    set full_v7 $via
  }
}
set replaced 0
foreach net {VDD VSS} {
  set m8_boxes [m8_spans $net]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || ![string match via7_8_* [[$box getBlockVia] getName]]} {
        continue
      }
      if {[$box getDY] == $mesh_width * $dbu} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach m8 $m8_boxes {
        lassign $m8 m8_y0 m8_y1
        if {$y > $m8_y0 && $y < $m8_y1 && $full_v7 ne "NULL"} {
          odb::dbSBox_create $swire $full_v7 $x [expr {($m8_y0 + $m8_y1) / 2}] [$box getWireShapeType]
          odb::dbSBox_destroy $box
          incr replaced
          break
        }
      }
    }
  }
}
puts "Short V7 arrays replaced: $replaced"
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      if {[string match via7_8_* [[$box getBlockVia] getName]] && [$box getDY] < $mesh_width * $dbu} {
        error "pdn: $net V7 array at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}]) is cut short by a strap end"
      }
    }
  }
}

# Kept M7 tracks
# These obstructions come after pdngen, which would otherwise hold its straps
# a wide-wire spacing away from them and lose the straps beside a kept track.
source $::env(FLOW_DIR)/kept_tracks.tcl

save_stage
