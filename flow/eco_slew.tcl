# Last slew repair on the routed database: loads at the far end of long wires
# The ECO's slew repair (eco_round.tcl, design) plans its buffers on placement
# estimates of the wires, so a load whose route runs a long way round keeps
# its slew. On run s13 an AO21 input 78 um from its BUFx5 driver, on a route
# of 7.5 kOhm, stayed at 378 ps at SS (limit 320) through three such rounds.
# Here each load pin still over the limit on the routed parasitics at SS gets
# a buffer of its own halfway between its driver and itself, which about
# halves the resistance and capacitance of each of the two wires. A driver pin
# over the limit stops the stage, since a load buffer does not mend it. All
# buffers share one reroute; with no pin over the limit the database passes
# on unchanged. The buffer adds delay only on the paths through that load.
source $::env(FLOW_DIR)/corner.tcl
source $::env(FLOW_DIR)/eco_access.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set report $::env(REPORT_DIR)/eco_slew.rpt
set spef $::env(REPORT_DIR)/eco_slew.spef
set buffer_cell BUFx4_ASAP7_75t_R
file delete $report

proc note {text} {
  set handle [open $::report a]
  puts $handle $text
  close $handle
  puts "eco_slew: $text"
}

# Parasitics of the input, extracted in a session of its own (see eco.tcl)
if {[catch {exec env ECO_INPUT=$::env(STAGE_INPUT) ECO_SPEF=$spef openroad -no_init -no_splash \
               -threads $::env(THREADS) -exit -log $::env(REPORT_DIR)/eco_slew_extract.log \
               $::env(FLOW_DIR)/eco_extract.tcl > $::env(REPORT_DIR)/eco_slew_extract.console 2>@1} message]} {
  error "eco_slew: extraction failed: $message"
}

read_db $::env(STAGE_INPUT)
read_corner ss
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pins over the slew limit, as the timer reports them; a count that differs
# from the timer's own stops the stage.
proc slew_violators {} {
  set file $::env(REPORT_DIR)/eco_slew_check.txt
  report_check_types -max_slew -violators -verbose > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline -line {^Pin (\S+) [\^v]$} $text]
  set names {}
  foreach {line name} $pins {
    lappend names $name
  }
  set count [sta::max_slew_violation_count]
  if {[llength $names] != $count} {
    error "eco_slew: $file lists [llength $names] pins, the timer counts $count"
  }
  return $names
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set violators [slew_violators]
note "routed: [llength $violators] slew and [sta::max_capacitance_violation_count] capacitance violations at ss"
if {[sta::max_capacitance_violation_count] > 0} {
  error "eco_slew: capacitance violations, which this stage does not mend"
}
if {$violators eq {}} {
  file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
  note "nothing to mend; database passed on unchanged"
  exit
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
set index 0
foreach name $violators {
  set load [sta::sta_to_db_pin [get_pins $name]]
  if {![$load isInputSignal]} {
    error "eco_slew: $name is not a load pin"
  }
  set net [$load getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
    error "eco_slew: net [$net getName] of $name has [llength $drivers] cell drivers and [llength [$net getBTerms]] ports"
  }
  lassign [pin_xy [lindex $drivers 0]] dx dy
  lassign [pin_xy $load] lx ly
  set location [list [expr {($dx + $lx) / 2.0 / $dbu}] [expr {($dy + $ly) / 2.0 / $dbu}]]
  set slew [expr {max([get_property [get_pins $name] slew_max_rise], [get_property [get_pins $name] slew_max_fall])}]
  insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] -location $location \
    -buffer_name slew_split_buffer_$index -net_name slew_split_net_$index
  note [format "slew_split_buffer_%d on %s: load %s at %.1f ps, driver %s, %.1f um away, buffer at (%.2f, %.2f)" \
          $index [$net getName] $name $slew [[[lindex $drivers 0] getInst] getName] \
          [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($dbu)}] {*}$location]
  incr index
}

# Legalisation, as in the ECO rounds: cells that were not touched stay locked.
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
note "[expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORT_DIR)/eco_slew_congestion.rpt
set off_access [off_access_nets $block]
foreach entry $off_access {
  set wire [[$block findNet [lindex $entry 0]] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "[llength $off_access] routed nets meet a pin in a router worker without its access points; rerouted"
set drc_report $::env(REPORT_DIR)/eco_slew_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
if {$violations > 0} {
  error "eco_slew: $violations router violations left, see $drc_report"
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $::env(STAGE_OUTPUT)

# The result on its own routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set repaired_spef $::env(REPORT_DIR)/eco_slew_repaired.spef
write_spef $repaired_spef
read_spef $repaired_spef
file delete $repaired_spef
note "repaired: [llength [slew_violators]] slew and [sta::max_capacitance_violation_count] capacitance violations at ss"
note [format "repaired: setup WNS %.1f ps at ss" [expr {[sta::worst_slack_cmd max] * 1e12}]]
file delete $spef
