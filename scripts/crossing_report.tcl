# Setup and hold slack of the crossing groups among the functional clocks, one mode at one corner
# Usage: CROSS_DB=... CROSS_SPEF=... CROSS_MODE=func|shift CROSS_CORNER=ss|ff CROSS_SDC=...
#        CROSS_REPORT=... openroad -no_init -exit scripts/crossing_report.tcl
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
if {$corner ni {ss ff}} {
  puts "MISS corner $corner, ss or ff wanted"
  exit 1
}

source $flow_dir/corner.tcl
read_db $database
read_corner $corner
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
report_worst_slack -max

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "MISS $message"
}

set report [open $report_file w]
puts $report "Crossings among clk_core, clk_div2 and clk_div4, mode $mode at $corner"
puts $report ""

# Crossing groups
# A group is every path launched by one clock and captured by another. A clock
# that the mode does not define has no group.
set functional {clk_core clk_div2 clk_div4}
set defined {}
foreach clock $functional {
  if {[get_clocks -quiet $clock] ne ""} {
    lappend defined $clock
  }
}
puts $report "Clocks defined in this mode: $defined"
puts $report ""
puts $report [format "%-10s %-10s %-6s %10s %10s %10s" from to check endpoints "worst ps" result]
set groups 0
foreach from $defined {
  foreach to $defined {
    if {$from eq $to} {
      continue
    }
    foreach {check side} {setup max hold min} {
      set path_ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                       -group_path_count 1000000 -endpoint_path_count 1]
      if {$path_ends eq {}} {
        continue
      }
      set worst ""
      foreach path_end $path_ends {
        set slack [expr {[$path_end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      set result [expr {$worst >= 0 ? "met" : "VIOLATED"}]
      puts $report [format "%-10s %-10s %-6s %10d %10.1f %10s" $from $to $check [llength $path_ends] $worst $result]
      if {$worst < 0} {
        fail [format "%s to %s %s slack %.1f ps in %s at %s" $from $to $check $worst $mode $corner]
      }
      incr groups
    }
  }
}
if {$groups == 0} {
  puts $report "(no crossing group: this mode clocks every register from one clock)"
}
if {$mode eq "func" && $groups == 0} {
  fail "no crossing group found in the functional mode"
}

# Exceptions
# Every exception as read back from the timer is classed by what its -from
# and -to name. One that names two of the functional clocks, or registers of
# two of them, or nothing at either end, lies between them.
set written [file rootname $report_file].sdc
write_sdc -no_timestamp $written
set handle [open $written]
set text [read $handle]
close $handle
regsub -all {\\\n\s*} $text " " text
set lines [split $text "\n"]
set handle [open $sdc]
set source_lines [split [read $handle] "\n"]
close $handle

# The comment above the first command of the same kind in the mode's SDC
proc reason {command} {
  set comment {}
  foreach line $::source_lines {
    set line [string trim $line]
    if {[string match "#*" $line]} {
      lappend comment [string trim [string range $line 1 end]]
    } elseif {[string match "$command *" $line]} {
      return [join $comment " "]
    } else {
      set comment {}
    }
  }
  return "(no comment found)"
}

proc clocks_of {text} {
  set found {}
  foreach clock $::functional {
    if {[regexp "get_clocks \\\{?$clock\\\}?\\\]" $text]} {
      lappend found $clock
    }
  }
  foreach pin [regexp -all -inline {get_pins \{?[^\]\}]+\}?\]} $text] {
    regexp {get_pins \{?([^\]\}]+)\}?\]} $pin -> names
    foreach name $names {
      foreach clock [get_name [get_property -quiet [get_pins -quiet $name] clocks]] {
        lappend found $clock
      }
    }
  }
  return [lsort -unique $found]
}

set between {}
set other {}
foreach line $lines {
  if {![regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_clock_groups)\s} $line -> command]} {
    continue
  }
  if {$command eq "set_clock_groups"} {
    set named [clocks_of $line]
    set is_between [expr {[llength $named] >= 2}]
  } else {
    set from_text ""
    set to_text ""
    regexp {\-from\s+(\[[^\]]*\]|\S+)} $line -> from_text
    regexp {\-to\s+(\[[^\]]*\]|\S+)} $line -> to_text
    set from_clocks [clocks_of $from_text]
    set to_clocks [clocks_of $to_text]
    set ports [expr {[string match "*get_ports*" $from_text] || [string match "*get_ports*" $to_text]}]
    if {$ports} {
      set is_between 0
    } elseif {$from_text eq "" || $to_text eq ""} {
      set is_between 1
    } else {
      set is_between [expr {[llength [lsort -unique [concat $from_clocks $to_clocks]]] >= 2}]
    }
  }
  set entry [list $line [reason $command]]
  if {$is_between} {
    lappend between $entry
  } else {
    lappend other $entry
  }
}

puts $report ""
puts $report "Exceptions between the functional clocks: [llength $between]"
foreach entry $between {
  lassign $entry line why
  puts $report "  $line"
  puts $report "    reason: $why"
  fail "exception between functional clocks in $mode: $line"
}
puts $report ""
puts $report "Other exceptions (port paths): [llength $other]"
foreach entry $other {
  lassign $entry line why
  puts $report "  $line"
  puts $report "    reason: $why"
}

puts $report ""
if {$failures eq {}} {
  puts $report "Every crossing group met in $mode at $corner, with no exception between the clocks."
} else {
  puts $report "[llength $failures] misses in $mode at $corner:"
  foreach failure $failures {
    puts $report "  $failure"
  }
}
close $report
if {$failures ne {}} {
  puts "crossing_report: [llength $failures] misses in $mode at $corner, see $report_file"
  exit 1
}
puts "crossing_report: $mode at $corner met, see $report_file"
