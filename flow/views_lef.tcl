# Abstract LEF of the routed block
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set top [$block getName]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set out [open $::env(VIEW_LEF) w]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc rect {box} {
  return "RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
}

puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out ""
puts $out "MACRO $top"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN $top 0 0 ;"
puts $out "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $out "  SYMMETRY X Y ;"

# Signal pins
# Each pin keeps the layer and the shape that the DEF gives it.
set signal_pins 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set type [$bterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
  puts $out "  PIN [$bterm getName]"
  puts $out "    DIRECTION $direction ;"
  puts $out "    USE $type ;"
  foreach bpin [$bterm getBPins] {
    puts $out "    PORT"
    foreach box [$bpin getBoxes] {
      puts $out "      LAYER [[$box getTechLayer] getName] ;"
      puts $out "        [rect $box]"
    }
    puts $out "    END"
  }
  puts $out "  END [$bterm getName]"
  incr signal_pins
}

# Power pins
# The M9 pins of the grid, and its M8 straps as further shapes of the same pin.
foreach net {VDD VSS} {
  set use [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  puts $out "  PIN $net"
  puts $out "    DIRECTION INOUT ;"
  puts $out "    USE $use ;"
  puts $out "    PORT"
  set m9 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out "      LAYER [[$box getTechLayer] getName] ;"
        puts $out "        [rect $box]"
        incr m9
      }
    }
  }
  set m8 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      puts $out "      LAYER M8 ;"
      puts $out "        [rect $box]"
      incr m8
    }
  }
  puts $out "    END"
  puts $out "  END $net"
  puts "lef: $net pin with $m9 M9 and $m8 M8 shapes"
  if {$m9 == 0 || $m8 == 0} {
    error "lef: $net has no M9 pin or no M8 strap"
  }
}

# Obstructions
# M1 to M6 and the cut layers up to V7 are closed over the whole die. On M7
# every track that is not kept is closed one wire wide, which is where the
# block's own M7 wires and straps can lie. A kept track and its spacing to
# both neighbours stay open.
puts $out "  OBS"
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 V7} {
  puts $out "    LAYER $name ;"
  puts $out "      [rect $die]"
}
set m7 [$tech findLayer M7]
set m7_width [$m7 getWidth]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
puts $out "    LAYER M7 ;"
set closed 0
set index 0
foreach x $m7_tracks {
  if {$index % 3 != 0} {
    set x0 [um [expr {$x - $m7_width / 2}]]
    set x1 [um [expr {$x + $m7_width / 2}]]
    puts $out "      RECT $x0 [um [$die yMin]] $x1 [um [$die yMax]] ;"
    incr closed
  }
  incr index
}
puts $out "  END"
puts $out "END $top"
puts $out ""
puts $out "END LIBRARY"
close $out

set kept [expr {[llength $m7_tracks] - $closed}]
puts "lef: $signal_pins signal pins, $closed M7 tracks closed, $kept kept open"
puts "lef: M7 track pitch [um [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]] um, first track at x = [um [lindex $m7_tracks 0]] um"
if {$signal_pins == 0 || $kept * 3 < [llength $m7_tracks]} {
  error "lef: abstract is incomplete"
}
