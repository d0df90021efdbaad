# Hand-off views in a small top with the block as a macro
set kit $::env(FLOW_HOME)/platforms/asap7
set part $::env(CHECK_PART)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(CHECK_DIR)
set top brotula_vma
set failures 0

proc fail {message} {
  global failures
  puts "MISS $message"
  incr failures
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $view_dir/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "check_views: no macro $top in $view_dir/$top.lef"
}

# Ports of the macro, grouped into buses
set buses [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {$name in {VDD VSS}} {
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}

proc write_top {path module connected} {
  global buses directions top
  set out [open $path w]
  if {$connected} {
    puts $out "module $module ([join [dict keys $buses] {, }]);"
    dict for {name bits} $buses {
      set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
      puts $out "  [dict get $directions $name] $range$name;"
    }
    set pins {}
    foreach name [dict keys $buses] {
      lappend pins ".$name\($name\)"
    }
    puts $out "  $top u_vma ([join $pins {, }]);"
  } else {
    puts $out "module $module ();"
    puts $out "  $top u_vma ();"
  }
  puts $out "endmodule"
  close $out
}

if {$part eq "layout"} {
  set def_text [read_text $::env(CHECK_DEF)]
  set dbu 1000.0

  # Top floorplan
  # The block fills the top's width, so a feed can't go round it, and sits on
  # the top's M7 grid.
  set margin_x 0.0
  set margin_y 13.5
  set die_w [expr {[$master getWidth] / $dbu + 2 * $margin_x}]
  set die_h [expr {[$master getHeight] / $dbu + 2 * $margin_y}]
  write_top $work_dir/feed_top.v feed_top 0
  read_verilog $work_dir/feed_top.v
  link_design feed_top
  initialize_floorplan -die_area "0 0 $die_w $die_h" -core_area "0 0 $die_w $die_h" -site asap7sc7p5t
  source $kit/openRoad/make_tracks.tcl
  set block [ord::get_db_block]
  set inst [$block findInst u_vma]
  $inst setLocation [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] origin_x origin_y

  # Signal and power pins against the DEF
  set def_pins [dict create]
  regexp {\nPINS [0-9]+ ;(.*)\nEND PINS} $def_text -> pins_text
  foreach record [split [string map [list "\n    - " "\x01"] $pins_text] "\x01"] {
    if {![regexp {^\s*(\S+) \+ NET} $record -> name]} {
      continue
    }
    if {![regexp {\+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N} $record -> px py]} {
      fail "pin $name: no placement in the DEF"
      continue
    }
    foreach {match layer x0 y0 x1 y1} [regexp -all -inline {LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $record] {
      dict lappend def_pins $name [list $layer [expr {$x0 + $px}] [expr {$y0 + $py}] [expr {$x1 + $px}] [expr {$y1 + $py}]]
    }
  }
  set pin_count 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![dict exists $def_pins $name]} {
      fail "pin $name: in the LEF, not in the DEF"
      continue
    }
    set expected [lsort [dict get $def_pins $name]]
    if {$name in {VDD VSS}} {
      set m8 [llength [lsearch -all -index 0 $shapes M8]]
      set shapes [lsearch -all -inline -index 0 $shapes M9]
      if {$m8 == 0} {
        fail "pin $name: no M8 shape"
      }
    }
    if {[lsort $shapes] ne $expected} {
      fail "pin $name: LEF [lsort $shapes], DEF $expected"
    }
    dict unset def_pins $name
    incr pin_count
  }
  foreach name [dict keys $def_pins] {
    fail "pin $name: in the DEF, not in the LEF"
  }
  puts "check_views: $pin_count pins compared with the DEF"

  # Obstructions and kept M7 tracks
  set kept {}
  foreach {match x0 x1} [regexp -all -inline -- {- LAYER M7\s+RECT \( (-?[0-9]+) -?[0-9]+ \) \( (-?[0-9]+) -?[0-9]+ \)} $def_text] {
    lappend kept [expr {($x0 + $x1) / 2}]
  }
  if {![regexp {TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER M7 ;} $def_text -> track_start track_count track_step]} {
    fail "no M7 tracks in the DEF"
  }
  set closed {}
  set full {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer eq "M7"} {
      lappend closed [expr {([$box xMin] + [$box xMax]) / 2}]
    } elseif {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$master getWidth] && [$box yMax] == [$master getHeight]} {
      lappend full $layer
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6} {
    if {$layer ni $full} {
      fail "$layer is not obstructed over the whole block"
    }
  }
  set open {}
  for {set i 0} {$i < $track_count} {incr i} {
    set x [expr {$track_start + $i * $track_step}]
    if {$x ni $closed} {
      lappend open $x
    }
  }
  if {[lsort -integer $open] ne [lsort -integer $kept]} {
    fail "open M7 tracks in the LEF ([llength $open]) differ from the kept tracks of the DEF ([llength $kept])"
  }
  puts "check_views: [llength $open] open M7 tracks, [llength $kept] kept tracks in the DEF"

  # Feed nets over the block
  # Each runs from the south edge of the top to the north edge. Over the block
  # it may take any kept track, but no other track or layer.
  set m7 [[ord::get_db_tech] findLayer M7]
  set feeds {}
  foreach track {5 150 400 600 800 1000 1119} {
    set x [lindex [lsort -integer $kept] $track]
    if {$x eq ""} {
      fail "no kept track $track"
      continue
    }
    set name feed_$track
    set net [odb::dbNet_create $block $name]
    foreach {end io} {south INPUT north OUTPUT} {
      set bterm [odb::dbBTerm_create $net ${name}_$end]
      $bterm setIoType $io
    }
    set top_x [expr {($x + $origin_x) / $dbu}]
    place_pin -pin_name ${name}_south -layer M7 -location [list $top_x 0.1] -pin_size {0.032 0.2}
    place_pin -pin_name ${name}_north -layer M7 -location [list $top_x [expr {$die_h - 0.1}]] -pin_size {0.032 0.2}
    lappend feeds $name [expr {$x + $origin_x}]
  }
  # Global routing counts a gcell's M7 capacity from its obstructed share and
  # finds none over the block, so it is let through, and the detailed router
  # and the checks below judge the routes.
  set_routing_layers -signal M6-M7
  global_route -allow_congestion
  detailed_route -output_drc $work_dir/feed_drc.rpt -verbose 0
  set violations [llength [regexp -all -inline {violation type} [read_text $work_dir/feed_drc.rpt]]]
  if {$violations > 0} {
    fail "feed routing: $violations DRC violations ($work_dir/feed_drc.rpt)"
  }
  write_def $work_dir/feed_top.def
  set routed_text [read_text $work_dir/feed_top.def]
  set block_x0 $origin_x
  set kept_top [lmap x $kept {expr {$x + $origin_x}}]
  set block_x1 [expr {$origin_x + [$master getWidth]}]
  set block_y0 $origin_y
  set block_y1 [expr {$origin_y + [$master getHeight]}]
  foreach {name x} $feeds {
    if {![regexp "\n    - $name (\[^;\]*);" $routed_text -> routing]} {
      fail "feed $name: not routed"
      continue
    }
    set crossing 0
    foreach {segment layer points} [regexp -all -inline {(M[0-9]) ((?:\( [-0-9* ]+ \) ?)+)} $routing] {
      set xs {}
      set ys {}
      foreach {point px py} [regexp -all -inline {\( ([-0-9*]+) ([-0-9*]+)} $points] {
        lappend xs [expr {$px eq "*" ? [lindex $xs end] : $px}]
        lappend ys [expr {$py eq "*" ? [lindex $ys end] : $py}]
      }
      foreach px $xs py $ys {
        set inside [expr {$px > $block_x0 && $px < $block_x1 && $py > $block_y0 && $py < $block_y1}]
        if {$inside && ($layer ne "M7" || $px ni $kept_top)} {
          fail "feed $name: $layer at ($px $py) over the block, off its kept track"
        }
      }
      if {$layer eq "M7" && [llength [lsort -unique $xs]] == 1 && [lindex $xs 0] in $kept_top
          && [tcl::mathfunc::min {*}$ys] <= $block_y0 && [tcl::mathfunc::max {*}$ys] >= $block_y1} {
        set crossing 1
      }
    }
    if {!$crossing} {
      fail "feed $name: does not cross the block on M7"
    }
  }
  puts "check_views: [expr {[llength $feeds] / 2}] feed nets routed over the block, $violations DRC violations"
} else {
  # Timing of the model against the flat block
  # We compare like with like: the top's clock is first propagated to the pin,
  # as the flat block's is, so the model's arcs carry the block's insertion just
  # as the flat paths do. A second pass with ideal clocks at the hand-off
  # insertion delay checks the clock tree arcs, which OpenSTA then takes out of
  # every arc of the model.
  set mode $::env(CHECK_MODE)
  set corner $::env(CHECK_CORNER)
  set tolerance $::env(CHECK_TOLERANCE)
  read_liberty $view_dir/${top}_${mode}_${corner}.lib
  write_top $work_dir/timing_top.v ${top}_top 1
  read_verilog $work_dir/timing_top.v
  link_design ${top}_top
  set vma_corner $corner
  read_sdc $view_dir/${top}_${mode}.sdc
  set pin_clocks [dict get {func {clk_core} shift {scan_clk}} $mode]

  # The reset pins are asynchronous, and the block alone bounds their wire to
  # its synchronizers (a max delay that ignores clock latency), which the model
  # can't restate, so the hand-off constraints leave them to the top's reset
  # tree and they are not compared.
  set resets {rst_clkdiv_n rst_core_n rst_div2_n rst_div4_n}

  # Flat figures
  # The flat block's own budgets take the reference register's edge with its
  # late latency, or with its early latency and the common path's pessimism
  # removed, depending on the path. The virtual clocks can only capture at the
  # early edge for setup and the late edge for hold. So an input's slacks are
  # compared as they are, but an output's arcs are compared by the late arrival,
  # and its slacks may fall short of the flat ones by the reference register's
  # early to late spread for setup and by twice that for hold, where the removed
  # pessimism counts against the top. The model's hold at an output carries the
  # late delay, so it is held to the flat hold slack from the late arrival.
  set flat [dict create]
  set late_hold_gain 0.0
  set handle [open $::env(CHECK_PORTS)]
  while {[gets $handle line] >= 0} {
    lassign $line name flat_max flat_min late_hold arrival
    if {[string is double -strict $late_hold]} {
      set late_hold_gain [expr {max($late_hold_gain, $late_hold - $flat_min)}]
      set flat_min $late_hold
    }
    dict set flat $name [list $flat_max $flat_min $arrival]
  }
  close $handle
  if {[dict size $flat] == 0} {
    error "check_views: no ports in $::env(CHECK_PORTS)"
  }
  puts "check_views: $mode $corner, the late arrival adds up to [format %.1f $late_hold_gain] ps to the hold slack of an output"

  proc known {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
  }

  proc note {group difference name} {
    global worst
    if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
      dict set worst $group [list $difference $name]
    }
  }

  foreach pass {propagated ideal} {
    if {$pass eq "propagated"} {
      set_propagated_clock [get_clocks $pin_clocks]
    } else {
      unset_propagated_clock [get_clocks $pin_clocks]
      foreach clock $pin_clocks {
        lassign [dict get $vma_latency $clock] early late
        set_clock_latency -min $early [get_clocks $clock]
        set_clock_latency -max $late [get_clocks $clock]
      }
    }
    set compared 0
    set worst [dict create]
    dict for {name figures} $flat {
      if {$name in $resets} {
        continue
      }
      lassign $figures flat_max flat_min flat_arrival
      set port [get_ports -quiet $name]
      if {$port eq ""} {
        fail "$pass port $name: not on the macro"
        continue
      }
      set pin [sta::get_port_pin $port]
      set output [expr {[get_property $port direction] eq "output"}]
      set spread 0.0
      if {$output && [known $flat_max]} {
        set path_end [lindex [find_timing_paths -to $port] 0]
        if {$path_end ne ""} {
          lassign [dict get $vma_latency [regsub {_io$} [get_full_name [$path_end target_clk]] ""]] early late
          set spread [expr {$late - $early}]
        }
        set arrival ""
        foreach edge {rise fall} {
          set time [get_property $pin arrival_max_$edge]
          if {[known $time] && ($arrival eq "" || $time > $arrival)} {
            set arrival $time
          }
        }
        if {$arrival eq ""} {
          fail "$pass port $name: flat arrival $flat_arrival ps, the model has no arc"
          continue
        }
        set difference [expr {$arrival - $flat_arrival}]
        note "output arrival" $difference $name
        if {abs($difference) > $tolerance} {
          fail "$pass port $name: model arrival [format %.1f $arrival] ps, flat [format %.1f $flat_arrival] ps"
        }
      }
      foreach side {max min} flat_slack [list $flat_max $flat_min] {
        set model [get_property $pin slack_$side]
        if {![known $flat_slack] && ![known $model]} {
          continue
        }
        if {![known $model]} {
          fail "$pass port $name $side: flat slack $flat_slack ps, the model has no arc"
          continue
        }
        if {![known $flat_slack]} {
          fail "$pass port $name $side: model slack $model ps, not timed flat"
          continue
        }
        set difference [expr {$model - $flat_slack}]
        note "[expr {$output ? {output} : {input}}] $side" $difference $name
        set allowance [expr {$side eq "max" ? $spread : 2 * $spread}]
        if {$difference > $tolerance || $difference < -$allowance - $tolerance} {
          fail "$pass port $name $side: model slack [format %.1f $model] ps, flat [format %.1f $flat_slack] ps"
        }
        incr compared
      }
    }
    dict for {group figures} $worst {
      lassign $figures difference name
      puts "check_views: $mode $corner $pass, largest $group difference [format %+.1f $difference] ps at $name"
    }
    puts "check_views: $mode $corner $pass, $compared port slacks compared against $tolerance ps"
  }
}

if {$failures > 0} {
  puts "check_views: $part FAILED with $failures misses"
  exit 1
}
puts "check_views: $part PASSED"
