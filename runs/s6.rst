===============================================
Run s6: clean build for release 1.0 (issue 9)
===============================================

Run s6 is the first run built from a clean clone of the repository into an empty build folder
(``/var/cache/brotula/rel``), RTL a43f4d3. Every stage was built there once, in order, at 8
threads. Stages ran as the commits below landed, each started only once its inputs were
committed, and make's content hashes confirm that no stage's inputs differ from the release
commit's. It carries what s5 left open:

- synthesis keeps each tracker entry's register names (commit 6102958), for sign-off's rtl
  check;
- the dividers hang on a clock buffer of their own, so that the clock root net feeds only
  buffers and is routed on the clock layers (commit aa15349, the double-width rule of that
  commit taken out again in 9202d70);
- the core mux's clock-input buffers alone move to the clk_core pin, and the test_mode buffer
  stays where repair put it (commit 2acb138);
- the ECO has no crossing-skew round (commit 76602c1);
- the divided clocks' output tables of the views are timed with the SPEF read at each load
  point (commit 69ee4bb);
- the bench catches two more mutants (commit d3fee60).

Register names
==============

On s5, sign-off's rtl check matched no partner for 1,566 RTL registers, and 1,536 of them were
the tracker's entry states. ``opt_mem_widen``, inside Yosys's coarse script, had folded the
512 three-bit entries of ``u_core.u_tracker.u_state.state`` into two words of 768 bits, and
their flops were named ``state[0][k]`` and ``state[1][k]`` where the RTL has ``state[e][b]``.
The synthesis script now runs the coarse script's passes itself without that pass. A run on
``vma_entry_state`` alone gave 1,536 flops named ``state[e][b]``, and the whole design's
synthesis gave 93,271 cells (s5: 92,993).

Clock root
==========

On s5 the clock root net ran from the strong buffer at the clk_core pin to the centre of the
die, where the two divider flops and the test clock chains take their clock beside the core
tree's first buffer. Since it reached two register clock pins, the global router treated it as
a leaf net and gave it the signal layers: the routed net ran 40 um on M2 and M3 (3.2 kohm,
19 fF in the SPEF), and the dividers saw 80.6 ps of clock slew at TT against sign-off's 60.

We tried three ways of fixing it on s6's placement, each through the clock tree stage:

.. list-table::
   :header-rows: 1

   * - Variant
     - clk_div2 after clk_core at the crossings (ps, stage estimate)
     - Latest clk_core sink (ps)
     - Kept
   * - dividers on the root net, as on s5
     - 53.3
     - 347.6
     - no, the slew stays
   * - dividers on their own buffer, fed from the root net
     - 82.4, 62.6 after one core trunk buffer
     - 323.8, 343.6 after it
     - yes
   * - dividers on their own buffer, fed from the core mux's output
     - 43.6
     - 359.1
     - no, over the stage's 355 ps bound for the insertion limit

In each variant the latest core sink and the crossing gap add up to about 401 to 406 ps. The
divided clocks pay about 113 ps at SS for the divider flop, its clock buffer and mux before
their trees, so the core tree can be made later only up to its insertion limit. The second
variant fixes the slew with the insertion inside its limit, and leaves the crossing gap as the
figure that this trade-off spends.

