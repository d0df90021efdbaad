# Kit timing views of a single corner, for sessions that judge one corner alone,
# or into the scene of that name where a session has defined corners
proc read_corner {corner {scene 0}} {
  set to_scene [expr {$scene ? [list -corner $corner] : {}}]
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set code [dict get {ss SS ff FF tt TT} $corner]
  foreach vt $::env(VT_LIST) {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$to_scene $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_${date}.lib.gz
    }
    read_liberty {*}$to_scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  foreach macro $::env(MACROS) {
    read_liberty {*}$to_scene $lib_dir/$macro.lib
  }
}
