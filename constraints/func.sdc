# brotula_vma functional mode (ASAP7 units: ps, fF)

source /opt/signoff/sdc.tcl

# clock buffers in vma_clock_reset
set div2_clock_pin u_clock_reset.u_div2_buf.u_cell/Y
set div4_clock_pin u_clock_reset.u_div4_buf.u_cell/Y

# clk_core
create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 35.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# divided clocks
# No exception stands between clk_core, clk_div2 and clk_div4. They are synchronous and
# every crossing is timed for setup and hold at its real edge relation.

# clk_div2 is created on the kit buffer behind its divider flop, because the tree builder
# fails on a clock defined at a register output.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core \
    -divide_by 2 [get_pins $div2_clock_pin]
set_clock_uncertainty -setup 70.6 [get_clocks clk_div2]
set_clock_uncertainty -hold 8 [get_clocks clk_div2]

# clk_div4 is created on the kit buffer behind its own divider flop, for the same reason.
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core \
    -divide_by 4 [get_pins $div4_clock_pin]
set_clock_uncertainty -setup 141.2 [get_clocks clk_div4]
set_clock_uncertainty -hold 8 [get_clocks clk_div4]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test pins
# Functional mode: the three test muxes pass clk_core and the divided clocks.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_enable]

# The top ties scan_clk low outside scan test. Holding it here also keeps it out of
# OpenSTA's clock network, which does not follow the mux select.
set_case_analysis 0 [get_ports scan_clk]

# The divided clocks' muxes take the core tree at their test inputs. test_mode deselects
# those inputs in this mode, but the clock network does not follow the select, so without
# the cut clk_core would reach the divided trees' registers as well.
set_disable_timing -from B1 -to Y [get_cells {u_clock_reset.u_div2_mux.u_cell u_clock_reset.u_div4_mux.u_cell}]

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

# west: host links on clk_core
set core_edge [at_mean_arrival clk_core]
set host_inputs [get_ports -filter "direction == input" {m2s_* s2m_*}]
set host_outputs [get_ports -filter "direction == output" {m2s_* s2m_*}]
set_input_delay {*}$core_edge -min 0 $host_inputs
set_input_delay {*}$core_edge -max 470 $host_inputs
set_output_delay {*}$core_edge -min 0 $host_outputs
set_output_delay {*}$core_edge -max 470 $host_outputs

# south: divider phase on clk_core
set phase_outputs [get_ports {div2_phase div4_phase}]
set_output_delay {*}$core_edge -min 0 $phase_outputs
set_output_delay {*}$core_edge -max 470 $phase_outputs

# south: scan pins on clk_core
# The chains are idle in this mode, but their stitched ends are timed like the other
# south pins.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_input_delay {*}$core_edge -max 470 $scan_inputs
set_output_delay {*}$core_edge -min 0 $scan_outputs
set_output_delay {*}$core_edge -max 470 $scan_outputs

# east: media data on clk_div2
set div2_edge [at_mean_arrival clk_div2]
set media_data_inputs [get_ports -filter "direction == input" {media_wr_* media_rd_*}]
set media_data_outputs [get_ports -filter "direction == output" {media_wr_* media_rd_*}]
set_input_delay {*}$div2_edge -min 0 $media_data_inputs
set_input_delay {*}$div2_edge -max 1180 $media_data_inputs
set_output_delay {*}$div2_edge -min 0 $media_data_outputs
set_output_delay {*}$div2_edge -max 1180 $media_data_outputs

# south: AXI4-Lite registers on clk_div2
set register_inputs [get_ports -filter "direction == input" axi_*]
set register_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$div2_edge -min 0 $register_inputs
set_input_delay {*}$div2_edge -max 1290 $register_inputs
set_output_delay {*}$div2_edge -min 0 $register_outputs
set_output_delay {*}$div2_edge -max 1290 $register_outputs

# east: media queues on clk_div4
set div4_edge [at_mean_arrival clk_div4]
set media_queue_inputs [get_ports -filter "direction == input" {media_cmd_* media_cpl_*}]
set media_queue_outputs [get_ports -filter "direction == output" {media_cmd_* media_cpl_*}]
set_input_delay {*}$div4_edge -min 0 $media_queue_inputs
set_input_delay {*}$div4_edge -max 2100 $media_queue_inputs
set_output_delay {*}$div4_edge -min 0 $media_queue_outputs
set_output_delay {*}$div4_edge -max 2100 $media_queue_outputs

# south: resets
# The reset pins are asynchronous, so the clock here only anchors the bound below.
set reset_inputs [get_ports {rst_clkdiv_n rst_core_n rst_div2_n rst_div4_n}]
set_input_delay -clock clk_core 0 $reset_inputs

# Each reset pin drives only synchronizer first stages. One core period bounds its wire,
# so a release reaches every synchronizer within a cycle of the pin.
set_max_delay -ignore_clock_latency 1176 -from $reset_inputs

# No hold check applies to an asynchronous pin: a release that lands in a first stage's
# hold window is resolved by the synchronizer.
set_false_path -hold -from $reset_inputs
