===============================
Brotula-VMA integration notes
===============================

``brotula_vma`` is a hard block of 216 x 259.2 um (die), with the CXL controller on its west
side, the persistent-media controller on its east side, and registers, clocks, resets and test
on its south side. These notes list what the chip top must provide and keep. Port behaviour and
timing rules are in the interface specification (``interface.rst``). Figures come from the
final database of run s13 (RTL 558595c, flow 336cf6e) unless a figure names another run, and
name the make target or check that measured them. Run s13 was not built from a clean clone. It
starts from run s12's routed database in the build folder of runs s10 to s12, keeps s12's
detailed routing, and makes the ECO, the new eco_slew stage and every stage after them again.

The present RTL, baff9fc, differs from 558595c only in how the core arbitrates its TRK macros
and allocates tracker entries, and in when Req waits for a poison backlog (the interface
specification, Performance, gives the line rates). Ports, clocks, modes and constraints are
the same. Its layout, run s16, has not been finished, and the last finished and signed-off
layout is run s15 of RTL 2ed5da1 (SIGNOFF PASS, runs/s15.rst). The figures below are still
s13's, of RTL 558595c, and have not been read again on s15 or s16.

Clocks and phase outputs
========================

The top supplies clk_core at 850 MHz (1.176 ns) and scan_clk at 200 MHz (5 ns), both on the
south edge. In func, test_mode, scan_enable and scan_clk are 0. In shift, test_mode and
scan_enable are 1.

clk_div2 and clk_div4 are made inside the block by divider flops on the core tree and are not
brought out. Each is taken from a kit clock buffer behind its divider flop and passes a
test-mode mux before its tree. The three clocks are edge-aligned, and every path among them is
timed inside the block for setup and hold.

The top balances its clock to the block's registers with the insertion delay below, which is
the clk_core latency from the block's clk_core pin to the register that the constraints take as
each domain's reference (the one nearest the mean arrival), without on-chip variation. Each
figure is measured in a session with one corner loaded and runs from the early to the late
latency of the rising edge, because OpenSTA times early and late paths through different arcs
of the kit's state-dependent cells even without derates. The same figures are in the hand-off
SDC, and the clk_core row is in the clock tree arcs of the func Liberty models.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - From the clk_core pin to
     - SS
     - FF
     - Run
   * - clk_core registers
     - 311.8 to 323.9 ps
     - 217.4 to 224.4 ps
     - s13, ``make views``
   * - clk_div2 registers
     - 360.6 to 382.7 ps
     - 250.3 to 264.4 ps
     - s13, ``make views``
   * - clk_div4 registers
     - 313.5 to 327.7 ps
     - 210.6 to 218.6 ps
     - s13, ``make views``

The spread of the sinks on run s13 (``scripts/clock_report.tcl``, midway between early and
late): clk_core 303.3 to 346.5 ps at SS and 208.2 to 243.0 ps at FF, clk_div2 359.0 to 398.5 and
243.2 to 275.3 ps, clk_div4 316.9 to 336.6 and 208.9 to 227.6 ps. On s13, as on s12, the ECO
first took out the one core trunk buffer that the tree stage had added, which had put the latest
clk_core sink at 372.7 ps at SS on the routed database. The crossing-skew edit then clocked 325
clk_core crossing registers later through 48 buffers on their leaf nets, within the 350 ps
insertion limit (runs/s13.rst).
The worst skew at the crossing registers is then 68.9 ps at SS and 51.2 ps at FF against 80 ps.

The media controller and the AXI master run on the top's clk_core and take the divided edges
from div2_phase and div4_phase. Each phase output is high in the clk_core cycle that ends in a
rising edge of its divided clock, and the neighbour uses it as the clock enable of its flops at
the next clk_core edge. The neighbour's flops on media_wr, media_rd and AXI then move every
second core edge, and those on media_cmd and media_cpl every fourth, exactly at the block's
divided edges. The top times these paths with a multicycle of 2 (clk_div2 ports) or 4 (clk_div4
ports) on clk_core, and the hand-off SDC says so.

Test clock
----------

The specification now routes the test clock through the core mux alone. In test mode the
divided clocks' muxes take the core mux's output instead of scan_clk, so scan_clk enters the
block at one mux and reaches each divided tree from the point of the core tree where its
divider flop is clocked. Each tree then sees scan_clk as it sees its functional clock. Run s6 is built
with it. The top sees no difference at the pins.

Resets
======

All four resets are asynchronous and active low, and clk_core must run while any of them is
asserted.

1. At power-on, assert all four together.
2. Release rst_clkdiv_n first.
3. Release rst_core_n, rst_div2_n and rst_div4_n, in any order, at least 16 clk_core cycles
   later.

