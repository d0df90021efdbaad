=========================================================
s3: pair channel blockages, SLVT clock tree, global route
=========================================================

Run s3 took RTL 07d0170 from synthesis through the clock tree and global route at 6 threads,
with the clock tree scripts tried on the side from the same placed database. It decided four
things: partial blockages over the buffer pair channels during global placement, lighter
global-route layer adjustments on M4 to M7, SLVT clock cells with a buffer of its own for each
SRAM clock pin, and delay cells for hold.

Channels
--------

The s2 congestion report put 1,505 of its 3,228 overflows in the east read-buffer channel, but
the channels were not full: 21% to 32% of their area held cells. The nets in the overflowing
gcells were the problem::

    9256 netN                                   (repair buffers)
    2155 u_core.u_read_buffer.eN_data[]
    1098 u_core.u_read_buffer.g_macro[].u_rb.rdata[]

    net17349: DRV place17349(BUFx10) @154,31 LOADS 1: g_macro[0].u_rb.u_macro @36,2

The read buffer's write-data stage flops and the buffers that repair put on their nets sat in
the east channel and drove the west pair's macros across RB1 and RB2, while the west channel
held the read mux of all four macros, so about 1,000 nets ran between the two channels through
the east one. None of that logic has a pin on the east pair.

Global placement now sees a partial blockage of 15% density over each of the four pair
channels (``flow/place_global.tcl``). The blockages are removed before the stage is saved, so
that legalisation, the clock tree and hold repair still place cells beside the macro pins.
After global placement the channels held 5% to 7% of their area in cells.

The layer adjustment stays at 0.25 on M2 and M3 and is 0.15 on M4 to M7. Five-iteration probes
on the placed s3 database, before the clock tree:

.. list-table::
   :header-rows: 1

   * - Adjustment
     - Overflow
     - Read pair 0 channel
     - Read pair 1 channel
   * - 0.25 on M2 to M7
     - 60
     - 25
     - 5
   * - 0.25 on M2 and M3, 0.15 on M4 to M7
     - 5
     - 2
     - 0

The stage's own global route on the clock tree database converged after 10 of its 15 extra
iterations, with no overflow anywhere (``channels.rpt``)::

    read pair 0 channel mouth: 624 net crossings on 884 vertical tracks (71%)
    read pair 1 channel mouth: 620 net crossings on 884 vertical tracks (70%)
    whole die: 0 overflowing gcells, overflow 0

It still took 14 minutes (GRT-0303: 00:13:59), most of it in the last iteration. Extra
iterations are now capped at 15, against 50 before, which ran 48 minutes on s2 without
finishing.

Repair on the routed estimates then stopped the first stage run in legalisation::

    [INFO DPL-0034] Detailed placement failed on the following 5 instances:
    [INFO DPL-0035]  wire25937
    [ERROR DPL-0036] Detailed placement failed.

These long-wire buffers from ``repair_design`` landed over macros, out of the legaliser's
default search. ``detailed_placement`` in ``flow/route_global.tcl`` now searches up to
``-max_displacement {1000 200}``, and the rerun from the same tree database passed.

Hold
----

Hold repair (FF alone) may use the HB delay cells, which the ``*xp*`` pattern in DONT_USE bars
elsewhere. It took 5,641 buffers instead of 11,497, and the tree database has 107,519 cells
against 114,488.

Clock tree
----------

Clock buffers, the root driver and the cells of the divider path are SLVT. The core tree keeps
seven levels of BUFx12, and its mean insertion at SS fell from 371 to 323 ps on the s2
placement. SLVT is 0.8% of all cells.

Two tree steps changed after the first s3 tree:

- SRAM clock pins. A fakeram clock pin loads 25 fF, like fifty register clock pins. On the
  nearest leaf it made the write-buffer macros 372 and 377 ps at SS with the SLVT tree. Each
  macro clock pin now has a BUFx12 of its own beside the pin, fed from the nearest tree net
  about one level above the leaves.
- Divider taps. With both corners loaded, a divided clock takes its latency up to the divider
  from FF at SS too, which read it about 30 ps early, and the taps were lined up on the means of
  all registers. clk_div4 then went one level down the core tree and came 50 to 100 ps after clk_core
  at its crossings. The tap is now chosen from the mean skew over the crossing paths,
  corrected by the divider clock pin's SS less FF latency, and a divider stays on the root net
  when no tap comes nearer.

``scripts/clock_report.tcl``, one corner a session, placement parasitics. The flow's s3 tree
database has the first s3 tree; the last column is the current ``flow/cts.tcl`` on the same
placed database, before setup and hold repair (they leave the clock nets alone).

.. list-table::
   :header-rows: 1

   * - At SS (ps)
     - s2 (LVT)
     - s3 tree database
     - Current script
   * - clk_core insertion, max
     - 426.6
     - 356.6
     - 346.2
   * - clk_core skew
     - 69.9
     - 36.2
     - 30.7
   * - clk_div2 insertion, max
     - 485.6
     - 409.4
     - 411.4
   * - clk_div4 insertion, max
     - 408.3
     - 437.7
     - 358.5
   * - clk_core to clk_div2 at crossings
     - 57.3 to 120.3
     - 24.4 to 75.4
     - 31.6 to 82.2
   * - clk_div2 to clk_core at crossings
     - -103.1 to -42.6
     - -59.0 to -1.4
     - -70.0 to -8.2
   * - clk_core to clk_div4 at crossings
     - -10.6 to 20.1
     - 50.4 to 78.3
     - -18.8 to 6.5
   * - clk_div4 to clk_core at crossings
     - -23.2 to -1.7
     - -99.3 to -51.5
     - -25.4 to 17.6

At FF every target is met with both trees (current script: clk_core at most 240.8 ps,
clk_div2 281.9, clk_div4 240.5, crossing skew at most 60.7 ps).

With the current script one target is still missed at SS: clk_core to clk_div2 at crossing
registers, 82.2 ps against 80. clk_div2 comes about 43 ps after clk_core at its crossings with
its divider on the root net already, so no tap can move it earlier. What is left is the divider
path itself, or a later clock on the core-side crossing registers.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - Detailed placement
     - 101,130
     - +10.0 (-8.6 before repair)
     - +9.6
   * - Clock tree
     - 107,519
     - +12.1 (-26.3 before repair)
     - +14.7 (FF alone)
   * - Global route
     - 107,693
     - +8.9 (-31.6 before repair)
     - not checked (see below)

The global-route stage reads hold with both corners loaded, which the clock tree stage found
pessimistic for the divided clocks. It reads -91.6 ps at FF and -22.3 ps at SS. Hold was not
checked with one corner on the global-route database.

Not run or not checked here: the crossing-group report, the check-placed and floorplan gates on
this placement, and ``signoff run --early``. The route_global stage was rerun by hand from the
tree database after the legaliser fix, so its ``inputs.sha`` is stale, and a ``make`` of a later
stage will redo the clock tree with the current script first. Detailed routing was started by hand
on this global-route database at 7 threads (``flow/route_detail.tcl`` first had to drop the
router's own layer options, DRT-0509). Pin access took 4 minutes, and the first iteration had
10,071 violations at 30% after 5 minutes, with the run still going.
