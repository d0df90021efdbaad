# Hold repair in a session of its own, the last steps of the clock tree stage
# HOLD_MODE func: FF alone. With both corners loaded, a divided clock takes the
# slow corner's latency up to its divider at the fast corner too, which shows
# hold misses of 100 ps and more on every divided-domain path that one corner
# alone does not have.
# HOLD_MODE shift: SS and FF together. scan_clk reaches every register through
# the test muxes and there is no generated clock to mix the corners, so one
# session repairs both. Run s3 was repaired in the functional mode only and
# missed shift-mode hold at sign-off by 65 ps at SS and 57 ps at FF, on
# crossings between the clk_core and divided trees (which scan_clk enters at
# different depths) and on the media outputs.
set mode $::env(HOLD_MODE)
source $::env(FLOW_DIR)/corner.tcl
if {$mode eq "func"} {
  read_db $::env(HOLD_INPUT)
  read_corner ff
  set sdc $::env(FUNC_SDC)
} elseif {$mode eq "shift"} {
  define_corners ss ff
  foreach corner {ss ff} {
    read_corner $corner 1
  }
  read_db $::env(HOLD_INPUT)
  set sdc $::env(SHIFT_SDC)
} else {
  error "hold_repair: unknown mode $mode"
}
set ::clock_tree_built 1
read_sdc $sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)

# Delay cells for hold
# The fakeram inputs need about 50 ps of hold, which took about five BUFx2 a
# pin, most of them in the pair channels. The HB delay cells, which the xp
# pattern in DONT_USE bars, give it in one or two.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Margin
# On run s3 routed FF hold in the functional mode read up to 38 ps worse than
# this stage's estimate with a 15 ps margin, worst at the fakeram data pins of
# read buffer macro 3. A first try of run s4 at a 25 ps margin for every
# endpoint buffered almost every scan chain link (16,642 cells; the links run
# QN straight to SI and most hold by 10 to 25 ps), which the placement has no
# room for. The margin therefore stays at 15 ps, and the macros' clock pins
# take 20 ps more hold uncertainty in this session alone, so that their data
# pins are repaired to 35 ps. Shift mode takes 10 ps: on run s3 it missed at no
# more than 612 endpoints with none of its paths repaired.
if {$mode eq "func"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set_clock_uncertainty -hold 28 [get_pins [$inst getName]/clk]
    }
  }
}
set margin [dict get {func 15 shift 10} $mode]
repair_timing -hold -hold_margin $margin
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "hold_repair $mode:"
report_worst_slack -min
report_tns -min

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $::env(HOLD_OUTPUT)