Each pin passes a two-flop synchronizer and a reset flop in every domain that uses it, so a
release reaches a domain's flops four or five edges of that domain's clock after the pin.
rst_clkdiv_n is asserted again only in the power-on sequence that follows test mode. Asserted
alone in func, it stops both divided clocks low and the divided domains hold their state. rst_core_n resets the whole block, and the
media controller must be reset with it. rst_div2_n and rst_div4_n each reset the media link,
and the media controller's port must be reset with either of them. A pulse on any reset pin
must last at least 8 clk_core cycles. Pulses on rst_div2_n and rst_div4_n must either overlap
or be at least 32 clk_core cycles apart. The register file keeps its contents through a
media-link reset.

Port budgets
============

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 16 16 16

   * - Ports
     - Clock
     - Period
     - Input delay
     - Output delay
     - Inside the block
   * - ``m2s_*``, ``s2m_*``
     - clk_core
     - 1.176 ns
     - 470 ps
     - 470 ps
     - 671 ps
   * - div2_phase, div4_phase
     - clk_core
     - 1.176 ns
     -
     - 470 ps
     - 671 ps
   * - ``media_wr_*``, ``media_rd_*``
     - clk_div2
     - 2.352 ns
     - 1.18 ns
     - 1.18 ns
     - 1.101 ns
   * - ``axi_*``
     - clk_div2
     - 2.352 ns
     - 1.29 ns
     - 1.29 ns
     - 0.991 ns
   * - ``media_cmd_*``, ``media_cpl_*``
     - clk_div4
     - 4.704 ns
     - 2.1 ns
     - 2.1 ns
     - 2.463 ns

The top owns the budget columns, counted from the clock's edge at the boundary. Minimum delays
are 0. The block keeps the rest of the period less the setup uncertainty (3% of the period).

In shift every register runs on scan_clk, and the tester drives every input and strobes every
output within 2 ns of its scan_clk edge. This budget holds on every pin, functional pins
included, and leaves the block 3 ns of the 5 ns period.

In both modes every input, clocks included, is assumed to be driven by a BUFx4_ASAP7_75t_R, and
every output to see a load of 10 fF. The top must stay within these. The reset pins carry no
budget. Their wire to the synchronizers is bounded by one core period, and they get no hold
check.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Pins
     - Contents, in order along the edge
   * - west
     - 694
     - RwD and Req in the north part, none in front of the tracker macros in the middle,
       DRS and NDR in the south part.
   * - east
     - 1,338
     - media_wr in the north half, media_cmd and media_cpl in the middle, media_rd in the
       south half.
   * - south
     - 148
     - AXI, resets, phase outputs and test pins, with clk_core and scan_clk near the centre.

West and east pins are on M4 and M6, south pins on M3 and M5. The LEF gives the exact
positions.

Routing and power
=================

The block routes signals on M2 to M7. Every third M7 track stays free over its whole area for
the top's channel feeds to the CXL controller. The M7 tracks of the block run north to south
with a pitch of 0.064 um from x = 0.016 um, and the kept ones are those of index 0 modulo 3,
at x = 0.016 + 0.192 k um for k = 0 to 1124 (1,125 of 3,375 tracks). The block's own M7 wires
and straps lie only on the other tracks, so a top wire of minimum width on a kept track keeps
the minimum spacing to them. The LEF obstructs M1 to M6 and the cut layers up to V7 over the
whole block, and on M7 every track that is not kept, one wire wide. The top must not drop vias
onto the kept tracks over the block.

The power pins are the block's M9 straps (1.6 um wide on a 21.6 um pitch, ten of each net,
VDD from x = 210.36 um and VSS from x = 199.56 um, centres). The LEF also gives the M8 straps
as shapes of the same pins. The top connects on M9 or from the layer above and puts no signal
on M8 or M9 over the block.

The specification allows a static IR drop of 3% per rail, with 3 mW in each SRAM macro. The
drops of the top and the block add, so that figure is shared out between the levels, and the
top's share is 3% less the block's drop measured from its M9 pins.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Rail
     - Block, from its M9 pins
     - Left to the top
     - Run
   * - VDD
     - 1.14% (7.97 mV, at timestamp macro 0)
     - 1.86%
     - s13, sign-off ir check
   * - VSS
     - 1.45% (10.2 mV)
     - 1.55%
     - s13, sign-off ir check

