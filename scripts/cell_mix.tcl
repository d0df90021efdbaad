# Threshold-voltage mix and utilisation of a database
# Usage: CELL_DB=... CELL_REPORT=... openroad -no_init -exit scripts/cell_mix.tcl
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "MISS no $name given"
    exit 1
  }
  return $::env($name)
}
set database [need CELL_DB]
set report_file [need CELL_REPORT]
if {![file readable $database]} {
  puts "MISS cannot read $database"
  exit 1
}
set slvt_limit 32.0
set utilisation_range {50.0 75.0}

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "MISS $database holds no design"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# Role of a cell, from its master and the name that the flow gave it
proc cell_role {name master} {
  if {[string match DFF* $master] || [string match SDF* $master]} {
    return flops
  }
  if {[regexp {^(clkbuf|clkload|sram_clock_buffer|far_sink|far_clock|divider_clock|clock_|crossing_skew|clk_div)} $name]} {
    return "clock tree"
  }
  if {[string match hold* $name]} {
    return "hold buffers"
  }
  if {[regexp {^(input|output)[0-9]} $name]} {
    return "port buffers"
  }
  if {[regexp {^(rebuffer|split|wire|fanout|max_)} $name]} {
    return "other repair buffers"
  }
  return logic
}
set roles [dict create flops 0 logic 0 "hold buffers" 0 "port buffers" 0 "clock tree" 0 "other repair buffers" 0]

# Cells by flavour
# Fillers, taps and macros are left out of the count. Their area, bar the
# fillers', counts towards utilisation.
set counts [dict create L 0 R 0 SL 0]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isFiller] || [string match FILLER* $name]} {
    continue
  }
  set area [expr {$area + $size}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    puts "MISS cell $name has no ASAP7 flavour"
    exit 1
  }
  dict incr counts $flavour
  incr cells
  dict incr roles [cell_role [$inst getName] $name]
}
if {$cells == 0} {
  puts "MISS no standard cells in $database"
  exit 1
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilisation [expr {100.0 * $area / $core_area}]
set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]

set failures {}
if {$slvt_share > $slvt_limit} {
  lappend failures [format "SLVT share %.1f%%, at most %.0f%% allowed" $slvt_share $slvt_limit]
}
lassign $utilisation_range low high
if {$utilisation < $low || $utilisation > $high} {
  lappend failures [format "utilisation %.1f%%, %.0f to %.0f%% wanted" $utilisation $low $high]
}

set report [open $report_file w]
puts $report "Cell mix of $database"
puts $report ""
puts $report [format "%-8s %8s %7s" flavour cells share]
foreach {flavour label} {L LVT R RVT SL SLVT} {
  puts $report [format "%-8s %8d %6.1f%%" $label [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
puts $report [format "%-8s %8d" total $cells]
puts $report ""
puts $report [format "%-22s %8s" role cells]
dict for {role count} $roles {
  puts $report [format "%-22s %8d" $role $count]
}
puts $report ""
puts $report [format "Utilisation %.1f%% (cells, taps and macros over a %.0f um2 core)" $utilisation $core_area]
foreach failure $failures {
  puts $report "MISSED: $failure"
  puts "MISS $failure"
}
close $report
if {$failures ne {}} {
  exit 1
}
puts [format "cell_mix: SLVT %.1f%% of %d cells, utilisation %.1f%%" $slvt_share $cells $utilisation]
