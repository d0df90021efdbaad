====================================================
s2: clock tree and first global route (not routed)
====================================================

Run s2 continued from its placed database (RTL 687c83d) through the clock tree and a global
route. Detailed routing was not started: the global route overflowed and the tree misses its
insertion targets at SS.

Hold repair with both corners loaded. With SS and FF in one session the divided clocks' FF hold
took the SS latency up to the divider, so the first tree run repaired false hold misses with
21,071 buffers and left setup at -132.9 ps. Hold is now repaired in a session with only FF
loaded (``flow/hold_repair.tcl``), which took 11,497 buffers, close to the five per SRAM input
that the plan expected, since every fakeram input needs about 50 ps of hold.

.. list-table::
   :header-rows: 1

   * - After the tree
     - First run (two corners)
     - Second run (FF alone for hold)
   * - Hold buffers
     - 21,071
     - 11,497
   * - Setup WNS at SS (ps)
     - -132.9
     - +10.1
   * - Hold WNS at FF (ps)
     - met
     - +12.0
   * - Cells
     - about 124,000
     - 114,488

Clock tree at SS, from ``scripts/clock_report.tcl`` with one corner loaded::

    clock        sinks    min ps   mean ps    max ps   skew ps   limit  result
    clk_core     14567     356.7     371.3     426.6      69.9  350/80  MISSED
    clk_div2      1728     432.8     451.0     485.6      52.8  420/80  MISSED
    clk_div4       296     373.8     384.9     408.3      34.6  420/80     met
    clk_core to clk_div2   4441       57.3      120.3      120.3  MISSED
    clk_div2 to clk_core   7512     -103.1      -42.6      103.1  MISSED

Everything is met at FF (clk_core at most 284 ps, clk_div2 300, skews 61 and 40). The core
tree is seven levels of BUFx12 in LVT at about 37 ps a level at SS, and the divided clocks
spend about 150 ps in the divider flop, its buffer and the test mux before their five-level
trees, so clk_div2 arrives about 80 ps after clk_core. The tree also showed the divider flops at
65 ps and the core's registers at 395 ps, with a 349 ps hold path from the divider into the
edge-next flops; the RTL now keeps the divider's outputs off the core tree.

Crossing groups in func mode are all met at SS and FF after repair (tightest: clk_core to
clk_div2 hold +12.9 ps at FF). There is no exception among the three clocks.

Global route (5-iteration probe on the tree database, placement parasitics)::

    read pair 0 channel: 209 overflowing gcells, overflow 314
    read pair 1 channel: 589 overflowing gcells, overflow 1505
    whole die: 1791 overflowing gcells, overflow 3228
    read pair 1 channel mouth: 640 net crossings on 884 vertical tracks (72%)

The channel mouths carry 69% to 78% of their vertical tracks, as the specification's
derivation expects, but the placer fills the 15 um channels themselves with logic, and the
read buffer's east channel overflows inside. At a layer adjustment of 0.10 the overflow fell to
366. The full 50-iteration route had not finished after 48 minutes and was stopped. The next
run keeps the placer out of the pair channels and moves the clock trees to faster cells.
