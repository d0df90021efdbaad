# Floorplan and scan targets on a placed database
# Usage: CHECK_DB=... CHECK_CHAINS=... openroad -no_init -exit scripts/check_floorplan.tcl
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "MISS $message"
}
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "MISS no $name given"
    exit 1
  }
  return $::env($name)
}

set database [need CHECK_DB]
set chains_report [need CHECK_CHAINS]
set settings [need CHECK_SETTINGS]
foreach file [list $database $chains_report $settings] {
  if {![file readable $file]} {
    puts "MISS cannot read $file"
    exit 1
  }
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set middle_y [expr {($core_y0 + $core_y1) / 2}]
proc um {value} {
  return [expr {$value / $::dbu}]
}

# Die shape and utilisation
set ratio [expr {$core_height / $core_width}]
if {abs($ratio - 1.2) > 0.02} {
  fail [format "core height over width %.3f, 1.2 wanted" $ratio]
}
set area 0.0
set unplaced 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Filler cells of a finished database are no placed logic: counted, they
  # read run s4n's routed database as 95.6% full.
  if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]} {
    lappend cells $inst
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}
set utilisation [expr {100.0 * $area / $core_width / $core_height}]
puts [format "utilisation %.1f%% over a %.2f x %.2f um core" $utilisation $core_width $core_height]
if {$utilisation < 50.0 || $utilisation > 75.0} {
  fail [format "utilisation %.1f%%, 50 to 75%% wanted after placement" $utilisation]
}

# Macro groups
proc group {master pattern count} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    fail "$count $master matching $pattern wanted, [llength $found] found"
  }
  return $found
}
proc box {inst} {
  set b [$inst getBBox]
  return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
}
set write_buffer [group fakeram7_64x256 [need WRITE_BUFFER_MACROS] 4]
set read_buffer [group fakeram7_64x256 [need READ_BUFFER_MACROS] 4]
set cluster [concat [group fakeram_256x128 [need TRACKER_MACROS] 2] [group fakeram7_256x32 [need TIMESTAMP_MACROS] 2]]
if {[llength $macros] != 12} {
  fail "12 macros wanted, [llength $macros] found"
}

# Buffer bands
# Each band is flush with its edge, ends 15 um from the east edge, and reads
# MY R0 MY R0 from west to east with 15 um between the macros of a pair.
foreach {name band edge} [list north $write_buffer top south $read_buffer bottom] {
  set sorted [lsort -real -index 0 [lmap inst $band {list [lindex [box $inst] 0] $inst}]]
  set orientations [lmap entry $sorted {[lindex $entry 1] getOrient}]
  if {$orientations ne {MY R0 MY R0}} {
    fail "$name band orientations $orientations, MY R0 MY R0 wanted"
  }
  foreach entry $sorted {
    lassign [box [lindex $entry 1]] x0 y0 x1 y1
    if {($edge eq "top" && abs($y1 - $core_y1) > 0.01) || ($edge eq "bottom" && abs($y0 - $core_y0) > 0.01)} {
      fail "[[lindex $entry 1] getName] is not flush with the $edge core edge"
    }
  }
  set boxes [lmap entry $sorted {box [lindex $entry 1]}]
  set east [lindex $boxes end 2]
  if {abs($core_x1 - $east - 15.0) > 0.5} {
    fail [format "$name band ends %.2f um from the east edge, 15 wanted" [expr {$core_x1 - $east}]]
  }
  foreach {left right} {0 1 2 3} {
    set channel [expr {[lindex $boxes $right 0] - [lindex $boxes $left 2]}]
    if {abs($channel - 15.0) > 0.5} {
      fail [format "$name band channel %.2f um, 15 wanted" $channel]
    }
  }
  if {[lindex $boxes 0 0] < ($core_x0 + $core_x1) / 2 - 90.0} {
    fail "$name band starts too far west"
  }
}

# Tracker cluster
# Against the west edge, pins facing east, centred in height, clear of the bands.
set cluster_y0 $core_y1
set cluster_y1 $core_y0
set west_touch 0
foreach inst $cluster {
  lassign [box $inst] x0 y0 x1 y1
  if {[$inst getOrient] ne "MY"} {
    fail "[$inst getName] orientation [$inst getOrient], MY wanted"
  }
  if {abs($x0 - $core_x0) < 0.01} {
    incr west_touch
  }
  set cluster_y0 [expr {min($cluster_y0, $y0)}]
  set cluster_y1 [expr {max($cluster_y1, $y1)}]
}
if {$west_touch < 2} {
  fail "tracker cluster is not flush with the west edge"
}
if {abs(($cluster_y0 + $cluster_y1) / 2 - $middle_y) > 1.0} {
  fail "tracker cluster is not centred in height"
}

