# Worst slack at every port of the routed block, flat, at one mode and corner
# Timed as the Liberty model is made: no driving cells and no on-chip variation.
source $::env(FLOW_DIR)/corner.tcl
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

read_db $::env(CHECK_DB)
read_corner $corner
read_spef $::env(CHECK_SPEF)

set sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
set handle [open $sdc]
set text [read $handle]
close $handle
if {[regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text] == 0} {
  error "flat_ports: no set_driving_cell found in $sdc"
}
set plain_sdc [file rootname $::env(CHECK_PORTS)].sdc
set handle [open $plain_sdc w]
puts -nonewline $handle $text
close $handle

set ::clock_tree_built 1
read_sdc $plain_sdc
unset_timing_derate

# Each line gives the port's setup and hold slack. An output also gets its hold
# slack with the late arrival in place of the early one, because the model's
# clock to output arcs carry only the late delay, and its late arrival.
set out [open $::env(CHECK_PORTS) w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {clk_core scan_clk test_mode scan_enable}} {
    continue
  }
  set pin [sta::get_port_pin $port]
  set late_hold ""
  set arrival ""
  if {[get_property $port direction] eq "output"} {
    foreach edge {rise fall} {
      set time [get_property $pin arrival_max_$edge]
      if {[string is double -strict $time] && abs($time) < 1e6 && ($arrival eq "" || $time > $arrival)} {
        set arrival $time
      }
      set slack [get_property $pin slack_min_$edge]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        set slack [expr {$slack + [get_property $pin arrival_max_$edge] - [get_property $pin arrival_min_$edge]}]
        if {$late_hold eq "" || $slack < $late_hold} {
          set late_hold $slack
        }
      }
    }
  }
  set slack_max [get_property $pin slack_max]
  set slack_min [get_property $pin slack_min]
  # Some unused inputs (the opcode bits, -790 ps at SS) get a setup slack with
  # no path behind it, so a negative slack counts only where a path exists.
  if {[string is double -strict $slack_max] && $slack_max < 0
      && [llength [find_timing_paths -from $port -path_delay min_max]] == 0} {
    set slack_max INF
    set slack_min INF
  }
  puts $out "$name $slack_max $slack_min $late_hold $arrival"
}
close $out
puts "flat_ports: [llength [concat [all_inputs] [all_outputs]]] ports written"
