# Timing ECO on the routed database
# Five to seven rounds, each in a session of its own, on parasitics extracted from the
# routed wires, each with one reroute for all its edits:
# - func at SS alone: core trunk buffers over clk_core's insertion bound,
#   slew and capacitance, crossing skew, then setup;
# - func at TT alone: clock pin slew, which sign-off holds to 60 ps at TT.
#   It follows the first round's clock edits, and the rounds after it
#   repair what its split leaf nets change in setup and hold;
# - func at SS alone again: slew and capacitance, then setup, on the first
#   round's rerouted wires. On run s12 the first round's setup repair, with its
#   20 ps margin on estimates for the nets it changed, came out at -2.7 ps after
#   its reroute, on paths from crossing registers that the skew edit had
#   clocked later, and its reroute left 5 pins over the 320 ps slew limit at SS
#   (up to 473.5 ps), which sign-off failed;
# - the same again, at most twice, while the round before it left pins over
#   the slew or capacitance limit after its reroute. The resizer times the nets
#   that it changes without wires (EST-0027), so a reroute can leave a few: on
#   run s13 the first round left 4 and the second 1 (378 ps at an AO21 input
#   78 um from its BUFx5 driver);
# - func at FF alone: hold. With both corners in one session a divided clock
#   takes the other corner's latency up to its divider, which reads its paths
#   wrongly by 30 to 100 ps;
# - shift at SS and FF together: hold. There is no generated clock in this
#   mode, so the corners do not mix.
# A round that finds nothing to mend passes the database on unchanged. Each
# round reads a SPEF extracted from its input in a session of its own.
# The crossing-skew edit clocks early clk_core crossing registers later. It was
# taken out after run s5, where the tree met the crossing target routed and the
# edit's buffers took clk_core's insertion to 360.8 ps at SS against 350. It is
# back, bounded by that limit, since run s6's tree (the dividers on a clock
# buffer of their own) left 84.3 ps at the clk_core to clk_div2 crossings with
# the early clk_core crossing registers at 310 ps and clk_core's latest at 348.3.
# Each session's console goes to a file of its own: openroad prints a Tcl
# error of its script on the console, not in its log. On run s7 the stage
# ended with an error after the shift round's last log line, and the cause
# was lost with the console. A session that ends with an error or a signal
# stops the stage, and the stage log names the session, its exit status and
# the last lines of its console.
# A round session that fails after its report's last line reads "round
# complete" has written its database and report; the failure came in the
# tool's teardown. The stage then goes on with a warning that names the exit
# status, and the run's record lists it.
proc round_completed {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set lines [split [string trimright [read $handle]] "\n"]
  close $handle
  return [string match "round complete: *" [lindex $lines end]]
}

proc run_session {name command {report {}}} {
  set console $::env(REPORT_DIR)/eco_${name}.console
  if {[catch {exec {*}$command > $console 2>@1} message options]} {
    set status [lrange [dict get $options -errorcode] 0 end]
    set tail {}
    if {[file exists $console]} {
      set handle [open $console]
      set tail [join [lrange [split [string trimright [read $handle]] "\n"] end-19 end] "\n"]
      close $handle
    }
    puts "eco: last lines of $console:\n$tail"
    if {$report ne {} && [round_completed $report]} {
      puts "WARNING eco: session $name ended with $status after its last statement: $message"
      return
    }
    puts "eco: session $name ended with $status: $message"
    error "eco: session $name failed ($status)"
  }
}

set input $::env(STAGE_INPUT)
set outputs {}
# The count of pins over the slew or capacitance limit that a round's report
# gives after its reroute; a report without that line stops the stage.
proc repaired_electrical {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp -line {^repaired: (\d+) slew and (\d+) capacitance violations} $text -> slew cap]} {
    error "eco: $report gives no slew count after its reroute"
  }
  return [expr {$slew + $cap}]
}

set rounds {
  func_ss func ss {trunk design skew setup}
  func_tt func tt {clock_slew}
  func_ss_setup func ss {design setup}
  func_ff func ff {hold}
  shift_ss_ff shift {ss ff} {hold}
}
set slew_rounds 0
while {[llength $rounds] > 0} {
  set rounds [lassign $rounds round mode corners checks]
  set sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
  set output $::env(REPORT_DIR)/eco_$round.odb
  set spef $::env(REPORT_DIR)/eco_$round.spef
  run_session ${round}_extract [list env ECO_INPUT=$input ECO_SPEF=$spef openroad -no_init -no_splash \
    -threads $::env(THREADS) -exit -log $::env(REPORT_DIR)/eco_${round}_extract.log $::env(FLOW_DIR)/eco_extract.tcl]
  # A round that still stops on a pin without access (DRT-1231) is run again
  # with that pin's net rerouted from its guides, at most twice.
  set extra_pins {}
  while {1} {
    file delete $::env(REPORT_DIR)/eco_$round.rpt
    set failed [catch {
      run_session $round [list env ECO_INPUT=$input ECO_SPEF=$spef ECO_OUTPUT=$output ECO_CORNER=$corners \
        ECO_CHECK=$checks ECO_SDC=$sdc ECO_ROUND=$round ECO_EXTRA_PINS=$extra_pins \
        openroad -no_init -no_splash -threads $::env(THREADS) -exit \
        -log $::env(REPORT_DIR)/eco_$round.log $::env(FLOW_DIR)/eco_round.tcl] $::env(REPORT_DIR)/eco_$round.rpt
    } message]
    if {!$failed} {
      break
    }
    set handle [open $::env(REPORT_DIR)/eco_${round}.console]
    set text [read $handle]
    close $handle
    if {[llength $extra_pins] >= 2 || ![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      error $message
    }
    puts "WARNING eco: round $round stopped on $pin without access; run again with its net rerouted"
    lappend extra_pins $pin
  }
  lappend outputs $output $spef
  set input $output
  if {[string match func_ss_* $round] && $slew_rounds < 2
      && [repaired_electrical $::env(REPORT_DIR)/eco_$round.rpt] > 0} {
    incr slew_rounds
    set rounds [linsert $rounds 0 func_ss_slew$slew_rounds func ss {design setup}]
  }
}

file rename -force $input $::env(STAGE_OUTPUT)
foreach output $outputs {
  file delete $output
}