# Corridor between the bands
set corridor_y0 [expr {$core_y0 + 46.8}]
set corridor_y1 [expr {$core_y1 - 46.8}]
foreach inst [concat $write_buffer $read_buffer] {
  lassign [box $inst] x0 y0 x1 y1
  if {$y1 > $corridor_y0 + 0.01 && $y0 < $corridor_y1 - 0.01} {
    fail "[$inst getName] lies in the corridor between the bands"
  }
}

# Keep-outs
# No row and no standard cell within 2 um of a macro's side or 1 um of its top
# or bottom. Global placement ignores the keep-outs, which only the rows carry,
# so a placed database that is not yet legal is legalised in this session
# first. A routed one is taken as it is.
set check_routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) eq "1"}]
if {!$check_routed && [catch {check_placement} result]} {
  puts "cells are not on rows ($result), legalised in memory for the keep-out check"
  if {[catch {detailed_placement} result]} {
    fail "legalisation for the keep-out check failed: $result"
  }
}
set margin [expr {0.001 * $dbu}]
set keep_outs {}
foreach inst $macros {
  set b [$inst getBBox]
  lappend keep_outs [list [$inst getName] \
    [expr {[$b xMin] - 2.0 * $dbu + $margin}] [expr {[$b yMin] - 1.0 * $dbu + $margin}] \
    [expr {[$b xMax] + 2.0 * $dbu - $margin}] [expr {[$b yMax] + 1.0 * $dbu - $margin}]]
}
proc keep_out_hit {b} {
  set bx0 [$b xMin]
  set by0 [$b yMin]
  set bx1 [$b xMax]
  set by1 [$b yMax]
  foreach keep_out $::keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} {
      return $name
    }
  }
  return ""
}
foreach row [$block getRows] {
  set macro [keep_out_hit [$row getBBox]]
  if {$macro ne ""} {
    fail "row [$row getName] reaches into the keep-out of $macro"
  }
}
set hits [dict create]
foreach cell $cells {
  set macro [keep_out_hit [$cell getBBox]]
  if {$macro ne "" && ![dict exists $hits $macro]} {
    dict set hits $macro [$cell getName]
    fail "[$cell getName] lies in the keep-out of $macro"
  }
}

# Pin sides
proc pin_place {bterm} {
  foreach pin [$bterm getBPins] {
    foreach b [$pin getBoxes] {
      return [list [um [expr {([$b xMin] + [$b xMax]) / 2}]] [um [expr {([$b yMin] + [$b yMax]) / 2}]]]
    }
  }
  return {}
}
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set sides {
  m2s_* {left north} s2m_* {left south}
  media_wr_* {right north} media_rd_* {right south} media_cmd_* {right middle} media_cpl_* {right middle}
  axi_* {bottom any} div2_phase {bottom any} div4_phase {bottom any} rst_* {bottom any}
  test_mode {bottom any} scan_* {bottom any} clk_core {bottom centre}
}
set clock_xs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch {VDD VSS} $name] >= 0} {
    continue
  }
  set place [pin_place $bterm]
  if {$place eq {}} {
    fail "port $name has no pin"
    continue
  }
  lassign $place x y
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    fail "port $name has no side in the plan"
    continue
  }
  lassign $wanted edge part
  set on_edge [dict get [dict create \
    left [expr {abs($x - $die_x0) < 0.5}] right [expr {abs($x - $die_x1) < 0.5}] \
    bottom [expr {abs($y - $die_y0) < 0.5}]] $edge]
  set in_part [dict get [dict create \
    north [expr {$y >= $middle_y}] south [expr {$y <= $middle_y}] \
    middle [expr {abs($y - $middle_y) <= 21.0}] any 1 centre 1] $part]
  if {!$on_edge || !$in_part} {
    fail [format "port $name at (%.2f %.2f), $edge $part wanted" $x $y]
  }
  if {$name eq "clk_core" || $name eq "scan_clk"} {
    lappend clock_xs $x
  }
}
set channels {}
foreach inst $read_buffer {
  if {[$inst getOrient] eq "MY"} {
    lappend channels [expr {[lindex [box $inst] 2] + 7.5}]
  }
}
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set nearest [lindex [lsort -real -index 1 [lmap c $channels {list $c [expr {abs($c - $centre_x)}]}]] 0 0]
foreach x $clock_xs {
  if {$nearest eq "" || abs($x - $nearest) > 5.0} {
    fail [format "clock pin at x %.2f is not at the read-buffer channel nearest the centre" $x]
  }
}

# Routing layers in the flow settings
set handle [open $settings]
set text [read $handle]
close $handle
if {![regexp {set_routing_layers -signal M2-M7 -clock M([2-7])-M7} $text]} {
  fail "flow settings do not route signals on M2 to M7 and clocks within them"
}

