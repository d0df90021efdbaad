# Slack of the crossings among the clk_core, clk_div2 and clk_div4 trees, one mode at one corner
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "MISS no $name given"
    exit 1
  }
  return $::env($name)
}
set database [need CROSS_DB]
set spef [need CROSS_SPEF]
set mode [need CROSS_MODE]
set corner [need CROSS_CORNER]
set sdc [need CROSS_SDC]
set report_file [need CROSS_REPORT]
set flow_dir [need FLOW_DIR]
foreach variable {FLOW_HOME VT_LIST MACROS} {
  need $variable
}
foreach file [list $database $spef $sdc $flow_dir/corner.tcl] {
  if {![file readable $file]} {
    puts "MISS cannot read $file"
    exit 1
  }
}
if {$mode ni {func shift}} {
  puts "MISS mode $mode, func or shift wanted"
  exit 1
}
if {$corner ni {ss ff}} {
  puts "MISS corner $corner, ss or ff wanted"
  exit 1
}

# Slack limit in ps
# A group meets when its worst slack is at least this. CROSS_SLACK_LIMIT may raise it
# above 0, to see the report fail, but never lower it.
set slack_limit 0.0
if {[info exists env(CROSS_SLACK_LIMIT)] && $env(CROSS_SLACK_LIMIT) ne ""} {
  if {![string is double -strict $env(CROSS_SLACK_LIMIT)] || $env(CROSS_SLACK_LIMIT) < 0} {
    puts "MISS CROSS_SLACK_LIMIT '$env(CROSS_SLACK_LIMIT)' is not a slack of 0 ps or more"
    exit 1
  }
  set slack_limit [expr {double($env(CROSS_SLACK_LIMIT))}]
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "MISS $message"
}

# Design at one corner
source $flow_dir/corner.tcl
read_db $database
read_corner $corner
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
report_worst_slack -max
report_worst_slack -min

# Parasitics must belong to this database. Only a few constant and port drivers stay
# unannotated with the right SPEF, against nearly all of them with a wrong one.
set block [ord::get_db_block]
sta::with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "MISS cannot read the parasitic annotation report"
  exit 1
}
set net_count [llength [$block getNets]]
if {$unannotated > 0.01 * $net_count} {
  fail "$unannotated of $net_count drivers have no parasitics from $spef"
}

# Clock trees
# Each register and macro is given the tree that clocks it, found by tracing its
# clock pin back through buffers and inverters to the output of one of the three
# test-mode muxes. The trace stops at a mux, so it holds whether the divided muxes
# take scan_clk from the pin or from the core tree.
set roots {
  clk_core u_clock_reset.u_core_mux.u_cell
  clk_div2 u_clock_reset.u_div2_mux.u_cell
  clk_div4 u_clock_reset.u_div4_mux.u_cell
}
set trees [dict keys $roots]
set root_cells [dict values $roots]

proc output_net {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL}} {
      return $net
    }
  }
  return ""
}

set repeaters [dict create]
proc is_repeater {cell} {
  set name [get_property $cell ref_name]
  if {![dict exists $::repeaters $name]} {
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    set repeater [expr {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
    dict set ::repeaters $name $repeater
  }
  return [dict get $::repeaters $name]
}

set tree_of [dict create]
set cell_of [dict create]
set clock_pin_of [dict create]
dict for {tree root_name} $roots {
  set root [sta::find_instance $root_name]
  if {$root in {"" NULL}} {
    fail "no clock mux $root_name"
    continue
  }
  set nets [list [output_net $root]]
  while {$nets ne {}} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {$name in $root_cells} {
        continue
      }
      if {[is_repeater $cell]} {
        set next [output_net $cell]
        if {$next ne ""} {
          lappend nets $next
        }
        continue
      }
      if {[dict exists $tree_of $name] && [dict get $tree_of $name] ne $tree} {
        fail "$name is reached from the [dict get $tree_of $name] and the $tree trees"
      }
      dict set tree_of $name $tree
      dict set cell_of $name $cell
      dict set clock_pin_of $name $pin
    }
  }
}

