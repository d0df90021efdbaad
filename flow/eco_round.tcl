# One ECO round: one mode, its corners, and one or more edits in order
# ECO_CORNER is a corner or a list of corners; several are loaded together
# only where no generated clock mixes them (shift mode). ECO_CHECK lists the
# edits: design (slew and capacitance repair), setup, hold. The round's edits
# share one reroute.
source $::env(FLOW_DIR)/corner.tcl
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

proc save_round {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  write_db $::env(ECO_OUTPUT)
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

foreach check $checks {
 switch -- $check {
 design {
  # Slew and capacitance
  # Routed wires took some repair buffers' nets past the kit's 320 ps slew
  # limit (119 loads of one BUFx10 at 381 ps on run s4n), which the estimates
  # before routing did not show. repair_design runs on the routed parasitics
  # with a margin.
  report_slew "routed"
  start_edits
  repair_design -slew_margin 10 -cap_margin 10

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
 setup -
 hold {
  set side [dict get {setup max hold min} $check]
  if {[judge "routed" $side] < 0.0} {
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco $::env(ECO_ROUND): [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets of changed cells rerouted"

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

save_round
routed_parasitics
foreach check $checks {
  switch -- $check {
    design {
      report_slew "repaired"
    }
    setup - hold {
      judge "repaired" [dict get {setup max hold min} $check]
    }
  }
}
