# Synthesis of brotula_vma, flat, mapped to ASAP7 at the SS corner
yosys -import

set top brotula_vma
set out $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Cell libraries
# The first threshold voltage named gives the flops, tie cells and clock buffers.
set vt_list $::env(VT_LIST)
set primary [string map {VT ""} [lindex $vt_list 0]]
set libs {}
foreach vt $vt_list {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs {}
foreach macro $::env(MACROS) {
  lappend macro_libs $lib_dir/$macro.lib
}

set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}

# Sources
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs {*}$macro_libs
set files [split [string trim [exec python3 -c {
import json, sys
print("\n".join(json.load(open(sys.argv[1]))["files"]))
} $::env(DESIGN_JSON)]] "\n"]
set blackboxes {}
foreach macro $::env(MACROS) {
  lappend blackboxes --blackboxed-module $macro
}
read_slang --top $top -D SYNTHESIS --ignore-assertions {*}$blackboxes {*}$files
setattr -unset init
hierarchy -check -top $top

# Generic synthesis
# Yosys's coarse script, written out so that opt_mem_widen stays out: it folded
# the tracker's 512 three-bit entry states into two 768-bit words, whose flops
# then carried names (state[0][k]) that the RTL does not have, and the
# register-by-register comparison of run s5 found 1,536 of them without a
# partner. Without it each entry keeps its own name (state[e][b]).
# memory_dff stays out too: it folded each FIFO's registered read pointer into
# its memory's read port, and memory_map then drew it out again as a second flop
# without a name (19 of them in run s10, twins of the read pointers of the
# beat, ready, spare, poison and DRS FIFOs). Without it the reads use the named
# pointers, every flop carries an RTL register's name, and the function is the
# same.
synth -flatten -top $top -noabc -run begin:coarse
foreach command {
  proc check flatten opt_expr opt_clean check {opt -nodffe -nosdff} fsm opt
  wreduce peepopt opt_clean alumacc share opt
  opt_mem opt_mem_priority opt_mem_feedback memory_bmux2rom opt_clean
  memory_share opt_clean memory_collect opt_clean
} {
  yosys {*}$command
}
synth -top $top -noabc -run fine:
chformal -remove
delete t:\$print

# Register names
# Each flop is named after the register that it drives, so that equivalence and
# scan reports can name it.
yosys rename -wire
opt -purge

# Flops and logic
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_DIR)/abc.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L

# Reports and netlist
tee -o $out/check.rpt check
tee -o $out/cells.rpt stat {*}$lib_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
