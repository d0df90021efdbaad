===============================
Brotula-VMA integration notes
===============================

``brotula_vma`` is a hard block of about 191 x 229 um of core, with the CXL controller on its
west side, the persistent-media controller on its east side, and registers, clocks, resets and
test on its south side. These notes list what the chip top must provide and keep. Port
behaviour and timing rules are in the interface specification (``interface.rst``).

Clocks and phase outputs
========================

The top supplies clk_core at 850 MHz and scan_clk at 200 MHz, both on the south edge.
scan_clk is used only in shift, with test_mode and scan_enable at 1. In func both are 0, and the
top ties scan_clk low outside scan test. The func constraints hold it at 0.

clk_div2 and clk_div4 are made inside the block and are not brought out. The media controller
and the AXI master run on the top's clk_core and take their divided edges from div2_phase and
div4_phase. Each phase output is high in the clk_core cycle that ends in a rising edge of its
divided clock, and is used as the clock enable of the neighbour's flops at the next clk_core
edge. The neighbour's flops on media_wr, media_rd and AXI then move every second core edge, and
those on media_cmd and media_cpl every fourth, exactly at the block's divided edges.

At the top these paths run between the block's divided clocks and enabled clk_core flops. The
top times them with a multicycle of 2 (clk_div2 ports) or 4 (clk_div4 ports) on clk_core,
since the enable from the phase output allows a capture only at the divided edges. The port
budgets below assume that relation.

Resets
======

All four resets are asynchronous and active low, and clk_core must run while any of them is
asserted.

1. At power-on, assert all four together.
2. Release rst_clkdiv_n first.
3. Release rst_core_n, rst_div2_n and rst_div4_n, in any order, at least 16 clk_core cycles
   later.

rst_clkdiv_n is not asserted again after power-on. rst_core_n resets the whole block, and the
media controller must be reset with it. rst_div2_n and rst_div4_n each reset the media link,
and the media controller's port must be reset with either of them. A media-link reset pulse
must last at least 8 clk_core cycles. The register file keeps its contents through a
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
every output to see a load of 10 fF. The top must stay within these.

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

Routing over the block
======================

The block routes signals on M2 to M7 and keeps every third M7 track free over its whole area
for the top's channel feeds to the CXL controller. The kept tracks are those with index 0
modulo 3 on the M7 grid counted from the block's origin, at x = 0.016 + 0.192 k um, about 990
tracks. The LEF leaves them unobstructed. M8 and M9 carry the block's power mesh and are not
available to the top over the block.

Power
=====

The block's power pins are its VDD and VSS straps on M9. The top connects to them on M9 or from
the layer above.

The block holds its static IR drop within 3% per rail, measured from its M9 pins with 3 mW in
each of its 12 SRAM macros. The top's drop from the supply to those pins adds to the block's,
so the chip's IR budget must be shared out between the two levels, with the block's share
being that 3%.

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

The Makefile builds these views from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - Layout of the block.
   * - LEF
     - Abstract with pins, obstructions and the kept M7 tracks.
   * - Liberty
     - Timing views at SS and FF.
   * - Netlist
     - Verilog netlist after routing.
   * - SPEF
     - Extracted parasitics at SS and FF.
   * - SDC
     - Constraints for func and shift.
