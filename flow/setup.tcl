# Kit views, corners and stage input, read by every OpenROAD stage
set top brotula_vma
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM
set macros $::env(MACROS)
set vt_tags {}
foreach vt $::env(VT_LIST) {
  lappend vt_tags [string map {VT ""} $vt]
}

# Layout views
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}

# Timing views
# Setup is repaired at SS and hold at FF with both loaded. The fakeram models
# have a single typical view, so it is used at both corners.
define_corners ss ff
foreach {corner code} {ss SS ff FF} {
  foreach vt $::env(VT_LIST) {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Stage input
if {[file extension $::env(STAGE_INPUT)] eq ".v"} {
  read_verilog $::env(STAGE_INPUT)
  link_design $top
} else {
  read_db $::env(STAGE_INPUT)
}

proc read_constraints {} {
  read_sdc $::env(FUNC_SDC)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

# Routing layers
# Signals and clocks stay on M2 to M7. M8 and M9 carry only the power mesh.
# M2 and M3 keep a quarter of their tracks back for pin access beside the
# rails. M4 to M7 keep less, since the macro pins, the pair channels and the
# routes over the macros use them and M7 has already lost a third to the kept
# tracks.
proc routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-M7 0.15
}

# Every stage ends with the supplies tied, since swaps and repairs add cells
proc save_stage {} {
  set block [ord::get_db_block]
  if {[$block findNet VDD] ne "NULL"} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
  }
  write_db $::env(STAGE_OUTPUT)
}
