# Scan stitching by location, sixteen chains split over the clock domains
source $::env(FLOW_DIR)/setup.tcl
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# Scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match {SDFH*} [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "scan_stitch: [$inst getName] has [llength $clocks] functional clocks"
  }
  dict lappend domains [get_name $clocks] $inst
}

# Chains per domain
# Each domain gets chains in proportion to its flops (largest remainder, at
# least one), so no chain crosses a clock and none needs a lockup latch.
set total 0
dict for {clock insts} $domains {
  incr total [llength $insts]
}
set shares [dict create]
set assigned 0
set remainders {}
dict for {clock insts} $domains {
  set exact [expr {double($chain_count) * [llength $insts] / $total}]
  set share [expr {max(1, int(floor($exact)))}]
  dict set shares $clock $share
  incr assigned $share
  lappend remainders [list $clock [expr {$exact - floor($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$assigned >= $chain_count} {
    break
  }
  dict incr shares [lindex $entry 0]
  incr assigned
}
if {$assigned != $chain_count} {
  error "scan_stitch: $assigned chains assigned, $chain_count wanted"
}

# Order by location
# Flops are walked in rows 5 um high, west to east and back, and each domain's
# walk is cut into its chains of equal length.
set row_height [expr {5.0 * $dbu}]
proc walk_order {insts row_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $row_height)}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return $bterm
}

# Stitch
# The head's SI takes scan_in[k]. The tail's QN net gains scan_out[k], whose
# tie-low from the RTL is dropped first.
set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
set chain 0
foreach clock [lsort [dict keys $domains]] {
  set ordered [walk_order [dict get $domains $clock] $row_height]
  set count [dict get $shares $clock]
  set length [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $length / $count}]
    set last [expr {($part + 1) * $length / $count - 1}]
    set members [lrange $ordered $first $last]

    set scan_in [port_net "scan_in\[$chain\]"]
    if {[$scan_in getNet] eq "NULL"} {
      $scan_in connect [odb::dbNet_create $block [$scan_in getName]]
    }
    [[lindex $members 0] findITerm SI] connect [$scan_in getNet]
    for {set index 1} {$index < [llength $members]} {incr index} {
      set previous [[[lindex $members [expr {$index - 1}]] findITerm QN] getNet]
      [[lindex $members $index] findITerm SI] connect $previous
    }

    set scan_out [port_net "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old_net getITerms] {
          set tie [$iterm getInst]
          $iterm disconnect
          set used 0
          foreach other [$tie getITerms] {
            if {[$other getNet] ne "NULL" && [lsearch {POWER GROUND} [[$other getNet] getSigType]] < 0} {
              set used 1
            }
          }
          if {!$used} {
            odb::dbInst_destroy $tie
          }
        }
        odb::dbNet_destroy $old_net
      }
    }
    $scan_out connect [[[lindex $members end] findITerm QN] getNet]

    puts $report "chain $chain clock $clock length [llength $members] head [[lindex $members 0] getName] tail [[lindex $members end] getName]"
    foreach inst $members {
      puts $report "  [$inst getName]"
    }
    incr chain
  }
}
close $report
puts "Scan chains: $chain over [dict size $domains] clocks, [dict get $shares clk_core] on clk_core"

save_stage
