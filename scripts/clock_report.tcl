# Clock insertion delay, skew within each domain and skew at the crossing registers, func at one corner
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
set specification [need CLOCK_SPEC]
set flow_dir [need FLOW_DIR]
foreach variable {FLOW_HOME VT_LIST MACROS} {
  need $variable
}
foreach file [list $database $spef $sdc $specification $flow_dir/corner.tcl $flow_dir/clock_latency.tcl] {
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

# Limits from the specification's clock tree table
# Each row is a target, its limit and where it is measured from.
set handle [open $specification]
set lines [split [read $handle] "\n"]
close $handle
set start [lsearch -exact $lines "Clock tree"]
if {$start < 0 || ![string match "===*" [lindex $lines $start+1]]} {
  puts "MISS no Clock tree section in $specification"
  exit 1
}
set rows {}
for {set i [expr {$start + 2}]} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {[string match "===*" [lindex $lines $i+1]] && $line ne ""} {
    break
  }
  if {[regexp {^\s+\* - (.*)$} $line -> cell]} {
    lappend rows [list [string trim $cell]]
  } elseif {[regexp {^\s+- (.*)$} $line -> cell] && $rows ne {}} {
    lset rows end [concat [lindex $rows end] [list [string trim $cell]]]
  }
}
proc limit_of {target} {
  foreach row $::rows {
    if {[lindex $row 0] eq $target && [regexp {^(\d+(?:\.\d+)?) ps$} [lindex $row 1] -> value]} {
      return $value
    }
  }
  puts "MISS no limit for '$target' in the Clock tree section of $::specification"
  exit 1
}
set core_insertion [limit_of "clk_core insertion"]
set divided_insertion [limit_of "clk_div2 and clk_div4 insertion"]
set domain_skew_limit [limit_of "skew within each domain"]
set crossing_skew_limit [limit_of "skew between clk_core and each divided clock at crossing registers"]
set insertion_limits [dict create clk_core $core_insertion clk_div2 $divided_insertion clk_div4 $divided_insertion]
set clocks [dict keys $insertion_limits]

# CLOCK_SKEW_LIMIT may tighten both skew limits, to see the report fail, but never
# relax them.
if {[info exists env(CLOCK_SKEW_LIMIT)] && $env(CLOCK_SKEW_LIMIT) ne ""} {
  set tighter $env(CLOCK_SKEW_LIMIT)
  if {![string is double -strict $tighter] || $tighter < 0} {
    puts "MISS CLOCK_SKEW_LIMIT '$tighter' is not a skew in ps"
    exit 1
  }
  set domain_skew_limit [expr {min($domain_skew_limit, $tighter)}]
  set crossing_skew_limit [expr {min($crossing_skew_limit, $tighter)}]
}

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

source $flow_dir/clock_latency.tcl

# Clock pins of every register and macro
# The divider flops generate the divided clocks and are no sinks of a tree.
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
set clock_of [dict create]
foreach clock $clocks {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {$inst in $dividers} {
      continue
    }
    if {[dict exists $clock_of $inst]} {
      fail "$inst is clocked by both [dict get $clock_of $inst] and $clock"
    }
    dict set clock_of $inst $clock
    dict set sinks $clock $inst $pin
  }
}
set macro_names {}
foreach macro $env(MACROS) {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro"] {
    set name [get_full_name $cell]
    set pin [get_pins -quiet -of_objects $cell -filter "name == clk"]
    if {$pin eq ""} {
      fail "macro $name has no clk pin"
      continue
    }
    set macro_clocks [get_name [get_property $pin clocks]]
    if {[llength $macro_clocks] != 1} {
      fail "macro $name is clocked by '$macro_clocks'"
      continue
    }
    dict set sinks $macro_clocks $name $pin
    lappend macro_names $name
  }
}
if {[llength $macro_names] != 12} {
  fail "[llength $macro_names] clocked macros found, 12 wanted"
}

# Insertion and skew within each domain
set report [open $report_file w]
puts $report "Clock tree of brotula_vma, mode func at $corner"
puts $report ""
puts $report "Database     $database"
puts $report "Parasitics   $spef ($unannotated of $net_count drivers unannotated)"
puts $report "Constraints  $sdc"
puts $report [format "Limits       insertion %s ps (clk_core) and %s ps (divided clocks), skew %s ps in each domain and %s ps at crossings" \
                $core_insertion $divided_insertion $domain_skew_limit $crossing_skew_limit]
