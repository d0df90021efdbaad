# Routed nets that the incremental detailed route cannot take as they stand
#
# When the database already holds wires, the detailed router runs its first
# three passes in incremental mode on worker boxes of seven gcells, offset by
# 0, -2 and -5 gcells. A worker takes a pin as a terminal of its net where one
# of the net's wire ends or vias lies on the pin inside the worker's box, and
# then needs one of the pin's access points inside that same box; with none,
# it stops the whole session with DRT-1231. Scan pins of the SDFH flops carry
# an M2 shape about 1 um long, and the first routing may meet it across a
# worker boundary from all its access points. On run s6 the ECO's first
# round stopped on u_core.u_host_in.u_beats.storage[0][71]/SE this way: its
# scan-enable wire ends on the pin at x = 15.960 um, the boundary of the
# offset-0 grid, and every access point lies left of it.
#
# off_access_nets lists such nets as (net, pin, x, y, offset); the ECO round
# takes their wires away, so that the router routes them again from their
# guides, as the first detailed route did. The router uses the access points
# of the instance's own pin-access class, which Tcl cannot read. We take the
# instance's preferred points and those of any class that the net's own wire
# ends on, since the first route ended its wires only on the class's points.
# Every class of the master is too wide: on the release 1.1 build the ECO
# stopped on state[118][2]/SI, whose wire ends on a gcell edge next to an
# access point of another class. The preferred points alone are too narrow:
# they flagged 11,027 nets there, and the reroute began with 38,636
# violations. Points are given from the placed cell's lower left corner in
# its placed orientation.

proc eco_worker_cells {coord origin step offset} {
  set g [expr {($coord - $origin) / $step}]
  set cells [list $g]
  # A point on a gcell edge belongs to the boxes on both sides of it
  if {($coord - $origin) % $step == 0 && $g > 0} {
    lappend cells [expr {$g - 1}]
  }
  set out {}
  foreach c $cells {
    lappend out [expr {int(floor(($c - $offset) / 7.0))}]
  }
  return $out
}

proc eco_on_shapes {layer x y shapes} {
  foreach pair $shapes {
    lassign $pair l r
    if {[$l getName] eq $layer && $x >= [$r xMin] && $x <= [$r xMax] \
          && $y >= [$r yMin] && $y <= [$r yMax]} {
      return 1
    }
  }
  return 0
}

proc off_access_nets {block} {
  set grid [$block getGCellGrid]
  set gx [$grid getGridX]
  set gy [$grid getGridY]
  if {[llength $gx] < 2 || [llength $gy] < 2} {
    error "off_access_nets: the database has no gcell grid"
  }
  set sx [expr {[lindex $gx 1] - [lindex $gx 0]}]
  set sy [expr {[lindex $gy 1] - [lindex $gy 0]}]
  set x0 [lindex $gx 0]
  set y0 [lindex $gy 0]
  set by_pin [dict create]
  foreach ap [$block getAccessPoints] {
    set mpin [$ap getMPin]
    if {$mpin eq "NULL"} {
      continue
    }
    lassign [$ap getPoint] ax ay
    dict lappend by_pin $mpin [[$ap getLayer] getName] $ax $ay
  }
  set found {}
  set placed_points 0
  set end $odb::dbWireDecoder_END_DECODE
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    # Wire ends and via points, by layer
    set points {}
    set ends [dict create]
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $end} {
        break
      }
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set pt [$decoder getPoint]
        lappend points [[$decoder getLayer] getName] [lindex $pt 0] [lindex $pt 1]
        dict set ends "[[$decoder getLayer] getName] [lindex $pt 0] [lindex $pt 1]" 1
      }
    }
    set hit ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] lx ly
      set shapes [$iterm getGeometries]
      set aps {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        if {![dict exists $by_pin $mpin]} {
          continue
        }
        foreach {layer ax ay} [dict get $by_pin $mpin] {
          set x [expr {$lx + $ax}]
          set y [expr {$ly + $ay}]
          if {[dict exists $ends "$layer $x $y"]} {
            lappend aps $x $y
          }
        }
      }
      foreach ap [$iterm getPrefAccessPoints] {
        lassign [$ap getPoint] ax ay
        set x [expr {$lx + $ax}]
        set y [expr {$ly + $ay}]
        # An access point off the pin's shapes counts as none, so the net is rerouted
        if {[eco_on_shapes [[$ap getLayer] getName] $x $y $shapes]} {
          lappend aps $x $y
          incr placed_points
        }
      }
      foreach {layer x y} $points {
        if {![eco_on_shapes $layer $x $y $shapes]} {
          continue
        }
        foreach offset {0 -2 -5} {
          foreach wx [eco_worker_cells $x $x0 $sx $offset] {
            foreach wy [eco_worker_cells $y $y0 $sy $offset] {
              set held 0
              foreach {ax ay} $aps {
                if {$wx in [eco_worker_cells $ax $x0 $sx $offset]
                    && $wy in [eco_worker_cells $ay $y0 $sy $offset]} {
                  set held 1
                  break
                }
              }
              if {!$held} {
                set hit [list [$net getName] [$inst getName]/[[$iterm getMTerm] getName] $x $y $offset]
                break
              }
            }
            if {$hit ne ""} break
          }
          if {$hit ne ""} break
        }
        if {$hit ne ""} break
      }
      if {$hit ne ""} break
    }
    if {$hit ne ""} {
      lappend found $hit
    }
  }
  if {$placed_points == 0} {
    error "off_access_nets: no routed pin has a preferred access point on its shapes"
  }
  return $found
}
