# One ECO round: one mode, its corners, and one or more edits in order
# ECO_CORNER is a corner or a list of corners; several are loaded together
# only where no generated clock mixes them (shift mode). ECO_CHECK lists the
# edits: trunk (core trunk buffers over the insertion bound), design (slew
# and capacitance repair), skew (crossing registers), clock_slew (clock pin
# slew at TT), setup, hold. The round's edits share one reroute.
source $::env(FLOW_DIR)/corner.tcl
source $::env(FLOW_DIR)/clock_latency.tcl
source $::env(FLOW_DIR)/eco_access.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set corners $::env(ECO_CORNER)
set corner [join $corners /]
set checks $::env(ECO_CHECK)
set report $::env(REPORT_DIR)/eco_$::env(ECO_ROUND).rpt

if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach scene $corners {
    read_corner $scene 1
  }
  read_db $::env(ECO_INPUT)
} else {
  read_db $::env(ECO_INPUT)
  read_corner $corners
}
# The routed wires are read before the constraints. The constraints take each
# clock's input and output reference at the register nearest its mean arrival
# (at_mean_arrival), found when the SDC is read; with no wires loaded the shift
# round of run s6 took u_clock_reset.div4_rst, 4.4 ps later than the
# d1_data[26] that sign-off takes on the same database, and so read the port
# hold paths 4.4 ps better than sign-off (+4.0 against -0.34 ps at FF).
if {[llength $corners] > 1} {
  foreach scene $corners {
    read_spef -corner $scene $::env(ECO_SPEF)
  }
} else {
  read_spef $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]
file delete $report

# Slack on the routed wires
# Parasitics of the routed wires
# extract_parasitics fills the database's RC network, not the timer's: only
# read_spef gives the timer the wires. Without it the rounds of run s4 timed
# pin loads alone, which read the worst crossing skew as 61.3 ps where the
# final SPEF gives 94.7 on the same wires.
# extract_parasitics also drops the router's patches from the wires in
# memory, after which the ECO's detailed route found 12,553 untouched nets
# broken and crashed (signal 11) on run s4. A round therefore reads a SPEF
# that a session of its own extracted from the input database
# (eco_extract.tcl), and extracts in memory only after its database is saved.
proc read_parasitics {spef} {
  if {[llength $::corners] > 1} {
    foreach scene $::corners {
      read_spef -corner $scene $spef
    }
  } else {
    read_spef $spef
  }
}

proc routed_parasitics {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set spef $::env(REPORT_DIR)/eco_$::env(ECO_ROUND)_repaired.spef
  write_spef $spef
  read_parasitics $spef
  file delete $spef
}

proc judge {title side} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set handle [open $::report a]
  puts $handle [format "%s: %s WNS %.1f ps at %s" $title [dict get {max setup min hold} $side] $worst $::corner]
  close $handle
  report_checks -path_delay $side -group_path_count 5 -format end >> $::report
  report_checks -path_delay $side >> $::report
  puts [format "eco %s: %s WNS %.1f ps at %s" $title [dict get {max setup min hold} $side] $worst $::corner]
  return $worst
}

proc report_slew {title} {
  set handle [open $::report a]
  puts $handle "$title: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations at $::corner"
  close $handle
}

# The round's last statement: eco.tcl reads this line to tell a session
# that failed after all its work was written from one that failed in it.
proc round_complete {} {
  set handle [open $::report a]
  puts $handle "round complete: $::env(ECO_ROUND)"
  close $handle
}

proc save_round {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  write_db $::env(ECO_OUTPUT)
}

