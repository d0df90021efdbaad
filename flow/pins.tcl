# Pin sides
# Host pins face west, media pins east, and the AXI, phase, reset, test and
# clock pins south. Macro edges and the tracker cluster are read back from the
# placed database, so this also serves after global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}

proc ports_matching {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {$names eq {}} {
    error "pins: no port matches $args"
  }
  return $names
}

proc constrain {region args} {
  set_io_pin_constraint -region $region -pin_names [ports_matching {*}$args]
}

# Macro outlines
set cluster_y0 $core_y1
set cluster_y1 $core_y0
set south_channels {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {$x0 == $core_x0} {
    set cluster_y0 [expr {min($cluster_y0, $y0)}]
    set cluster_y1 [expr {max($cluster_y1, $y1)}]
  }
  if {$y0 == $core_y0 && [$inst getOrient] eq "MY"} {
    lappend south_channels [expr {$x1 + 7.5}]
  }
}

# West, above and below the tracker cluster
constrain left:[expr {$cluster_y1 + 2}]-$core_y1 m2s_rwd_* m2s_req_*
constrain left:$core_y0-[expr {$cluster_y0 - 2}] s2m_drs_* s2m_ndr_*

# East, queues in the middle
set middle [expr {($core_y0 + $core_y1) / 2}]
set queue_half 20.0
constrain right:[expr {$middle + $queue_half}]-$core_y1 media_wr_*
constrain right:[expr {$middle - $queue_half}]-[expr {$middle + $queue_half}] media_cmd_* media_cpl_*
constrain right:$core_y0-[expr {$middle - $queue_half}] media_rd_*

# South, clocks at the mouth of the read-buffer channel nearest the centre
set centre [expr {($core_x0 + $core_x1) / 2}]
set clock_x ""
foreach x $south_channels {
  if {$clock_x eq "" || abs($x - $centre) < abs($clock_x - $centre)} {
    set clock_x $x
  }
}
if {$clock_x eq ""} {
  error "pins: no read-buffer channel found on the south edge"
}
constrain bottom:[expr {$clock_x - 3}]-[expr {$clock_x + 3}] clk_core scan_clk
constrain bottom:$core_x0-[expr {$clock_x - 4}] axi_* div2_phase div4_phase
constrain bottom:[expr {$clock_x + 4}]-$core_x1 rst_* test_mode scan_enable scan_in* scan_out*
