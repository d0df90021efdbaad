# Scan flop swap: DFFHQN to SDFH, by odb
source $::env(FLOW_DIR)/setup.tcl
read_constraints
set block [ord::get_db_block]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [string match {DFF*} [$master getName]] || [string match {SDF*} [$master getName]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match {DFFHQNx*} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Clock dividers
# A flop that reaches any clock pin through gates generates a clock and stays
# off the chains.
set clock_makers [dict create]
set seen [dict create]
set pending {}
foreach inst $flops {
  lappend pending [[$inst findITerm CLK] getNet]
}
while {$pending ne {}} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  if {[is_register $driver]} {
    dict set clock_makers [$driver getName] 1
  } else {
    lappend pending {*}[input_nets $driver]
  }
}

# Synchronizer first stages
# A flop whose D cone reaches no register and at least one asynchronous input
# is the first stage of a synchronizer, and so is any flop named as one.
proc synchronizer_first {inst} {
  set seen [dict create]
  set pending [list [[$inst findITerm D] getNet]]
  set asynchronous 0
  while {$pending ne {}} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[lsearch -exact $::env(ASYNC_INPUTS) [$bterm getName]] >= 0} {
        set asynchronous 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    if {[is_register $driver]} {
      return 0
    }
    lappend pending {*}[input_nets $driver]
  }
  return $asynchronous
}

set scan_enable [$block findNet scan_enable]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_enable net"
}
set report [open $::env(REPORT_DIR)/scan_swap.rpt w]
set swapped 0
set plain 0
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $clock_makers $name]} {
    puts $report "plain divider $name"
    incr plain
    continue
  }
  if {[string match $::env(SYNC_FIRST_PATTERN) $name] || [synchronizer_first $inst]} {
    puts $report "plain synchronizer $name"
    incr plain
    continue
  }

  # Swap
  # SDFH keeps DFFHQN's pins and polarity (QN follows D in the Liberty), so the
  # nets move across unchanged. SI stays open until the chains are stitched.
  set old_master [[$inst getMaster] getName]
  regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.*)$} $old_master -> drive vt
  set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "scan_swap: no scan twin for $old_master"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach pin {CLK D QN} {
    [$inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts $report "swapped $swapped"
puts $report "plain $plain"
close $report
puts "Scan swap: $swapped flops swapped, $plain left plain"
if {$swapped == 0} {
  error "scan_swap: no flop swapped"
}

save_stage
