# Shapes of a stage database for the layout pictures
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set handle [open $::env(PICTURE_BOXES) w]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu [$block getName]"

# Macros and standard cells
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match FILLER* [$master getName]]} {
    continue
  } else {
    set kind cell
  }
  puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Power straps
# The rails on M1 and M2 are left out, and so are the short DRCFILL pieces
# that pdngen puts around its via stacks.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ni {STRIPE RING}} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      puts $handle "strap $layer [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# M7 tracks and the kept ones
# The kept tracks are read back from their routing obstructions, so the
# picture shows what the router was given.
set m7 [[ord::get_db_tech] findLayer M7]
foreach x [[$block findTrackGrid $m7] getGridX] {
  puts $handle "track M7 $x"
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    puts $handle "kept M7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# M7 signal wires in the inset window
if {[info exists ::env(PICTURE_WINDOW)] && $::env(PICTURE_WINDOW) ne ""} {
  lassign [lmap value $::env(PICTURE_WINDOW) {expr {round($value * $dbu)}}] x0 y0 x1 y1
  puts $handle "window $x0 $y0 $x1 $y1"
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [$shape getTechLayer] ne $m7} {
          continue
        }
        if {[$shape xMax] < $x0 || [$shape xMin] > $x1 || [$shape yMax] < $y0 || [$shape yMin] > $y1} {
          continue
        }
        puts $handle "wire M7 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
}
close $handle