# Every register and macro must hang on one of the trees, and nothing else may.
set sequential [dict create]
foreach cell [all_registers -cells] {
  dict set sequential [get_full_name $cell] register
}
foreach macro $env(MACROS) {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro"] {
    dict set sequential [get_full_name $cell] macro
  }
}
dict for {name kind} $sequential {
  if {![dict exists $tree_of $name]} {
    fail "$kind $name is on none of the three trees"
  }
}
dict for {name tree} $tree_of {
  if {![dict exists $sequential $name]} {
    fail "$name ([get_property [dict get $cell_of $name] ref_name]) is a load of the $tree tree but neither a register nor a macro"
  }
}

# In func each tree must carry its own clock alone, which checks the trace against the
# constraints.
if {$mode eq "func"} {
  dict for {name tree} $tree_of {
    set clocks [get_name [get_property [dict get $clock_pin_of $name] clocks]]
    if {$clocks ne $tree} {
      fail "$name hangs on the $tree tree but is clocked by '$clocks' in func"
    }
  }
}

set report [open $report_file w]
puts $report "Crossings of brotula_vma among the clk_core, clk_div2 and clk_div4 trees, mode $mode at $corner"
puts $report ""
puts $report "Database     $database"
puts $report "Parasitics   $spef ($unannotated of $net_count drivers unannotated)"
puts $report "Constraints  $sdc"
puts $report [format "Slack limit  %.1f ps" $slack_limit]
puts $report ""
puts $report "Trees, by tracing each clock pin back through buffers and inverters to its test-mode mux"
puts $report ""
puts $report [format "%-10s %-36s %9s %7s  %s" tree "root" registers macros "clocks at the sinks"]
set members [dict create]
foreach tree $trees {
  dict set members $tree {}
}
dict for {name tree} $tree_of {
  dict lappend members $tree [dict get $cell_of $name]
}
foreach tree $trees {
  set macros 0
  set clocks {}
  foreach cell [dict get $members $tree] {
    set name [get_full_name $cell]
    if {[dict exists $sequential $name] && [dict get $sequential $name] eq "macro"} {
      incr macros
    }
    lappend clocks {*}[get_name [get_property [dict get $clock_pin_of $name] clocks]]
  }
  set registers [expr {[llength [dict get $members $tree]] - $macros}]
  set clocks [lsort -unique $clocks]
  puts $report [format "%-10s %-36s %9d %7d  %s" $tree "[dict get $roots $tree]/Y" $registers $macros [join $clocks " "]]
  if {$registers == 0} {
    fail "the $tree tree reaches no register"
  }
}
puts $report ""

# Crossing groups
# In func a group is every path launched by one clock and captured by another. In
# shift every tree runs on scan_clk, so a group is every path from the registers of
# one tree to those of another.
if {$mode eq "func"} {
  puts $report "Groups by launching and capturing clock"
} else {
  puts $report "Groups by the tree of the launching and the capturing register"
}
puts $report ""
puts $report [format "%-10s %-10s %-6s %10s %10s %10s %8s" from to check endpoints violating "worst ps" result]
set group_rows [dict create]
set worst_paths {}
foreach from $trees {
  foreach to $trees {
    if {$from eq $to} {
      continue
    }
    foreach {check side} {setup max hold min} {
      if {$mode eq "func"} {
        set path_ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                         -group_path_count 1000000 -endpoint_path_count 1]
      } else {
        set path_ends [find_timing_paths -from [dict get $members $from] \
                         -to [dict get $members $to] -path_delay $side \
                         -group_path_count 1000000 -endpoint_path_count 1]
      }
      if {$path_ends eq {}} {
        puts $report [format "%-10s %-10s %-6s %10d %10s %10s %8s" $from $to $check 0 - - "no path"]
        continue
      }
      set worst ""
      set violating 0
      foreach path_end $path_ends {
        set slack [expr {[$path_end slack] * 1e12}]
        if {$slack < $slack_limit} {
          incr violating
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_end $path_end
        }
      }
      set capture [get_full_name [get_cells -of_objects [$worst_end pin]]]
      set launch ""
      foreach pin [[$worst_end path] pins] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {$name ne $capture && [dict exists $tree_of $name]} {
          set launch $name
          break
        }
      }
      lappend worst_paths [list $from $to $check $worst $launch [get_full_name [$worst_end pin]]]
      set result [expr {$violating == 0 ? "met" : "MISSED"}]
      puts $report [format "%-10s %-10s %-6s %10d %10d %10.1f %8s" $from $to $check [llength $path_ends] $violating $worst $result]
      dict set group_rows "$from $to" 1
      if {$violating > 0} {
        fail [format "%s to %s %s: %d endpoints under %.1f ps, worst %.1f ps, %s at %s" \
                $from $to $check $violating $slack_limit $worst $mode $corner]
      }
    }
  }
}

