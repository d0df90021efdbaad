# Placed-database gate for CI: constraints, macros and supplies
source $::env(FLOW_DIR)/setup.tcl
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0
proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

# Unconstrained endpoints, unclocked registers, loops
sta::redirect_string_begin
check_setup -verbose
set setup_text [string trim [sta::redirect_string_end]]
if {$setup_text ne ""} {
  foreach line [split $setup_text "\n"] {
    miss "check_setup: $line"
  }
}
set unconstrained [sta::endpoint_count]
puts "endpoints $unconstrained"

# Macros: placed, fixed, inside the core, apart
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro $name lies outside the core"
  }
  foreach {other other_rect} $boxes {
    lassign $rect ax0 ay0 ax1 ay1
    lassign $other_rect bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      miss "macro $name overlaps $other"
    }
  }
  lappend boxes $name $rect
}
if {[llength $boxes] != 24} {
  miss "expected 12 macros, found [expr {[llength $boxes] / 2}]"
}

# Supplies: every supply pin on its net, and each net in one piece
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    } elseif {[$net getSigType] ne $type} {
      miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
if {$unconnected > 10} {
  miss "[expr {$unconnected - 10}] more unconnected supply pins"
}

# Grid connectivity
# The grid check needs every standard cell on a row, where its rails lie, and
# fails on a globally placed database (PSM-0069). Such a database is legalised
# in this session only, so that the check still reaches every cell's pins.
if {[catch {check_placement} result]} {
  puts "cells are not on rows ($result), legalised in memory for the grid check"
  if {[catch {detailed_placement} result]} {
    miss "legalisation for the grid check failed: $result"
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    miss "check_power_grid $net: $result"
  }
}

if {$misses > 0} {
  puts "CHECK FAILED: $misses misses"
  exit 1
}
puts "CHECK PASSED"