The drop map of run s6 is runs/ir_drop_s6.png (``scripts/ir_map.py`` on the check's own files).

Test
====

There are sixteen scan chains, scan_in[15:0] to scan_out[15:0], each within one functional
clock domain, so no chain needs a lockup latch. The divider flops and the first stage of every
synchronizer stay off the chains.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Domain
     - Flops per chain (run s13)
   * - 14
     - clk_core
     - 1,037
   * - 1
     - clk_div2
     - 1,725
   * - 1
     - clk_div4
     - 293

The longest chain sets the shift length, 1,725 cycles of scan_clk plus the tester's overhead
(``make scan-sim`` passed 16 chains in 1,853 shift cycles on the final netlist of run s13, as on
runs s6, s8 and s12).
In shift, test_mode and scan_enable are 1 and the tester drives scan_clk at up to 200 MHz with
the budgets given above. In capture, scan_enable is 0 with test_mode still 1. test_mode changes
only while clk_core and scan_clk are both held low, because the test-mode muxes are plain AO22
cells. Leaving test mode is followed by the power-on reset sequence.

Media controller
================

The media controller must follow the obligations in the interface specification (section "Media
controller obligations"). In short, it clocks the media links from the phase outputs, captures
every command slot and returns credits as it dequeues commands, echoes the 10-bit media id of
each command (bit 9 set for a write), executes one line's commands in queue order, answers
every read once on media_rd and every write once on media_cpl after taking its data, stores the
write poison mark with the line, and keeps accepted writes through a link reset while dropping
every other command.

Hand-off views
==============

``make views`` builds the views from the final stage's files (``build/flow/final``) into
``build/flow/views``, and fails on a missing input. Run it with ``-j2`` at most, because each
Liberty session takes about 2.3 GB. ``make check-views`` checks them.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``brotula_vma.gds``
     - Layout from the final DEF with the kit's cell layouts, filler cells in every row. The
       kit has no metal fill rules, so there is no metal fill. The fakeram macros have no
       layout in the kit and are empty cells of their names.
   * - ``brotula_vma.lef``
     - Abstract of the die size with every pin on the layer and at the place of the DEF, power
       pins on M9 and M8, and the obstructions described under routing and power. Written by
       ``flow/views_lef.tcl``.
   * - ``brotula_vma_MODE_CORNER.lib``
     - Timing models of func and shift at SS and FF, each made in a session with one corner
       loaded, from the routed database and its SPEF, with the mode's SDC less its driving
       cells. See below.
   * - ``brotula_vma.v``
     - Netlist for timing. It leaves out the filler and tap cells and has no supply pins.
   * - ``brotula_vma_lvs.v``
     - Netlist for LVS. It keeps every instance, fillers and tap cells included, with VDD and
       VSS connected.
   * - ``brotula_vma_ss.spef``, ``brotula_vma_ff.spef``
     - Parasitics at each corner. The kit's extraction rules hold one model (one corner), so
       both files carry the same extraction, and the corners differ only in their cell
       libraries. The build stops if the rules ever hold more than one model. Read with the
       final netlist, OpenSTA reports 205 drivers without parasitics, and none of them drives
       a load (read from s8's final database): the 8 opcode inputs ``m2s_req_opcode`` and
       ``m2s_rwd_opcode``, which the block ignores, 132 read-data outputs of the tracker
       macros that nothing reads, and the outputs of 65 clock tree dummy loads
       (``clkload*``), which have no net.
   * - ``brotula_vma_func.sdc``, ``brotula_vma_shift.sdc``
     - Constraints for the top with the block as a macro. The top sets ``vma_corner`` to ss or
       ff before reading one.

The Liberty models are made by OpenSTA's ``write_timing_model`` from the mode's SDC without its
driving cells and output loads, and without on-chip variation, so the top applies its own
drivers, loads and derates to them as to any cell. The clock-to-output tables run over the total
load on the pin, the pin's own capacitance (given as the pin's capacitance) included. A Liberty
arc holds one delay, and these arcs carry the late one, so the top's hold check at an output
sees the late arrival (how much that gains is given below).

``write_timing_model`` only ties an arc to a clock defined on a port and so drops every port of
clk_div2 and clk_div4. ``flow/views.tcl`` measures those ports (647 inputs and 798 outputs in
func on s13) and adds their arcs against the rising edge of clk_core, which the divided clocks
share, timing each point of an output table at its own load.

The clock pin's clock tree arcs (``min_clock_tree_path`` and ``max_clock_tree_path``) hold the
early and late insertion delay of the reference register, as in the table under clocks.
``write_timing_model`` would put the earliest and the latest clock pin of the whole block there
(on run s4e, 63 and 396 ps for the rising edge at SS on clk_core, a divider flop and the
slowest sink).
OpenSTA subtracts these arcs from every arc of the model when the top's clock is ideal, and the
top's tree builder takes the late one as the pin's insertion delay, so they must be the figure
that the top balances to.

The hand-off SDC defines clk_core (and scan_clk in shift) at the block's pins, the test pins'
values, and one virtual clock for each neighbour's domain. Each virtual clock carries the early
and late insertion delay of the block's reference register at the corner as its source latency,
so the port budgets count from the clock edge at the block's registers as the block's own
constraints do. The clk_div2 and clk_div4 ports get multicycles of 2 and 4 on clk_core, with the
hold edge counted at clk_core, and their own clock uncertainty. The reset pins are false paths
in it, because the block bounds their wire to the synchronizers itself and the model's arcs for
them carry the clock insertion, which that bound ignores.

The top can read the model in two ways, with the same result. Once its tree is built, it
propagates clk_core to the block's pin, and the model's arcs count from there with the block's
insertion included. Before that, with ideal clocks, it gives clk_core the block's early and late
insertion delay as its latency, and OpenSTA takes the clock tree arcs out of each arc.

``make check-views`` reads the LEF and the Liberty models into a small top with the block as a
macro. It compares every pin's name, layer and shape with the DEF, and the open M7 tracks with
the kept tracks of the DEF. It routes seven feed nets from the south to the north edge of a top
exactly as wide as the block and checks that they cross it on kept tracks only, with no DRC
violation.

For each mode and corner it then times that top with the model and the hand-off SDC in both of
the ways above, and compares every port but the resets with flat timing of the routed block
under the block's own SDC (no driving cells, no on-chip variation). We compare like with like
rather than change the models further, because a Liberty arc holds only one delay and a virtual
clock only one early and one late latency. An input's worst setup and hold slack must agree with
the flat figure within 10 ps (``VIEW_TOLERANCE``). An output's late arrival at 10 fF must agree
within 10 ps, which checks its arcs. Its slacks may also be lower than the flat ones by up to
the reference register's early to late spread for setup (12.1 ps for clk_core and 22.1 ps for
clk_div2 at SS on s13) and twice that for hold, because the virtual clocks capture at the early
edge for setup and the late edge for hold, while the block's own budgets take the late edge, or
the early edge with the common path's pessimism removed, depending on the path. An output's hold
slack is compared with the flat block's hold slack from the late arrival. A port that is timed
flat but has no arc in the model is a miss.

The timing part was seen to fail on a copy of run s4e's func model at FF whose setup arc of
m2s_req_valid was raised by 25 ps: two misses at that port (model slack 553.7 ps against
573.5 ps flat, in both passes). On the views of run s13 it passed in every mode and corner, with
the following largest differences of the model from the flat block, in ps (the same in both
passes).

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 16 16 12

   * - Mode and corner
     - Inputs
     - Output arrival
     - Output setup
     - Output hold
     - Late-arrival gain in output hold
     - Result
   * - func SS
     - -7.1
     - -2.0
     - -22.1
     - -22.4
     - 32.6
     - passed
   * - func FF
     - -3.7
     - -1.7
     - -14.1
     - -14.2
     - 19.7
     - passed
   * - shift SS
     - 0.0
     - -3.4
     - -13.2
     - -16.7
     - 30.8
     - passed
   * - shift FF
     - 0.0
     - -2.5
     - -7.4
     - -10.5
     - 18.6
     - passed

On run s4e's views func at SS had missed at the late arrivals of 148 outputs launched on
clk_div2 and clk_div4, 11 to 18 ps below the flat block: each table point was timed with
``set_load`` after the SPEF was read, and this OpenSTA then times the port's net without its
extracted wire. ``flow/views.tcl`` now reads the SPEF again at each table point (commit
69ee4bb), and the worst output arrival difference at func SS is -2.0 ps on s13, as on s12
(-1.8 ps on s6 and s8). The late-arrival gain is how much the model's late delay overstates the
hold slack of an output, which the top must cover with its early derate or hold margin.

Estimates and open items
========================

The SRAM macros have a single typical timing view, used at both corners with a 10% derate, and
their power is an assumed 3 mW each. Every figure that rests on them, the IR drop above and the
timing of the paths into and out of the macros, is an estimate.

RTL 558595c is signed off on run s13's final database: its sign-off run (``--record``, at
commit 336cf6e) gave SIGNOFF PASS with 28 checks passed, among them setup +15.0 ps at SS, hold
+5.0 ps func and shift at FF, no pin over the slew limit, clock pin slew 48.1 ps at TT, IR drop
(1.45% worst rail), the rtl proof of the final netlist and every goal (runs/s13.rst). On that
database the project's clock report, crossing report and ``make check-views`` passed in every
mode and corner. Its release run has not been made, so the released views are still release
1.0's (tag ``v1.0``, run s8, signed off by the release run s8c).

Release 1.0's RTL has four defects that the interface specification no longer describes (with
TRACKER_DEPTH 384 the entry finder handed out entries past the tracker, the poison bound was
missed at sustained line rate, reads could go unpoisoned after CREDITS 0 at a media-link exit,
and STATUS counted writes until their completion). The RTL of run s13 repairs them, and the
present RTL keeps those repairs.