# Crossing skew, capture latency less launch latency, of every register path
# between clk_core and a divided clock, as a list of launch, capture, from,
# to and skew
proc crossing_skews {} {
  sta::worst_slack_cmd max
  set latencies [dict create]
  foreach clock {clk_core clk_div2 clk_div4} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set value [latency $pin $clock]
      if {$value ne ""} {
        dict set latencies [get_full_name [get_cells -of_objects $pin]] $value
      }
    }
  }
  # The macros' clock pins are crossing ends too, as in scripts/clock_report.tcl;
  # all_registers leaves them out, since their views have no flop group. On
  # run s3 the round read 60.3 ps without them where the report read 81.8.
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    set clocks [get_name [get_property $pin clocks]]
    if {[llength $clocks] == 1} {
      set value [latency $pin $clocks]
      if {$value ne ""} {
        dict set latencies [$inst getName] $value
      }
    }
  }
  set ::crossing_latencies $latencies
  # The timer finds the crossing endpoints; the launch registers of each are
  # its whole fan-in cone's start registers in the other clock, as in
  # scripts/clock_report.tcl. With the four worst paths of each endpoint,
  # taken until run s7, the round never saw the counters that feed the
  # register file's read data, and the worst pair stayed at 85.4 ps after it.
  set domain_of [dict create]
  foreach clock {clk_core clk_div2 clk_div4} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set domain_of [get_full_name [get_cells -of_objects $pin]] $clock
    }
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [get_pins [$inst getName]/clk]
      set clocks [get_name [get_property $pin clocks]]
      if {[llength $clocks] == 1} {
        dict set domain_of [$inst getName] $clocks
      }
    }
  }
  set skews {}
  foreach divided {clk_div2 clk_div4} {
    foreach {from to} [list clk_core $divided $divided clk_core] {
      set endpoints [dict create]
      foreach path_side {max min} {
        foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $path_side \
                            -group_path_count 100000 -endpoint_path_count 1] {
          set capture [get_full_name [get_cells -of_objects [$path_end pin]]]
          if {[dict exists $latencies $capture]} {
            dict set endpoints [get_full_name [$path_end pin]] [list [$path_end pin] $capture]
          }
        }
      }
      set pairs [dict create]
      dict for {name entry} $endpoints {
        lassign $entry pin capture
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
          set launch [get_full_name [get_cells -of_objects $start]]
          if {$launch eq $capture || ![dict exists $latencies $launch]
              || ![dict exists $domain_of $launch] || [dict get $domain_of $launch] ne $from} {
            continue
          }
          dict set pairs "$launch $capture" 1
        }
      }
      foreach key [dict keys $pairs] {
        lassign $key launch capture
        set skew [expr {[dict get $latencies $capture] - [dict get $latencies $launch]}]
        lappend skews [list $launch $capture $from $to $skew]
      }
    }
  }
  return $skews
}

proc worst_crossing_skew {skews} {
  set worst 0.0
  foreach entry $skews {
    set worst [expr {max($worst, abs([lindex $entry 4]))}]
  }
  return $worst
}

# Cells as they stand before an edit
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set editing 0
proc start_edits {} {
  if {!$::editing} {
    global_route -start_incremental
    set ::editing 1
  }
}

# Clock pins over a slew bound at the loaded corner: the worst slew and its
# pin, and the pins over the bound (name, slew, pin) by the net that drives
# them. The timer gives slews in the SDC's unit, ps. The macros' clock pins
# are counted too, since all_registers leaves them out.
proc clock_pin_slews {bound} {
  sta::worst_slack_cmd max
  set pins [all_registers -clock_pins]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  set worst 0.0
  set worst_pin ""
  set over [dict create]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $bound} {
      dict lappend over [get_full_name [get_nets -of_objects $pin]] [list [get_full_name $pin] $slew $pin]
    }
  }
  return [list $worst $worst_pin $over [llength $pins]]
}

# Centre of a pin's shapes, in database units
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Latest clk_core sink, registers and macros, in ps at the loaded corner
proc latest_core_sink {} {
  sta::worst_slack_cmd max
  set latest 0.0
  set pins [all_registers -clock clk_core -clock_pins]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  foreach pin $pins {
    set value [latency $pin clk_core]
    if {$value ne "" && $value > $latest} {
      set latest $value
    }
  }
  return $latest
}

