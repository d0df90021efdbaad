# brotula_vma scan shift mode (ASAP7 units: ps, fF)

source /opt/signoff/sdc.tcl

# clock mux in vma_clock_reset
set core_mux u_clock_reset.u_core_mux.u_cell

# scan_clk
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# clk_core, idle behind the core mux in this mode
create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 35.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test pins
# Shift mode: the core mux passes scan_clk to every register, divider included, and
# the divided domains' muxes pass the core tree to their trees.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_enable]

# OpenSTA's clock network does not follow the mux select, so the clk_core input of the
# core mux is cut as well. clk_core then reaches no register in this mode.
set_disable_timing -from A1 -to Y [get_cells $core_mux]

# drivers and loads
# Every input, clocks included, is driven by a BUFx4 in the neighbouring block, and
# every output sees 10 fF of wire and receiver.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so their delays get 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# south: scan chains on scan_clk
# The tester drives every input and strobes every output within 2 ns of its scan_clk
# edge, which leaves 3 ns of the period to the block.
set scan_edge [at_mean_arrival scan_clk]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$scan_edge -min 0 $scan_inputs
set_input_delay {*}$scan_edge -max 2000 $scan_inputs
set_output_delay {*}$scan_edge -min 0 $scan_outputs
set_output_delay {*}$scan_edge -max 2000 $scan_outputs

# functional pins on scan_clk
# Every register runs on scan_clk in this mode, so the functional pins take the
# tester's budget too.
set functional_inputs [get_ports -filter "direction == input" {m2s_* s2m_* media_* axi_*}]
set functional_outputs [get_ports -filter "direction == output" \
    {m2s_* s2m_* media_* axi_* div2_phase div4_phase}]
set_input_delay {*}$scan_edge -min 0 $functional_inputs
set_input_delay {*}$scan_edge -max 2000 $functional_inputs
set_output_delay {*}$scan_edge -min 0 $functional_outputs
set_output_delay {*}$scan_edge -max 2000 $functional_outputs

# south: resets
# The reset pins are asynchronous, so the clock here only anchors the bound below.
set reset_inputs [get_ports {rst_clkdiv_n rst_core_n rst_div2_n rst_div4_n}]
set_input_delay -clock scan_clk 0 $reset_inputs

# Each reset pin drives only synchronizer first stages. Its wire keeps the bound of one
# core period that it has in functional mode.
set_max_delay -ignore_clock_latency 1176 -from $reset_inputs

# No hold check applies to an asynchronous pin: a release that lands in a first stage's
# hold window is resolved by the synchronizer.
set_false_path -hold -from $reset_inputs
