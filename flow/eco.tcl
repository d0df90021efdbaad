# Timing ECO on the routed database
# Crossing skew is mended first. Setup is then judged and repaired with SS
# alone and hold with FF alone, on parasitics extracted from the routed wires.
# With both corners in one session a divided clock takes the other corner's
# latency up to its divider, which reads its paths wrongly by 30 to 100 ps.
# Shift mode gets a hold round of its own, since the other stages time only
# the functional mode. A round that finds nothing to mend passes the database
# on unchanged.
set input $::env(STAGE_INPUT)
set outputs {}
foreach {mode corner check} {func ss skew func ss setup func ff hold shift ss hold shift ff hold} {
  set sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
  set round ${check}_${mode}_$corner
  set output $::env(REPORT_DIR)/eco_$round.odb
  exec env ECO_INPUT=$input ECO_OUTPUT=$output ECO_CORNER=$corner ECO_CHECK=$check ECO_SDC=$sdc ECO_ROUND=$round \
    openroad -no_init -no_splash -threads $::env(THREADS) -exit \
    -log $::env(REPORT_DIR)/eco_$round.log $::env(FLOW_DIR)/eco_round.tcl > /dev/null 2>@1
  lappend outputs $output
  set input $output
}

file rename -force $input $::env(STAGE_OUTPUT)
foreach output $outputs {
  file delete $output
}