# Kept M7 tracks
# Every third track from the first needs a full-height obstruction one wire
# wide, and no supply wire may touch it.
set m7 [[ord::get_db_tech] findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
set covered [dict create]
foreach obstruction [$block getObstructions] {
  set b [$obstruction getBBox]
  if {[[$b getTechLayer] getName] ne "M7"} {
    continue
  }
  if {[$b yMin] <= [$die yMin] && [$b yMax] >= [$die yMax]} {
    dict set covered [expr {([$b xMin] + [$b xMax]) / 2}] [expr {[$b xMax] - [$b xMin]}]
  }
}
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
  fail "no M7 track grid"
  set tracks {}
} else {
  set tracks [$grid getGridX]
}
set kept {}
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  set x [lindex $tracks $index]
  lappend kept $x
  if {![dict exists $covered $x] || [dict get $covered $x] < 2 * $half} {
    fail "kept M7 track at [um $x] um has no full-height obstruction"
  }
}
puts "kept M7 tracks: [llength $kept] of [llength $tracks]"
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      foreach x $kept {
        if {[$wire xMax] > $x - $half - [$m7 getSpacing] && [$wire xMin] < $x + $half + [$m7 getSpacing]} {
          fail "[$net getName] M7 wire at [um [$wire xMin]] um touches the kept track at [um $x]"
          break
        }
      }
    }
  }
}

# Signal wires on kept M7 tracks
# On a routed database (CHECK_ROUTED=1) no signal or clock wire on M7 may
# come within a wire spacing of a kept track.
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) eq "1"} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  set routed 0
  set m7_segments 0
  set reach [expr {$half + [$m7 getSpacing]}]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    $iterator begin $wire
    set touched 0
    while {!$touched && [$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} {
          continue
        }
        incr m7_segments
        foreach x $kept {
          if {[$shape xMax] > $x - $reach && [$shape xMin] < $x + $reach} {
            fail "[$net getName] has an M7 wire at [um [$shape xMin]] um on the kept track at [um $x] um"
            set touched 1
            break
          }
        }
      }
    }
  }
  if {$routed == 0} {
    fail "CHECK_ROUTED is set but no signal net has a wire"
  }
  puts "routed signal nets: $routed, M7 segments: $m7_segments"
}

# Scan chains
# Sixteen chains, each on one clock net, stitched SI from QN, scan_in[k] to
# scan_out[k], with no synchronizer first stage.
# Net ahead of any buffers that placement, repair or the clock tree put on a net
# Answers are kept by net, since before the clock tree every flop of a domain
# asks for one clock net of some 14,000 pins.
set source_nets [dict create]
proc source_net {net} {
  if {[dict exists $::source_nets $net]} {
    return [dict get $::source_nets $net]
  }
  set source [find_source_net $net]
  dict set ::source_nets $net $source
  return $source
}
proc find_source_net {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
proc clock_root {inst} {
  return [[source_net [[$inst findITerm CLK] getNet]] getName]
}
set handle [open $chains_report]
set chain_lines [split [read $handle] "\n"]
close $handle
set chains [dict create]
set current ""
foreach line $chain_lines {
  if {[regexp {^chain ([0-9]+) clock (\S+)} $line -> current clock]} {
    dict set chains $current clock $clock
    dict set chains $current members {}
  } elseif {[regexp {^  (\S+)$} $line -> name] && $current ne ""} {
    dict with chains $current {
      lappend members $name
    }
  }
}
if {[dict size $chains] != 16} {
  fail "[dict size $chains] scan chains, 16 wanted"
}
set per_clock [dict create]
set flop_total 0
dict for {chain entry} $chains {
  set members [dict get $entry members]
  dict incr per_clock [dict get $entry clock]
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set roots {}
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "chain $chain member $name is not in the database"
      break
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      fail "chain $chain member $name is not a scan flop"
    }
    if {[string match [need SYNC_FIRST_PATTERN] $name]} {
      fail "chain $chain holds the synchronizer first stage $name"
    }
    if {[source_net [[$inst findITerm SI] getNet]] ne [source_net $previous_net]} {
      fail "chain $chain breaks at $name"
      break
    }
    set previous_net [[$inst findITerm QN] getNet]
    lappend roots [clock_root $inst]
    incr flop_total
  }
  if {[llength [lsort -unique $roots]] > 1} {
    fail "chain $chain spans clock nets [lsort -unique $roots]"
  }
  set tail [$block findBTerm "scan_out\[$chain\]"]
  if {$tail eq "NULL" || [source_net [$tail getNet]] ne [source_net $previous_net]} {
    fail "chain $chain does not end on scan_out\[$chain\]"
  }
}
dict for {clock count} $per_clock {
  set flops 0
  dict for {chain entry} $chains {
    if {[dict get $entry clock] eq $clock} {
      incr flops [llength [dict get $entry members]]
    }
  }
  set share [expr {16.0 * $flops / max(1, $flop_total)}]
  if {abs($count - $share) > 1.0} {
    fail [format "$clock has $count chains for a share of %.2f" $share]
  }
  puts "chains on $clock: $count ($flops flops)"
}

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] misses"
  exit 1
}
puts "check_floorplan: all targets met"