foreach check $checks {
 switch -- $check {
 trunk {
  # Core trunk buffers
  # flow/cts.tcl puts buffers in front of the core tree's top buffer, which
  # clock every clk_core sink later, to line clk_core up with clk_div2 at the
  # crossing registers. It judges the latest sink on placement estimates and
  # checks the bound before a buffer goes in, not after: on run s12 it read
  # 337.0 ps, added one buffer (356.6 ps estimated), and the routed tree came
  # out at 372.7 ps at SS against the 350 ps insertion limit (the
  # specification's clock tree table). While the routed latest sink is over
  # the skew edit's insertion bound, a trunk buffer is taken out here, and its
  # input net drives its load; the skew edit below then clocks the early
  # clk_core crossing registers later, within that bound.
  set trunk_bound 345.0
  set latest [latest_core_sink]
  set handle [open $report a]
  puts $handle [format "routed: latest clk_core sink %.1f ps at %s" $latest $corner]
  close $handle
  while {$latest > $trunk_bound} {
    set trunk ""
    foreach inst [$block getInsts] {
      if {[string match core_trunk_buffer_* [$inst getName]]} {
        set trunk $inst
      }
    }
    if {$trunk eq ""} {
      break
    }
    start_edits
    set upstream [[$trunk findITerm A] getNet]
    set downstream [[$trunk findITerm Y] getNet]
    set loads {}
    foreach iterm [$downstream getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    set name [$trunk getName]
    odb::dbInst_destroy $trunk
    foreach iterm $loads {
      $iterm connect $upstream
    }
    odb::dbNet_destroy $downstream
    set wire [$upstream getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set before_latest $latest
    set latest [latest_core_sink]
    set handle [open $report a]
    puts $handle [format "%s taken out: latest clk_core sink %.1f ps before, %.1f ps timed without its wire" \
                    $name $before_latest $latest]
    close $handle
  }
 }
 design {
  # Slew and capacitance
  # Routed wires took some repair buffers' nets past the kit's 320 ps slew
  # limit (119 loads of one BUFx10 at 381 ps on run s4n), which the estimates
  # before routing did not show. repair_design runs on the routed parasitics
  # with a margin.
  # repair_design passes over a net that the SDC holds by case analysis. The
  # test_mode port buffer's net, held at 0 in func mode, reaches the three
  # clock muxes' selects across the die and was left at 348 ps of slew at SS on
  # run s13's second round, so the held test inputs are freed for the repair,
  # as in detailed placement. scan_clk stays held: it is a clock.
  report_slew "routed"
  start_edits
  # The values come from the round's SDC, and are set again after the repair.
  set handle [open $::env(ECO_SDC)]
  set sdc_text [read $handle]
  close $handle
  set held_values {}
  foreach name {test_mode scan_enable} {
    if {![regexp "\nset_case_analysis (\[01\]) \\\[get_ports $name\\\]" $sdc_text -> value]} {
      error "eco: $::env(ECO_SDC) holds $name by no set_case_analysis"
    }
    dict set held_values $name $value
  }
  unset_case_analysis [get_ports [dict keys $held_values]]
  repair_design -slew_margin 10 -cap_margin 10
  dict for {name value} $held_values {
    set_case_analysis $value [get_ports $name]
  }

  # Far clock sinks
  # The tree builder left some register clock pins more than 60 um from the
  # buffer that drives them, beyond the 60 um cluster diameter it was given:
  # on run s4n seven clk_div4 synchronizer flops sat 88 um from their leaf
  # buffer, whose wire gave them 80 ps of slew at TT against sign-off's 60.
  # Each such group gets a buffer of the tree's own kind at its centroid.
  set far_limit [expr {60 * [$block getDbUnitsPerMicron]}]
  set far_index 0
  foreach net [$block getNets] {
    # Only the tree builder's own nets: the divider flops hang on the root
    # net far from its driver by design, where flow/cts.tcl taps them.
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set pins {}
    set x 0.0
    set y 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [[$iterm getInst] getLocation] ix iy
      if {abs($ix - $dx) + abs($iy - $dy) <= $far_limit} {
        continue
      }
      # The database's names carry their brackets escaped already.
      lappend pins [get_pins [[$iterm getInst] getName]/CLK]
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    if {$pins eq {}} {
      continue
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins $pins -location $location \
      -buffer_name far_clock_buffer_$far_index -net_name far_clock_net_$far_index
    # insert_buffer numbers the new net's name, so it is found from a load.
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    set handle [open $report a]
    puts $handle "far_clock_buffer_$far_index on [$net getName]: [llength $pins] clock pins"
    close $handle
    incr far_index
  }
 }
 skew {
    # Crossing registers
    # A clk_core register that sees a divided clock more than the aim after it
    # at a crossing is clocked later by a buffer on its clock pin, one buffer
    # for the registers of each leaf net (at most 16 clock pins a buffer). The
    # move is kept within what the register's other crossings allow, and
    # within clk_core's insertion limit of 350 ps at SS (the specification's
    # clock tree table) less 5 ps. The aim leaves 6 ps of the 80 ps target for
    # the new wires.
    # Run s5 had no insertion bound, and its buffers took clk_core's latest
    # register to 360.8 ps. A first try on run s7's route took each move as a
    # fixed 20 ps of a BUFx2_R: the routed moves were 28 ps for one clock pin,
    # 40 to 50 for 12 and 65 to 85 for 22 to 30, so the latest clk_core
    # register reached 395.7 ps. The buffer is now a BUFx6f_SL, whose delay
    # depends little on its load, and its move is estimated from its load:
    # 16 ps plus 0.75 ps per fF at SS (the kit's table for a 10 to 20 ps input
    # slew), the load being 0.6 fF a clock pin and 0.15 fF per um of the
    # group's half perimeter plus the distance to its centre.
    set aim 74.0
    set delay_cell BUFx6f_ASAP7_75t_SL
    set insertion_bound 345.0
    set group_limit 16
    set dbu [$block getDbUnitsPerMicron]
    proc pin_xy {pin} {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
    proc group_delay {pins} {
      set xs {}
      set ys {}
      foreach pin $pins {
        lassign [pin_xy $pin] x y
        lappend xs $x
        lappend ys $y
      }
      set perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set load [expr {0.6 * [llength $pins] + 0.15 * 1.5 * $perimeter}]
      return [expr {16.0 + 0.75 * $load}]
    }
    set skews [crossing_skews]
    set handle [open $::report a]
    puts $handle [format "routed: worst crossing skew %.1f ps at %s over %d paths" [worst_crossing_skew $skews] $corner [llength $skews]]
    close $handle
    set wanted [dict create]
    set room [dict create]
    foreach entry $skews {
      lassign $entry launch capture from to skew
      if {$from eq "clk_core"} {
        set core $launch
        dict set room $core [expr {min([expr {[dict exists $room $core] ? [dict get $room $core] : 1e9}], $skew + $aim)}]
        if {$skew > $aim} {
          dict set wanted $core [expr {max([expr {[dict exists $wanted $core] ? [dict get $wanted $core] : 0.0}], $skew - $aim)}]
        }
      } else {
        set core $capture
        dict set room $core [expr {min([expr {[dict exists $room $core] ? [dict get $room $core] : 1e9}], $aim - $skew)}]
        if {$skew < -$aim} {
          dict set wanted $core [expr {max([expr {[dict exists $wanted $core] ? [dict get $wanted $core] : 0.0}], -$aim - $skew)}]
        }
      }
    }
    # Registers wanted later, by leaf net
    set by_net [dict create]
    dict for {core amount} $wanted {
      # Brackets in a register's name are a character class to get_pins, so
      # they are escaped; on run s4 the unescaped lookup found only the one
      # register without a bus index.
      set escaped [string map {[ \\[ ] \\]} $core]
      set pin [get_pins -quiet $escaped/CLK]
      if {$pin eq ""} {
        set pin [get_pins -quiet $escaped/clk]
      }
      if {[llength $pin] != 1} {
        error "eco skew: no single clock pin on $core"
      }
      dict lappend by_net [get_full_name [get_nets -of_objects $pin]] [list $core $pin]
    }
    # Groups of at most group_limit pins, split along x; a register whose
    # move would break its bound or its room leaves its group
    set groups {}
    dict for {net members} $by_net {
      set members [lsort -real -index 0 [lmap member $members {
        list [lindex [pin_xy [lindex $member 1]] 0] {*}$member
      }]]
      set count [expr {int(ceil([llength $members] / double($group_limit)))}]
      set size [expr {int(ceil([llength $members] / double($count)))}]
      for {set start 0} {$start < [llength $members]} {incr start $size} {
        set part [lrange $members $start [expr {$start + $size - 1}]]
        for {set pass 0} {$pass < 3 && $part ne {}} {incr pass} {
          set delay [group_delay [lmap member $part {lindex $member 2}]]
          set kept {}
          foreach member $part {
            lassign $member x core pin
            set latency [dict get $::crossing_latencies $core]
            if {$latency + $delay > $insertion_bound || [dict get $room $core] < max([dict get $wanted $core], $delay)} {
              continue
            }
            lappend kept $member
          }
          if {[llength $kept] == [llength $part]} {
            break
          }
          set part $kept
        }
        if {$part eq {}} {
          continue
        }
        lappend groups [list $net $delay [lmap member $part {lindex $member 2}]]
      }
    }
    # What stays where it is, with its reason
    set moved [dict create]
    foreach group $groups {
      foreach pin [lindex $group 2] {
        dict set moved [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    set handle [open $report a]
    dict for {core amount} $wanted {
      if {![dict exists $moved $core]} {
        puts $handle [format "not moved: %s at %.1f ps wants %.1f ps, room %.1f ps, bound %.1f ps" $core \
                        [dict get $::crossing_latencies $core] $amount [dict get $room $core] $insertion_bound]
      }
    }
    close $handle
    if {$groups eq {}} {
      puts "eco skew: no crossing register to move"
    } else {
      start_edits
    }
    set index 0
    set inserted {}
    foreach group $groups {
      lassign $group net delay pins
      set x 0.0
      set y 0.0
      foreach pin $pins {
        lassign [pin_xy $pin] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      set location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
      insert_buffer -buffer_cell $delay_cell -load_pins $pins -location $location \
        -buffer_name crossing_skew_buffer_$index -net_name crossing_skew_clock_$index
      # insert_buffer numbers the new net's name, so it is found from a load.
      [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
      lappend inserted [list $index $net $pins $delay]
      incr index
    }
    # The new nets have no wire yet, so the timer's moves are a floor
    if {$index > 0} {
      sta::worst_slack_cmd max
    }
    set handle [open $report a]
    foreach entry $inserted {
      lassign $entry number net pins delay
      set before_latency 0.0
      set after_latency 0.0
      foreach pin $pins {
        set name [get_full_name [get_cells -of_objects $pin]]
        set before_latency [expr {max($before_latency, [dict get $::crossing_latencies $name])}]
        set after_latency [expr {max($after_latency, [latency $pin clk_core])}]
      }
      puts $handle [format "crossing_skew_buffer_%d on %s: %d clock pins, estimated move %.1f ps, timed without wire %.1f ps, latest %.1f ps" \
                      $number $net [llength $pins] $delay [expr {$after_latency - $before_latency}] $after_latency]
    }
    close $handle
 }
 clock_slew {
  # Clock pin slew at TT
  # Sign-off holds every clock pin to 60 ps of slew at TT, a corner that no
  # other round loads, and the tree stage judges its leaves on estimates with
  # M5's resistance. The leaf nets are routed on M2 and M3, not on the clock
  # layers M4-M7 (five read on run s15's detailed route, none with a wire on
  # M4 or above). There one leaf, 30 sinks on a BUFx12 in two groups 13 um
  # apart, reached its far group over 13.4 um of M3, and this round's
  # extraction read 66.3 ps at its 12 far pins, against 20.4 ps at the
  # driver's output; sign-off read the same 66.3 ps at the same pin on run
  # s14. A stronger driver does little there (BUFx16f 64.0 ps, BUFx24
  # 63.3 ps on the same wires), so a net with a pin over the aim is split
  # instead: its sinks fall into two groups by location (two means, from the
  # driver and the worst pin), and the group away from the driver gets a
  # second buffer of the driver's kind at its centre, driven from the
  # driver's own input net. The aim leaves 6 ps of the limit for the new
  # wires.
  set slew_limit 60.0
  set slew_aim 54.0
  set dbu [$block getDbUnitsPerMicron]
  lassign [clock_pin_slews $slew_aim] worst worst_pin over count
  set limit_count 0
  dict for {net pins} $over {
    foreach entry $pins {
      if {[lindex $entry 1] > $slew_limit} {
        incr limit_count
      }
    }
  }
  set handle [open $report a]
  puts $handle [format "routed: worst clock pin slew %.1f ps at %s (%s); %d of %d clock pins over %.0f ps, %d over the aim of %.0f ps on %d nets" \
                  $worst $corner $worst_pin $limit_count $count $slew_limit [tcl::mathop::+ 0 {*}[lmap {net pins} $over {llength $pins}]] \
                  $slew_aim [dict size $over]]
  set split_index 0
  dict for {net pins} $over {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
      error "eco clock_slew: no net $net in the database"
    }
    set driver ""
    set sinks {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] < 2} {
      error "eco clock_slew: net $net has no driving cell or fewer than two sinks"
    }
    set input_iterm [[$driver getInst] findITerm A]
    set input_net [expr {$input_iterm eq "NULL" ? "NULL" : [$input_iterm getNet]}]
    if {$input_net eq "NULL"} {
      error "eco clock_slew: driver [[$driver getInst] getName] of $net is no buffer with its input connected"
    }
    set worst_entry [lindex [lsort -real -decreasing -index 1 $pins] 0]
    set worst_iterm [sta::sta_to_db_pin [lindex $worst_entry 2]]
    # Two means over the sinks' pin centres, from the driver and the worst pin
    set centres [list [iterm_centre $driver] [iterm_centre $worst_iterm]]
    for {set pass 0} {$pass < 20} {incr pass} {
      set groups [list {} {}]
      foreach iterm $sinks {
        lassign [iterm_centre $iterm] x y
        set distances [lmap centre $centres {
          expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}
        }]
        set side [expr {[lindex $distances 1] < [lindex $distances 0] ? 1 : 0}]
        lset groups $side [linsert [lindex $groups $side] end $iterm]
      }
      if {[llength [lindex $groups 1]] == 0} {
        break
      }
      foreach side {0 1} {
        if {[llength [lindex $groups $side]] == 0} {
          continue
        }
        set sx 0.0
        set sy 0.0
        foreach iterm [lindex $groups $side] {
          lassign [iterm_centre $iterm] x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
        }
        set n [llength [lindex $groups $side]]
        lset centres $side [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
    set far [lindex $groups 1]
    if {[llength $far] == 0 || [llength $far] == [llength $sinks]} {
      puts $handle [format "%s: %d pins over the aim, worst %.1f ps at %s; its sinks form one group, left" \
                      $net [llength $pins] [lindex $worst_entry 1] [lindex $worst_entry 0]]
      continue
    }
    start_edits
    set master [[$driver getInst] getMaster]
    set name clock_split_buffer_$split_index
    set net_name clock_split_net_$split_index
    incr split_index
    set buffer [odb::dbInst_create $block $master $name]
    set split_net [odb::dbNet_create $block $net_name]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $split_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $split_net
    }
    lassign [lindex $centres 1] cx cy
    $buffer setLocation [expr {int($cx)}] [expr {int($cy)}]
    $buffer setPlacementStatus PLACED
    # The input net and the leaf net lose their wires with the new cell's
    # pins below; the far sinks did not move, so their net is named here.
    dict set ::split_nets [$db_net getName] $db_net
    puts $handle [format "%s: %d pins over the aim, worst %.1f ps at %s; %s (%s) at (%.1f, %.1f) um takes %d of its %d sinks on %s" \
                    $net [llength $pins] [lindex $worst_entry 1] [lindex $worst_entry 0] $name [$master getName] \
                    [expr {$cx / $dbu}] [expr {$cy / $dbu}] [llength $far] [llength $sinks] $net_name]
  }
  close $handle
 }
 setup -
 hold {
  set side [dict get {setup max hold min} $check]
  # Hold is repaired whenever it is under its 5 ps margin, not only when it
  # is negative: run s10's FF round found +0.56 ps at a read buffer macro's
  # data input, left it, and sign-off read the same +0.56 ps.
  if {[judge "routed" $side] < [dict get {setup 0.0 hold 5.0} $check]} {
    # Hold may take the HB delay cells, as in the clock tree stage. Setup is
    # repaired with a 20 ps margin, because the resizer times the nets it
    # changes on placement estimates (EST-0027): on run s4e its repair read
    # +12.8 ps and the rerouted path came out at -8.3.
    start_edits
    if {$check eq "setup"} {
      repair_timing -setup -setup_margin 20 -repair_tns 100
    } else {
      unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
      repair_timing -hold -hold_margin 5
    }
  }
 }
 default {
  error "eco: unknown check $check"
 }
 }
}
if {!$editing} {
  save_round
  round_complete
  exit
}

# Legalisation
# Cells that the round did not touch are locked while the new ones are
# legalised, so that the routed neighbourhood stays where it is.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins were added, resized or moved lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
# A clock net that the clock_slew edit split keeps its pins' cells as they
# were, and loses its wires too.
if {[info exists ::split_nets]} {
  dict for {name net} $::split_nets {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco $::env(ECO_ROUND): [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets of changed cells rerouted"

# A repair that changed no cell leaves every wire as it was, so the round
# skips the reroute: on run s13 the round func_ss_slew2 changed nothing and
# its detailed route still took about 20 minutes.
set changed [expr {[dict size $touched] > 0 || [llength [$block getInsts]] != [dict size $before]}]
if {!$changed} {
  puts "eco $::env(ECO_ROUND): no cell changed, the routed wires stand"
  set handle [open $report a]
  puts $handle "no cell changed; the round's reroute was skipped"
  close $handle
} else {
  # Rerouting
  # The hold buffers crowd the read buffer macros' data pins, where the
  # incremental global route ended with some overflow on run s3. The detailed
  # router is left to clear it, and its violation count decides the round.
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORT_DIR)/eco_$::env(ECO_ROUND)_congestion.rpt
  set drc_report $::env(REPORT_DIR)/eco_$::env(ECO_ROUND)_drc.rpt

  # Wires that meet a pin away from its access points
  # The router's incremental passes stop the session on these (DRT-1231, see
  # flow/eco_access.tcl); their nets are routed again from their guides.
  set dbu [$block getDbUnitsPerMicron]
  set off_access [off_access_nets $block]
  set handle [open $report a]
  puts $handle "[llength $off_access] routed nets meet a pin in a router worker without its access points; rerouted:"
  foreach entry $off_access {
    lassign $entry name pin x y offset
    puts $handle [format "  %s at %s (%.3f, %.3f um), worker grid offset %d" $name $pin \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $offset]
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  foreach pin $::env(ECO_EXTRA_PINS) {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net on $pin, which stopped an earlier try of this round"
    }
    puts $handle "  [[$iterm getNet] getName] at $pin, which stopped an earlier try of this round"
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  close $handle
  puts "eco $::env(ECO_ROUND): [llength $off_access] nets meeting a pin away from its access points rerouted"

  detailed_route -output_drc $drc_report -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  if {$violations > 0} {
    error "eco $::env(ECO_ROUND): $violations router violations left, see $drc_report"
  }
}

save_round
routed_parasitics
foreach check $checks {
  switch -- $check {
    trunk {
      set handle [open $report a]
      puts $handle [format "repaired: latest clk_core sink %.1f ps at %s" [latest_core_sink] $corner]
      close $handle
    }
    design {
      report_slew "repaired"
    }
    skew {
      set skews [crossing_skews]
      set latest 0.0
      foreach pin [all_registers -clock clk_core -clock_pins] {
        set value [latency $pin clk_core]
        if {$value ne "" && $value > $latest} {
          set latest $value
        }
      }
      set handle [open $report a]
      puts $handle [format "repaired: worst crossing skew %.1f ps at %s over %d paths; latest clk_core register %.1f ps" \
                      [worst_crossing_skew $skews] $corner [llength $skews] $latest]
      close $handle
    }
    clock_slew {
      lassign [clock_pin_slews 60.0] worst worst_pin over count
      set handle [open $report a]
      puts $handle [format "repaired: worst clock pin slew %.1f ps at %s (%s); %d of %d clock pins over 60 ps" \
                      $worst $corner $worst_pin [tcl::mathop::+ 0 {*}[lmap {net pins} $over {llength $pins}]] $count]
      close $handle
    }
    setup - hold {
      judge "repaired" [dict get {setup max hold min} $check]
    }
  }
}
round_complete