# Worst path of each group
puts $report ""
puts $report "Worst path of each group"
foreach row $worst_paths {
  lassign $row from to check worst launch capture
  puts $report ""
  puts $report [format "  %s to %s %s, %.1f ps" $from $to $check $worst]
  puts $report "    from $launch"
  puts $report "    to   $capture"
}

# The core crosses with each divided domain in both directions, so these groups
# must be found in either mode.
foreach divided {clk_div2 clk_div4} {
  foreach pair [list "clk_core $divided" "$divided clk_core"] {
    if {![dict exists $group_rows $pair]} {
      fail "no path from the [lindex $pair 0] to the [lindex $pair 1] tree in $mode"
    }
  }
}

# Exceptions
# The exceptions are read back from the timer, so that none is missed, and each is
# evaluated with its objects. Each is then matched to its command in the mode's SDC
# for its written reason, the comment block above it.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_disable_timing}
set captured {}
proc capture {command args} {
  lappend ::captured [list $command $args]
}

# Command lines of a Tcl file with continuations joined, each with its comment block
proc commands_of {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {\\\n\s*} $text " " text
  set found {}
  set comment {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[string match "#*" $line]} {
      lappend comment [string trim [string range $line 1 end]]
    } elseif {$line eq ""} {
      set comment {}
    } else {
      lappend found [list $line [join $comment " "]]
      set comment {}
    }
  }
  return $found
}

# One exception as a signature: its flags, its values and each option with the objects
# that it names, in sorted order
proc signature {command arguments} {
  set words {}
  set count [llength $arguments]
  for {set i 0} {$i < $count} {incr i} {
    set argument [lindex $arguments $i]
    set next [lindex $arguments [expr {$i + 1}]]
    if {[string is double -strict $argument]} {
      lappend words [format %.3f $argument]
    } elseif {[string match "-*" $argument] && [regexp {^_[0-9a-f]+_p_\w+$} [lindex $next 0]]} {
      lappend words "$argument [object_names $next]"
      incr i
    } elseif {[regexp {^_[0-9a-f]+_p_\w+$} [lindex $argument 0]]} {
      lappend words [object_names $argument]
    } else {
      lappend words $argument
    }
  }
  return [concat [list $command] [lsort $words]]
}

proc object_names {objects} {
  set names {}
  foreach object $objects {
    regexp {^_[0-9a-f]+_p_(\w+)$} $object -> kind
    lappend names "$kind:[get_full_name $object]"
  }
  return [lsort $names]
}

