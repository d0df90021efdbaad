=====================================================
Run s5, clock tree stage: the clk_div2 tree and test clock
=====================================================

Run s4's routed tree missed two of the specification's clock targets at SS: clk_div2 skew
85.8 ps and the clk_core to clk_div2 crossing skew 94.7 ps (run s4n, scripts/clock_report.tcl),
and the shift-mode crossing paths missed hold because scan_clk reached the clk_div2 tree 57 ps
after the clk_core tree at FF. This record covers how we read the tree, what we tried at the
tree stage, and what went into ``flow/cts.tcl`` (commit 0c593f0) and the RTL (commit a43f4d3).

Reading the tree
================

Every figure below is the stage's own estimate (placement parasitics, clock wires at M5's
resistance), at SS unless marked. In the two-corner session the divided clocks carry the FF
corner's latency up to their dividers, so their absolute SS figures read early; the crossing
gap that the stage prints corrects for that, and the comparisons between variants hold.

The 1,728 clk_div2 sinks are 1,563 media data registers in a strip along the east edge and 146
register-file flops (u_regs) plus a few synchronizers in the south-west. The builder spans one
H-tree over the whole die for them, so its level-3 buffers drive long wires to sparse leaves.
One full clock path at SS alone (run s4's tree, ``report_checks -format full_clock_expanded``)
showed where the time goes::

    clock_root_buffer20601/Y (BUFx16f)            51.0
    u_clock_reset.divider_div2/CLK                66.2   slew 82.7 at the end of the root wire
    u_clock_reset.divider_div2/QN                132.1
    u_clock_reset.u_div2_buf.u_cell/Y (BUFx12)   164.0
    u_clock_reset.u_div2_mux.u_cell/Y (AO22x2)   190.4
    clkbuf_0 .. clkbuf_3_0_0_clk_div2_tree/Y     299.2   four levels of about 29 ps
    clkbuf_leaf_65_clk_div2_tree/Y               388.4   14 loads 124 um from its parent

against 346.5 ps at a clk_core leaf. The divided tree pays about 125 ps for the divider flop,
its inverter, clock buffer and mux, and its far leaves take 71 to 89 ps in the last stage where
the core's take about 35. The stage put the divider on the root net and still read clk_div2
43.6 ps after clk_core at the crossing registers; no tap can make a divided clock earlier.

Variants on run s4's placement
==============================

Each variant ran the stage's tree steps on s4's placed database (scripts outside the
repository, under the machine's cache folder). Skew is the spread of the clk_div2 sinks.

.. list-table::
   :header-rows: 1

   * - Variant
     - clk_div2 after clk_core at crossings (ps)
     - clk_div2 skew SS / FF (ps)
     - Kept
   * - s4's stage as committed
     - 43.6
     - 87.8 / 72.1
     - baseline
   * - ``-balance_levels``
     - 43.6
     - 87.8 / 72.1
     - no, no change
   * - clusters of 20 within 40 um
     - 47.9
     - 87.9 / 71.0
     - no
   * - ``-distance_between_buffers 40``
     - 39.3
     - 88.7 / 72.6
     - no
   * - divider, inverter, buffer and mux beside the clock root
     - 76.3
     - 87.8 / 72.1
     - no, the mux then drives the long trunk
   * - divider path only beside the root
     - 63.9
     - 66.3 / 48.9
     - no, its buffer drives a 150 um wire
   * - clk_div2 tree buffers BUFx16f
     - 28.5
     - 87.1 / 78.5
     - yes
   * - clk_div2 tree buffers BUFx24
     - 42.8
     - 87.3 / 78.9
     - no
   * - BUFx16f, far sinks, leaf balancing
     - 31.2
     - 66.3 / 48.9 (2nd to 98th percentile 23 ps)
     - yes
   * - a buffer beside the divider flops (sharper clock edge)
     - +28 ps later
     -
     - no
   * - all trees BUFx16f and clk_core leaves balanced up to their 95th percentile
     - 62.6 before the trunk delay
     - clk_core spread unchanged
     - no, it moved the SRAM taps 100 to 200 um away and gave 9,686 hold buffers

The second OpenROAD call of ``clock_tree_synthesis`` in one session, which would have let the
clk_div2 tree take its own settings, stopped with CTS-0065.

What the stage now does
=======================

After the builder, the clk_div2 tree's buffers go a size up (BUFx16f). Register clock pins more
than 45 um from their leaf buffer get a buffer of the tree's kind among them, fed from the
leaf's input net: on s5's placement these were three clk_div4 synchronizers, a clk_div2 sink
and three core sinks (run s4n's clock slew miss at TT came from the first). clk_div2's leaves
are balanced to their median in two rounds. After the SRAM and divider taps, buffers go in
front of the core tree's top buffer while clk_div2 is more than 10 ps after clk_core at the
crossings and the latest core sink stays under about 355 ps at SS, the estimate that keeps the
routed tree inside its 350 ps insertion limit. On s5's placement the latest core sink was
already at 342 ps, so no trunk buffer went in.

The divided muxes' test inputs now take the core tree (RTL change, reviewed in the design
review's clock entry section). The stage takes them off the root net before the builder and
feeds each from its divider's net through a chain of SLVT buffers beside the divider's clock
buffer, grown until the chain's delay at SS reaches the divider path's and kept at the length
that matches SS and FF best. On s5's placement four stages were kept for each::

    clk_div2 test chain of 4: ss functional 121.2 test 113.4 ps ff functional 73.9 test 75.9 ps
    clk_div4 test chain of 4: ss functional 125.5 test 119.9 ps ff functional 78.8 test 81.8 ps

so in shift each divided tree sees scan_clk within 8 ps of its func relation at SS and 3 ps at
FF, where run s4 had it 57 ps apart at FF.

Results at the tree stage
=========================

Run s5's placement (RTL a43f4d3), the stage's own summary lines, SS with FF in brackets:

.. list-table::
   :header-rows: 1

   * - Figure
     - s5, first stage (s4's steps)
     - s5, committed stage
   * - clk_core sinks (ps)
     - 301.5 to 334.8 (201.8 to 227.1)
     - 310.9 to 344.1 (211.0 to 236.2)
   * - clk_div2 sinks (ps)
     - 330.7 to 381.7 (279.6 to 314.9)
     - 297.8 to 350.3 (250.5 to 302.7)
   * - clk_div2 2nd to 98th percentile (ps)
     - 331.9 to 373.5
     - 318.1 to 349.5
   * - clk_div4 sinks (ps)
     - 273.5 to 312.2
     - 263.4 to 302.2
   * - clk_div2 after clk_core at the crossings (ps)
     - 37.0
     - 19.3
   * - worst register clock pin slew (ps)
     - 44.6
     - 63.7 (the divider flops on the root net)
   * - hold buffers, func at FF / shift
     - 6,269 / 789
     - 6,097 / 637 (s4: 5,681 / 1,009)

The hold buffers did not fall with the skew. Counted by the pin that each chain of hold cells
drives on the committed stage's database (11,264 hold cells from placement and both tree-stage
sessions): 3,278 drive scan-in pins of the chains, about 6,100 drive logic inputs on data
paths (mostly the enable muxes in front of flops), 601 the write-buffer macros' data inputs and
57 their address and enable inputs. The scan links and the macro inputs need hold whatever the
skew; the data-path share is where the skew shows.

Not yet run: routing and sign-off of this stage; the routed skew and crossing figures will come
from the clock report of the whole run.