A double-width, double-spacing rule on the root net was also tried at global routing. On s5's
tree database, with the dividers still on the net, it only moved the whole route onto M2 and M3
(the rule does not change a leaf net's layers). With the dividers' buffer in place the route ran on M4 to M6 anyway, and
with the rule detailed routing stayed in its set-up at 40 GB for 37 minutes (21 GB for the
whole stage on s5), so the rule was taken out.

Run s4's record already had the divider path and the mux beside the clock root 33 ps later at
the crossings, so that variant was not built again.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synth
     - 176
     - 93,271 cells (s5: 92,993), tracker entries named ``state[e][b]``
   * - cts
     - 818
     - 102,104 cells, 56.0%; one core trunk buffer; hold buffers 6,095 func at FF and 298 shift
       (s5: 6,097 and 637); tree clock pin slew at most 44.5 ps at SS (estimate)
   * - route_global
     - 480
     - no overflow; root net guides on M4 to M7; setup +6.4 ps at SS after repair
   * - route_detail
     - 2,962
     - 0 violations

The clock tree stage's own summary at SS (FF in brackets): clk_core sinks 314.5 to 343.6 ps
(215.7 to 241.3), clk_div2 326.5 to 377.4 ps (282.0 to 313.2), clk_div4 309.2 to 342.2 ps
(257.1 to 286.1). The divided clocks' SS figures carry the FF latency up to their dividers in
this two-corner session, so they read early.

ECO
===

The first ECO round (func at SS: slew, then setup) stopped in its reroute three times, each
time with DRT-1231 on the same pin, the scan-enable pin of an untouched flop
(``u_core.u_host_in.u_beats.storage[0][71]``), after which the router ended the session at
about 40% of its first pass. Before its edits the round read 0 slew and capacitance violations
and setup -15.6 ps at SS on the routed wires, at tracker entry states
(``u_core.u_tracker.u_state.state[480][2]``); it added 77 cells.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1 (flow 9202d70)
     - none; 163 nets rerouted
     - DRT-1231, session ended
   * - 2 (ac47fea)
     - on DRT-1231 the nets of the pin's cell lose their wires and the route runs again
     - the router ends the session itself, so the retry never ran
   * - 3 (dd53d0c)
     - the nets of every cell within 1 um of a changed one are rerouted too (419 nets)
     - DRT-1231 on the same pin, session ended

Attempt 3's conclusion, that the pin's access was lost to the new cells, was wrong. The round's
database just before its reroute was saved outside the repository and read:

- pin access on it, on the same database with every wire taken away, and on the routed database
  of detailed routing gives the same access points for the flop's pins, so the pin's access is
  not lost;
- the flop's scan-enable pin (SDFHx1, MX, at 14.742, 212.490 um) has an M2 shape from 14.953 to
  15.971 um; every one of its access points lies left of x = 15.960 um, and its net's wire, kept
  from detailed routing, ends on the M2 shape at (15.960, 212.715) um;
- x = 15.960 um is gcell 28, a boundary of the router's offset-0 worker grid (seven gcells of
  0.570 um). When the database holds wires, the router runs its first three passes in
  incremental mode on grids offset by 0, -2 and -5 gcells, and a worker takes a pin as a
  terminal wherever a kept wire end or via lies on it inside its box; it then needs one of the
  pin's access points in that box and, with none, ends the session with DRT-1231
  (``FlexDRWorker::initNet_term_helper`` in the router's source). Detailed routing itself never
  met this, because its first pass routes from guides alone and its later passes at offset 0
  only visit workers with violations;
- a fresh session that reads the saved database and runs the same detailed route stops with
  DRT-1231 on the same pin at the same point, so the cause lies in the database, not in the
  round's session.

Fix (commit fa9dede, ``flow/eco_access.tcl``): before the reroute, the round lists every routed
net that has a wire end or via on a pin in a worker of the three incremental grids that holds
none of the pin's access points, writes the list to its report and takes those wires away, so
that the router routes them again from their guides. On the saved database this finds 23 nets,
all at scan-enable or scan-in pins of SDFH flops but one flop data pin, the failing net
among them. A fresh session on that database with those 23 wires taken away routed the round
to 0 violations (5,205 after the first pass, 0 after the seventh). The 1 um neighbour reroute
of attempt 3 was taken out.

The ECO stage then ran whole on s6 (flow 2a4439f, 4,043 s at 8 threads), its three rounds each
on its own extracted SPEF:

.. list-table::
   :header-rows: 1

   * - Round
     - Before (routed)
     - Cells added
     - Nets rerouted (changed cells / off-access)
     - Router violations, first pass to last
     - After (rerouted, extracted)
   * - func SS: slew, setup
     - 0 slew, 0 capacitance; setup -15.6 ps
     - 77
     - 163 / 23
     - 3,683 to 0
     - 0 slew, 0 capacitance; setup +22.7 ps
   * - func FF: hold
     - hold -0.9 ps
     - 1
     - 2 / 9
     - 57 to 0
     - hold +5.3 ps
   * - shift SS and FF: hold
     - hold -4.9 ps
     - 11
     - 22 / 9
     - 151 to 0
     - hold +5.3 ps

Fill took 33 s and the final stage 225 s; the final database has 108,874 cells (57.4%
utilisation).

Own scripts on the final database
=================================

``make -j 3 signoff THREADS=4 SIGNOFF_FLAGS=--record`` in the clean clone (flow 2a4439f) built
the views, then ran ``make reports``, ``make fourstate`` and ``make scan-sim`` on the final
database and SPEF before the sign-off command. From ``clock_ss.rpt``::

    clock        sinks    min ps   mean ps    max ps   skew ps   limit  result
    clk_core     14561     310.1     323.8     348.3      38.2  350/80     met
    clk_div2      1728     349.4     385.2     400.2      50.8  420/80     met
    clk_div4       296     331.0     338.8     362.2      31.2  420/80     met

    crossing              paths     min ps     max ps   worst ps  result
    clk_core to clk_div2   4790       30.6       84.3       84.3  MISSED
    clk_div2 to clk_core   7428      -82.0      -20.7       82.0  MISSED
    clk_core to clk_div4    474       -0.8       28.9       28.9     met
    clk_div4 to clk_core    166      -32.2       -1.7       32.2     met

    clk_core to clk_div2, skew 84.3 ps
      launch      311.6 ps  u_core.u_counters.count_link_resets[22]$_SDFFE_PP0P_
      capture     395.9 ps  u_regs.axi_rdata[22]$_SDFFCE_PN0P_
    clk_div2 to clk_core, skew -82.0 ps
      launch      392.6 ps  u_regs.deadline[26]$_SDFFE_PP0P_
      capture     310.6 ps  u_core.deadline_q[26]$_DFF_P_

At FF every target is met (clk_core 214.1 to 246.2 ps; skews 32.1 / 43.3 / 27.4 ps; crossings
58.7 / 56.3 / 17.8 / 14.6 ps). Against s5, clk_core's insertion at SS went from 360.8 to
348.3 ps (the ECO has no skew round any more) and the clk_core to clk_div2 crossing skew from
75.0 to 84.3 ps: the clk_div2 tree's latest register moved from 380.9 to 400.2 ps. Both worst
crossings are between the register file on clk_div2 and early clk_core registers (the counters'
published copies and the deadline copy) at 310 to 312 ps. This is the trade-off of the clock
root section above: the dividers' own clock buffer closed their clock pin slew, and the crossing
gap grew. The item is open in signoff/pending (crossing_skew).

The crossing report met every group in both modes at both corners (worst hold 60.7 ps func SS,
7.0 ps func FF, 48.7 ps shift SS, 9.4 ps shift FF, between the trees; no exception between the
trees). Its run printed "(none written)" as the reason of func mode's cut of the two divided
muxes, although func.sdc gives one: the timer writes the one command that names both cells as a
command per cell, which the script did not match to the SDC line. The script now matches each
object of such a command and counts an exception or cut without a written reason as a miss
(commit 964f59a; seen to fail on a copy of func.sdc without that comment).

``check_floorplan`` on the routed database: all targets met. The four-state simulation passes
(24 control outputs known in 1,676 samples); the scan shift simulation of the final netlist
passes on all 16 chains (1,853 shift cycles). Cell mix: 16,575 flops, 81,450 logic cells,
7,401 hold buffers, 2,162 port buffers, 792 clock tree cells, 494 other repair buffers;
utilisation 57.4%; SLVT 0.9% (1,024 of 108,874 cells).

Sign-off run
============

``signoff run signoff/brotula_vma.toml --record -j 3`` (from ``make signoff``), 6,625 s for its
longest check (rtl); peak memory of the whole run 42.4 GB (the command's own process 30.4 GB,
read_slang 14.9 GB). The clone lay outside the folder that holds the specification's lock, so
the lock check said N/A (it found no lock beside the clone); the release run has to be made from a
checkout beside the lock. Its last line::

    SIGNOFF FAIL brotula_vma (not signed off): 23 passed; failed: rtl, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - s5
     - s6
   * - rtl
     - 1,566 RTL registers found no partner
     - every item proved: 1,101 of 1,101 outputs, 16,643 of 16,643 registers' next states,
       clocks and resets, 2,484 of 2,484 macro inputs; failed only on the three pending rows
       that this closes
   * - clocks
     - 80.6 ps at TT on the two divider flops
     - every clock pin within 55.3 ps at TT (16,575 pins), every port skew met; failed only on
       the two stale pending rows
   * - electrical
     - 3 pins over at SS
     - 0 pins over in every mode and corner (worst 306.2 ps at the div4 mux's A2 at SS);
       failed only on the two stale pending rows
   * - slack
     - setup +6.1 ps, hold +4.9 ps
     - setup +22.7 ps at SS (u_core.u_watchdog.queue_read[1] to the tracker entry state
       state[480][2]); func hold +5.3 ps at FF; shift hold at FF -0.34 ps, 2 of 35,472
       endpoints by 0.59 ps in all, both input ports to clk_div2-tree registers
       (axi_araddr[6] to u_regs.ar_addr_q[6]); the ECO's shift round read +5.45 ps on that
       path after its reroute
   * - ir
     - 1.14% VDD, 1.29% VSS
     - 1.14% VDD (7.97 mV at timestamp macro 0), 1.26% VSS (8.81 mV);
       `drop map <ir_drop_s6.png>`__ (scripts/ir_map.py on the check's own files)
   * - goals
     - 5 of 5
     - 5 of 5 (die 55,987 um2, read return 8 cycles, poison 505 cycles)

drc, lvs, routing, grid, equiv, gatesim (24 of 24), bench (15 of 15), coverage, mutants,
crossings, exceptions, sdc, constrained, corners, macros, placement, parasitics, power
(108.95 mW), design, structure and size pass. runs/signoff.csv holds this run's 17 figures.
The shift hold miss was read again outside sign-off: a session at FF alone with the shift SDC
gives -0.34 ps on this path on the final database and on the ECO stage's output database, with
the final SPEF and with an extraction of its own (the data arrives at 307.69 ps, the clk_div2
capture register at 296.7 ps plus 11.4 ps of uncertainty and hold time); with SS and FF loaded
together, as the shift round loads them, it gives -0.15 ps. The round itself had read +5.45 ps
after its reroute, on parasitics extracted in the session that had just routed. Its judgement
therefore reads about 5.6 ps high, more than its 5 ps hold margin; the row in signoff/pending
gives the next step.

The cause was then found: each round read its constraints before its SPEF. The constraints
take each clock's port reference at the register nearest its mean arrival, found when the SDC
is read (sign-off's ``at_mean_arrival``), so with no wires loaded the round took
u_clock_reset.div4_rst as scan_clk's reference, whose routed arrival at FF is 226.0 ps, where
sign-off (which reads the SPEF first) takes u_core.u_read_buffer.d1_data[26] at 221.6 ps. A
session that reads them in the round's order gives +4.04 ps on the path (and the round alone
at FF on the ECO's output, +4.0 ps). The rounds now read the SPEF first (commit 23c2217). Tried on
the ECO stage's output database as a shift round at FF alone (outside the flow, a trial only),
the round then reads -0.3 ps, as sign-off does, before its repair. It added 36 cells,
rerouted to 0 violations (315 after the first pass) and read +5.0 ps after. A session of its
own on that trial database, with a fresh extraction read before the SDC as sign-off reads them,
takes d1_data[26] as the reference and gives shift hold +5.03 ps at FF (worst
u_media_data.rd_in_data[434]). The flow's ECO stage with this fix has not yet been rerun, and no
sign-off run has judged it.

So the pending rows that this run made stale are gone, and two items stay open: shift hold at
FF by 0.34 ps and the crossing skew at SS (84.3 ps).

Mutants
=======

Sign-off's mutants check on s5 passed its bars with four survivors. Each mutation was applied by
hand to a scratch copy of the RTL and run on the bench (Verilator, the sign-off bench's flags):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test caught it
     - Now
   * - vma_regs.sv:94, ``ar_valid_q`` inverted in ``ar_taken``
     - the AXI master held araddr after the handshake, so a late answer still read the right
       register, and no rule watched arready while a read waited for its R response
     - caught in every run: the master moves its pins after each handshake, and the port rules
       fail arready or awready while a read or write waits for its response
   * - vma_core.sv:479, ``u_replay.quiet`` stuck at 1
     - it changes only when the replay starts, and no test looked at that
     - caught by +test=watchdog: after a link reset with poisons waiting behind a stalled DRS,
       Req and RwD ready must stay low for 600 cycles
   * - vma_entry_state.sv:123, an expired read's next state with a return in the same cycle
     - a read return and the poison tag read take the same tracker macro port, so the two never
       meet on one entry (design review M-2)
     - survives; no test can reach it
   * - vma_core.sv:356, ``~walk_push_write`` stuck at 1
     - the replay pushes writes only while the host side is closed, so push_b is never valid
       then (0 overlaps in up to 336 replay write pushes a run, counted by a probe)
     - survives; no test can reach it

The bench passes on the RTL with the new checks (sign-off bench, 15 of 15). Sign-off's own
mutants, gatesim and coverage checks with the new bench run in s6's sign-off run. The two
unreachable cases rest on reading the RTL and on the probe, not on a proof.