puts $report ""
puts $report "Latency of each sink from the clk_core pin, midway between early and late"
puts $report ""
puts $report [format "%-10s %7s %9s %9s %9s %9s %7s %7s" clock sinks "min ps" "mean ps" "max ps" "skew ps" limit result]
set latencies [dict create]
set extremes [dict create]
foreach clock $clocks {
  if {![dict exists $sinks $clock]} {
    fail "$clock reaches no register"
    continue
  }
  set values {}
  set earliest {}
  set latest {}
  dict for {inst pin} [dict get $sinks $clock] {
    set value [latency $pin $clock]
    if {$value eq ""} {
      fail "no $clock arrival at [get_full_name $pin]"
      continue
    }
    dict set latencies $inst $value
    lappend values $value
    if {$earliest eq {} || $value < [lindex $earliest 0]} {
      set earliest [list $value $inst]
    }
    if {$latest eq {} || $value > [lindex $latest 0]} {
      set latest [list $value $inst]
    }
  }
  dict set extremes $clock [list $earliest $latest]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$high - $low}]
  set limit [dict get $insertion_limits $clock]
  set result [expr {$high <= $limit && $skew <= $domain_skew_limit ? "met" : "MISSED"}]
  puts $report [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f %7s %7s" $clock [llength $values] $low $mean $high $skew "$limit/$domain_skew_limit" $result]
  if {$high > $limit} {
    fail [format "%s insertion %.1f ps at %s, %s ps allowed" $clock $high $corner $limit]
  }
  if {$skew > $domain_skew_limit} {
    fail [format "%s skew %.1f ps at %s, %s ps allowed" $clock $skew $corner $domain_skew_limit]
  }
}

# Earliest and latest sink of each domain
puts $report ""
puts $report [format "%-10s %-8s %9s  %s" clock sink "ps" register]
dict for {clock pair} $extremes {
  lassign $pair earliest latest
  puts $report [format "%-10s %-8s %9.1f  %s" $clock earliest {*}$earliest]
  puts $report [format "%-10s %-8s %9.1f  %s" $clock latest {*}$latest]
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
# is the capture latency less the launch latency. The timer finds the
# crossing endpoints; the launch registers of each are its whole fan-in
# cone's start registers in the other clock. On run s7 the four worst paths
# of each endpoint, taken until then, left out the launch register of the
# worst pair: a read-data register of the register file fans in from every
# counter, and the paths the timer ranks first by slack are not the ones
# with the earliest launch clock.
proc register_of {pin} {
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $::latencies $inst]} {
    return $inst
  }
  return ""
}
set domain_of [dict create]
dict for {clock members} $sinks {
  dict for {inst pin} $members {
    dict set domain_of $inst $clock
  }
}
puts $report ""
puts $report "Skew at the crossing registers, capture latency less launch latency"
puts $report ""
puts $report [format "%-20s %6s %10s %10s %10s %7s" crossing pairs "min ps" "max ps" "worst ps" result]
set worst_paths {}
foreach divided {clk_div2 clk_div4} {
  foreach {from to} [list clk_core $divided $divided clk_core] {
    set skews {}
    set worst_path {}
    set endpoints [dict create]
    foreach side {max min} {
      foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set capture [register_of [$path_end pin]]
        if {$capture ne ""} {
          dict set endpoints [get_full_name [$path_end pin]] [list [$path_end pin] $capture]
        }
      }
    }
    set pairs [dict create]
    dict for {name entry} $endpoints {
      lassign $entry pin capture
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        set launch [register_of $start]
        if {$launch eq "" || $launch eq $capture || [dict get $domain_of $launch] ne $from} {
          continue
        }
        dict set pairs "$launch $capture" [list $launch $capture]
      }
    }
    dict for {key pair} $pairs {
      lassign $pair launch capture
      set skew [expr {[dict get $latencies $capture] - [dict get $latencies $launch]}]
      lappend skews $skew
      if {$worst_path eq {} || abs($skew) > abs([lindex $worst_path 0])} {
        set worst_path [list $skew $launch $capture]
      }
    }
    if {$skews eq {}} {
      fail "no register path from $from to $to"
      continue
    }
    set low [tcl::mathfunc::min {*}$skews]
    set high [tcl::mathfunc::max {*}$skews]
    set worst [expr {max(abs($low), abs($high))}]
    set result [expr {$worst <= $crossing_skew_limit ? "met" : "MISSED"}]
    puts $report [format "%-20s %6d %10.1f %10.1f %10.1f %7s" "$from to $to" [llength $skews] $low $high $worst $result]
    lappend worst_paths "$from to $to" $worst_path
    if {$worst > $crossing_skew_limit} {
      fail [format "skew from %s to %s %.1f ps at crossing registers at %s, %s ps allowed" $from $to $worst $corner $crossing_skew_limit]
    }
  }
}

# Worst crossing path of each direction
puts $report ""
puts $report "Worst path of each crossing, with the latency of its launch and capture registers"
foreach {crossing path} $worst_paths {
  lassign $path skew launch capture
  puts $report ""
  puts $report [format "  %s, skew %.1f ps" $crossing $skew]
  puts $report [format "    launch  %9.1f ps  %s" [dict get $latencies $launch] $launch]
  puts $report [format "    capture %9.1f ps  %s" [dict get $latencies $capture] $capture]
}

puts $report ""
if {$failures ne {}} {
  puts $report "[llength $failures] clock targets missed at $corner:"
  foreach failure $failures {
    puts $report "  $failure"
  }
  puts $report "missed"
} else {
  puts $report "Every clock target met at $corner."
  puts $report "met"
}
close $report
if {$failures ne {}} {
  puts "clock_report: [llength $failures] misses at $corner, see $report_file"
  exit 1
}
puts "clock_report: all targets met at $corner, see $report_file"
