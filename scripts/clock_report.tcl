# Clock insertion delay and skew of a routed database at one corner
# Usage: CLOCK_DB=... CLOCK_SPEF=... CLOCK_CORNER=ss|ff CLOCK_REPORT=... FUNC_SDC=...
#        openroad -no_init -exit scripts/clock_report.tcl
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "MISS no $name given"
    exit 1
  }
  return $::env($name)
}
set database [need CLOCK_DB]
set spef [need CLOCK_SPEF]
set corner [need CLOCK_CORNER]
set report_file [need CLOCK_REPORT]
set sdc [need FUNC_SDC]
set flow_dir [need FLOW_DIR]
foreach variable {FLOW_HOME VT_LIST MACROS} {
  need $variable
}
foreach file [list $database $spef $sdc $flow_dir/corner.tcl $flow_dir/clock_latency.tcl] {
  if {![file readable $file]} {
    puts "MISS cannot read $file"
    exit 1
  }
}
if {$corner ni {ss ff}} {
  puts "MISS corner $corner, ss or ff wanted"
  exit 1
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "MISS $message"
}

# Targets in ps
set insertion_limits {clk_core 350 clk_div2 420 clk_div4 420}
set skew_limit 80
set clocks [dict keys $insertion_limits]

# Design at one corner
# Divided clocks are judged with one corner loaded, since with several the
# fast corner takes the slow latency up to the divider.
source $flow_dir/corner.tcl
read_db $database
read_corner $corner
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    puts "MISS clock $clock is not defined by $sdc"
    exit 1
  }
}
report_worst_slack -max

source $flow_dir/clock_latency.tcl

# Clock pins of every register and macro
# The divider flops generate the divided clocks and are no sinks of a tree.
set block [ord::get_db_block]
set registers [dict create]
foreach cell [all_registers] {
  dict set registers [get_full_name $cell] 1
}
set dividers {}
foreach clock {clk_div2 clk_div4} {
  foreach source [get_property [get_clocks $clock] sources] {
    foreach cell [get_fanin -to $source -flat -only_cells] {
      if {[dict exists $registers [get_full_name $cell]]} {
        lappend dividers [get_full_name $cell]
      }
    }
  }
}
set dividers [lsort -unique $dividers]
if {[llength $dividers] != 2} {
  fail "[llength $dividers] divider flops found ahead of the divided clocks, 2 wanted: $dividers"
}
set sinks [dict create]
foreach clock $clocks {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {$inst ni $dividers} {
      dict set sinks $clock $inst $pin
    }
  }
}
set macro_count 0
set macro_names {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/clk]
  if {$pin eq ""} {
    fail "macro [$inst getName] has no clk pin"
    continue
  }
  set macro_clocks [get_name [get_property $pin clocks]]
  if {[llength $macro_clocks] != 1} {
    fail "macro [$inst getName] is clocked by '$macro_clocks'"
    continue
  }
  dict set sinks $macro_clocks [$inst getName] $pin
  lappend macro_names [$inst getName]
  incr macro_count
}
if {$macro_count != 12} {
  fail "$macro_count clocked macros found, 12 wanted"
}

# Insertion and skew within each domain
set report [open $report_file w]
puts $report "Clock tree at $corner from $database"
puts $report ""
puts $report [format "%-10s %7s %9s %9s %9s %9s %7s %7s" clock sinks "min ps" "mean ps" "max ps" "skew ps" limit result]
set latencies [dict create]
foreach clock $clocks {
  if {![dict exists $sinks $clock]} {
    fail "$clock reaches no register"
    continue
  }
  set values {}
  dict for {inst pin} [dict get $sinks $clock] {
    set value [latency $pin $clock]
    if {$value eq ""} {
      fail "no $clock arrival at [get_full_name $pin]"
      continue
    }
    dict set latencies $inst $value
    lappend values $value
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$high - $low}]
  set limit [dict get $insertion_limits $clock]
  set result [expr {$high <= $limit && $skew <= $skew_limit ? "met" : "MISSED"}]
  puts $report [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f %7s %7s" $clock [llength $values] $low $mean $high $skew "$limit/$skew_limit" $result]
  if {$high > $limit} {
    fail [format "%s insertion %.1f ps at %s, %d ps allowed" $clock $high $corner $limit]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps at %s, %d ps allowed" $clock $skew $corner $skew_limit]
  }
}

# Macro clock pins
puts $report ""
puts $report [format "%-56s %9s" macro "latency ps"]
foreach inst [lsort $macro_names] {
  if {[dict exists $latencies $inst]} {
    puts $report [format "%-56s %9.1f" $inst [dict get $latencies $inst]]
  }
}

# Skew at crossing registers
# Every register-to-register path between clk_core and a divided clock, in
# either direction, is taken with its launch and capture registers. Its skew
# is the capture latency less the launch latency.
proc register_of {pin} {
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $::latencies $inst]} {
    return $inst
  }
  return ""
}
puts $report ""
puts $report [format "%-20s %6s %10s %10s %10s %7s" crossing paths "min ps" "max ps" "worst ps" result]
foreach divided {clk_div2 clk_div4} {
  foreach {from to} [list clk_core $divided $divided clk_core] {
    set skews {}
    foreach side {max min} {
      foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                          -group_path_count 100000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
        set capture [register_of [$path_end pin]]
        set launch ""
        foreach pin [[$path_end path] pins] {
          set inst [register_of $pin]
          if {$inst ne "" && $inst ne $capture} {
            set launch $inst
            break
          }
        }
        if {$launch eq "" || $capture eq ""} {
          continue
        }
        lappend skews [expr {[dict get $latencies $capture] - [dict get $latencies $launch]}]
      }
    }
    if {$skews eq {}} {
      fail "no register path from $from to $to"
      continue
    }
    set low [tcl::mathfunc::min {*}$skews]
    set high [tcl::mathfunc::max {*}$skews]
    set worst [expr {max(abs($low), abs($high))}]
    set result [expr {$worst <= $skew_limit ? "met" : "MISSED"}]
    puts $report [format "%-20s %6d %10.1f %10.1f %10.1f %7s" "$from to $to" [llength $skews] $low $high $worst $result]
    if {$worst > $skew_limit} {
      fail [format "skew from %s to %s %.1f ps at crossing registers at %s, %d ps allowed" $from $to $worst $corner $skew_limit]
    }
  }
}

puts $report ""
if {$failures eq {}} {
  puts $report "All clock targets met at $corner."
} else {
  puts $report "[llength $failures] clock targets missed at $corner:"
  foreach failure $failures {
    puts $report "  $failure"
  }
}
close $report
if {$failures ne {}} {
  puts "clock_report: [llength $failures] misses at $corner, see $report_file"
  exit 1
}
puts "clock_report: all targets met at $corner, see $report_file"
