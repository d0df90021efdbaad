# Stage reports shared by the stages after placement

# Worst and total slack per corner, setup and hold, in ps
proc slack_summary {} {
  set lines {}
  foreach scene [sta::scenes] {
    set line "$scene:"
    foreach {check side} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      append line [format " %s WNS %.1f TNS %.1f" $check $worst $total]
    }
    lappend lines $line
  }
  return $lines
}

# Cells without fill, taps and macros, and utilisation of the core
proc cell_summary {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      set area [expr {$area + ([$master getType] eq "CORE_WELLTAP" ? $size : 0.0)}]
      continue
    }
    set area [expr {$area + $size}]
    if {![$master isBlock]} {
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [format "cells %d, utilisation %.1f%%" $cells [expr {100.0 * $area / $core_area}]]
}

proc report_stage {stage} {
  set report $::env(REPORT_DIR)/timing.rpt
  set handle [open $report w]
  puts $handle "$stage: [cell_summary]"
  foreach line [slack_summary] {
    puts $handle $line
  }
  close $handle
  report_clock_skew -setup >> $report
  report_clock_skew -hold >> $report
  report_checks -path_delay max -corner ss -group_path_count 5 -format end >> $report
  report_checks -path_delay min -corner ff -group_path_count 5 -format end >> $report
  report_checks -path_delay max -corner ss >> $report
  report_checks -path_delay min -corner ff >> $report
  report_design_area > $::env(REPORT_DIR)/area.rpt
  report_cell_usage -file $::env(REPORT_DIR)/cell_usage.rpt

  puts "$stage: [cell_summary]"
  foreach line [slack_summary] {
    puts "$stage $line"
  }
}