proc evaluate {line} {
  set ::captured {}
  if {[catch {uplevel #0 "capture $line"} message]} {
    return -code error "cannot evaluate '$line': $message"
  }
  return [lindex $::captured 0]
}

set written [file rootname $report_file].sdc
write_sdc -no_timestamp $written
set timer_exceptions {}
foreach entry [commands_of $written] {
  set line [lindex $entry 0]
  if {[lindex [split $line] 0] in $exception_commands} {
    lappend timer_exceptions [evaluate $line]
  }
}
set reasons [dict create]
foreach entry [commands_of $sdc] {
  lassign $entry line comment
  if {[lindex [split $line] 0] in $exception_commands} {
    lassign [evaluate $line] command arguments
    dict set reasons [signature $command $arguments] [list $line $comment]
    # The timer writes a command that names several objects as one command per
    # object (func mode's cut of both divided muxes), so each of them is matched
    # to the same line and reason too.
    set objects [lindex $arguments end]
    if {[llength $objects] > 1 && [regexp {^_[0-9a-f]+_p_\w+$} [lindex $objects 0]]} {
      foreach object $objects {
        dict set reasons [signature $command [lreplace $arguments end end [list $object]]] [list $line $comment]
      }
    }
  }
}

# Each end is named by the domains it covers: a clock is its own domain, and in shift
# scan_clk covers all three trees. A register or macro, or a pin of one, is in the
# domain of its tree. An end that is not given covers every domain.
proc domains_of {objects} {
  set found {}
  foreach object $objects {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> kind]} {
      continue
    }
    switch $kind {
      Clock {
        set name [get_name $object]
        if {$name in $::trees} {
          lappend found $name
        } elseif {$::mode eq "shift" && $name eq "scan_clk"} {
          lappend found {*}$::trees
        }
      }
      Port {
        lappend found port
      }
      Instance {
        set name [get_full_name $object]
        if {[dict exists $::tree_of $name]} {
          lappend found [dict get $::tree_of $name]
        }
      }
      Pin {
        set name [get_full_name [get_cells -of_objects $object]]
        if {[dict exists $::tree_of $name]} {
          lappend found [dict get $::tree_of $name]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set between {}
set other {}
set cuts {}
foreach exception $timer_exceptions {
  lassign $exception command arguments
  set key [signature $command $arguments]
  if {[dict exists $reasons $key]} {
    lassign [dict get $reasons $key] line reason
  } else {
    set line "$command [join [lrange $key 1 end] " "]"
    set reason ""
  }
  set entry [list $line $reason]
  if {$command eq "set_disable_timing"} {
    lappend cuts $entry
    continue
  }
  set ends [dict create from {} to {}]
  set named [dict create from 0 to 0]
  foreach option [lrange $arguments 0 end-1] value [lrange $arguments 1 end] {
    foreach end {from to} {
      if {[string match "-*$end" $option]} {
        dict lappend ends $end {*}[domains_of $value]
        dict set named $end 1
      }
    }
  }
  if {$command eq "set_clock_groups"} {
    set covered [domains_of [concat {*}[lmap argument $arguments {expr {[string match "-*" $argument] ? {} : $argument}}]]]
    set is_between [expr {[llength $covered] >= 2}]
  } elseif {"port" in [dict get $ends from] || "port" in [dict get $ends to]} {
    set is_between 0
  } else {
    set covered [dict get $ends from]
    lappend covered {*}[dict get $ends to]
    if {![dict get $named from] || ![dict get $named to]} {
      lappend covered {*}$trees
    }
    set is_between [expr {[llength [lsort -unique $covered]] >= 2}]
  }
  if {$is_between} {
    lappend between $entry
  } else {
    lappend other $entry
  }
}

proc list_exceptions {report title entries} {
  puts $report ""
  if {$entries eq {}} {
    puts $report "$title: none"
    return
  }
  puts $report "$title: [llength $entries]"
  foreach entry $entries {
    lassign $entry line reason
    puts $report "  $line"
    puts $report "    reason: [expr {$reason eq {} ? {(none written)} : $reason}]"
  }
}

# Every path among the three clocks is to be timed, so any exception between them
# is a miss, written reason or not.
list_exceptions $report "Exceptions between the trees" $between
foreach entry $between {
  fail "exception between the trees in $mode: [lindex $entry 0]"
}
list_exceptions $report "Other exceptions (port paths and paths within one tree)" $other
list_exceptions $report "Timing arcs cut in the clock network (no path exceptions)" $cuts
# Every exception and cut carries its written reason in the SDC
foreach entry [concat $other $cuts] {
  if {[lindex $entry 1] eq ""} {
    fail "no written reason in $mode for: [lindex $entry 0]"
  }
}

puts $report ""
if {$failures ne {}} {
  puts $report "[llength $failures] misses in $mode at $corner:"
  foreach failure $failures {
    puts $report "  $failure"
  }
  puts $report "missed"
} else {
  puts $report "Every crossing group met in $mode at $corner, with no exception between the trees."
  puts $report "met"
}
close $report
if {$failures ne {}} {
  puts "crossing_report: [llength $failures] misses in $mode at $corner, see $report_file"
  exit 1
}
puts "crossing_report: $mode at $corner met, see $report_file"
