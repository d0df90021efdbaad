=====================================================================
Run s7: clean rebuild on a new machine, crossing-skew edit in the ECO
=====================================================================

Run s7 began as the release run of issue 9: a clean clone of commit 75cb390 beside the
specification's lock, with ``build/`` linked to an empty folder, and ``make final THREADS=8``
followed by ``make -j 3 signoff THREADS=4 SIGNOFF_FLAGS=--record``. The machine had been replaced
since run s6, so no stage of s6 was left to reuse.

Stage times and reproduction
============================

Every stage through detailed routing ran once, in order, at 8 threads. Each result equals run
s6's where s6's record gives the figure, so the flow reproduces at a fixed thread count on a new
machine. The machine's cores are slower: the stages took 1.7 to 2.1 times s6's time.

.. list-table::
   :header-rows: 1

   * - Stage
     - s7 time (s)
     - s6 time (s)
     - s7 result (s6 the same unless given)
   * - synth
     - 328
     - 176
     - 93,271 cells
   * - floorplan, pdn, scan_swap
     - 36, 206, 66
     - 24, 128, 30
     -
   * - place_global, scan_stitch, place_detail
     - 855, 48, 274
     - 495, 34, 177
     -
   * - cts
     - 1,407
     - 818
     - 102,104 cells, 56.0%
   * - route_global
     - 1,143
     - 480
     - setup +6.4 ps at SS after repair, no overflow
   * - route_detail
     - 6,149
     - 2,962
     - 0 violations

At these rates the stages to the routed database take 2.9 hours, the ECO (4,043 s on s6) about
2.2 hours and the sign-off command (6,625 s on s6) about 3.7 hours, which is more than a working
session. The whole sign-off run of issue 9 was therefore not made on this machine; see "Open"
below.

Crossing-skew edit, first try
=============================

Run s6 left 84.3 ps of skew at the clk_core to clk_div2 crossing registers at SS (own clock
report), with the early clk_core crossing registers at 310 to 312 ps and clk_core's latest
register at 348.3 ps. The ECO's func SS round got back its crossing-skew edit (removed after s5),
now bounded by clk_core's insertion limit: a register moves only if its latency plus the move
stays within 345 ps (350 less 5 for the new wires). The move was taken as a fixed 20 ps, the
delay of a lightly loaded BUFx2_ASAP7_75t_R, as on s5.

On s7's routed database the round read 86.1 ps of crossing skew before its edits and put 56
buffers on the clock pins of 472 registers (a first try at a 340 ps bound had left 103 registers
at 320 to 323 ps unmoved, each at most 5.5 ps past the 74 ps aim). After the reroute and a fresh
extraction the round read:

::

    repaired: worst crossing skew 85.7 ps at ss over 12858 paths; latest clk_core register 395.7 ps
    repaired: setup WNS 22.8 ps at ss

A session of its own on the round's output database, at SS with the next round's extracted SPEF,
read the moves: 28 ps for a buffer driving one clock pin (312.2 to 340.3 ps), about 50 ps for 12
pins (308.8 to 361.9 ps) and 65 to 85 ps for 22 to 31 pins (up to 395.7 ps). The BUFx2_R's
delay at SS rises steeply with its load (the kit's table: 26 ps at 1.4 fF, 60 ps at 11.5 fF,
97 ps at 23 fF), and twelve clock pins with their wire load it with 10 to 15 fF. The fixed 20 ps
was wrong by 1.4 to 4 times; this is also how s5's round took clk_core's insertion to 360.8 ps.
The ECO was stopped after that round.

Crossing-skew edit, second try
==============================

The edit now uses a BUFx6f_ASAP7_75t_SL, whose delay at SS changes less with load (15 ps at
2.9 fF, 22 ps at 11.5 fF, 30 ps at 23 fF), gives each buffer at most 16 clock pins (a leaf net
with more is split along x), and estimates each move from the group's load: 16 ps plus 0.75 ps
per fF, the load taken as 0.6 fF a clock pin and 0.15 fF per um of wire, the wire as 1.5 times
the group's half perimeter. A register moves only if its latency plus its group's move stays
within 345 ps and within the room its other crossings leave.

The ECO ran again from the routed database with this edit (flow b4af9e4 in a copy of s7's build
folder, 8 threads). Its func SS round read 86.1 ps before its edits and put 64 buffers on 440
clock pins; 32 registers of the read buffer at 319 to 324 ps stayed where they were, each at
most 5.7 ps past the aim (so at most 79.7 ps), since their group's move would pass the bound.
After the reroute (4,426 router violations after the first pass, 0 after the seventh) and a
fresh extraction:

::

    repaired: 0 slew and 0 capacitance violations at ss
    repaired: worst crossing skew 85.4 ps at ss over 12856 paths; latest clk_core register 348.2 ps
    repaired: setup WNS 22.9 ps at ss

The bound held (clk_core's latest register is the one that was latest before, at 348.2 ps), but
the worst crossing barely moved.

Why the crossing skew stayed: the pairs were incomplete
========================================================

A session of its own on the round's output database listed the worst pairs: every one of them
runs from a counter (``u_core.u_counters.count_*``, ``status_entries``) at 309.5 to 315 ps to
the register file's read data (``u_regs.axi_rdata[*]``) at 390 to 396 ps, and none of those
counters had been moved. The round, like ``scripts/clock_report.tcl``, took the pairs from the
four worst paths of each crossing endpoint (``find_timing_paths -endpoint_path_count 4``).
``axi_rdata[k]`` fans in from bit k of every counter through the read mux, and the timer ranks
those paths by slack, not by launch latency, so the four it returned were not the earliest
launch registers. Each move then brought up other launch registers of the same endpoints, which
had been there all along.

Both scripts now take the crossing endpoints from the timer (the worst path of each) and every
start register of each endpoint's fan-in cone in the other clock (``get_fanin -startpoints_only
-flat``), so every launch and capture pair of a crossing is judged (commit 128680c). On the
round's output database, with the next round's extracted SPEF, the clock report at SS now reads:

::

    crossing              pairs     min ps     max ps   worst ps  result
    clk_core to clk_div2   1775       17.0       86.4       86.4  MISSED
    clk_div2 to clk_core   2165      -78.2      -20.7       78.2     met
    clk_core to clk_div4    237       -0.8       28.9       28.9     met
    clk_div4 to clk_core     82      -32.4       -1.7       32.4     met

      clk_core to clk_div2, skew 86.4 ps
        launch      309.5 ps  u_core.u_counters.count_writes[22]$_SDFFE_PP0P_
        capture     395.9 ps  u_regs.axi_rdata[22]$_SDFFCE_PN0P_

where the four paths an endpoint gave 85.4 ps on the same database. The figures of earlier runs
(s6: 84.3 ps) came from the four-path enumeration and may read low by a few ps in the same way.
The skew edit with complete pairs is not yet run; the clock tree stage's own crossing estimate
(``flow/cts.tcl``) still takes one path an endpoint and was left as it is, since it only reports.

Hold rounds with the SPEF-first fix
===================================

The func FF round read hold +1.5 ps on the routed wires and had nothing to mend. The shift round
(SS and FF) read -10.0 ps before its repair, on the input-port paths into clk_div2-tree
registers of the register file (``axi_araddr[5]`` to ``u_regs.ar_addr_q[5]``), the paths that
sign-off failed on s6 and that s6's round, with its constraints read before its wires, had
judged 4.4 ps too well. It added 62 cells.
After its reroute (6 router violations after the first pass, 0 at the end) and a fresh
extraction the round read hold +5.1 ps at SS and FF:

::

    routed: hold WNS -10.0 ps at ss/ff
    repaired: hold WNS 5.1 ps at ss/ff

The fix of the reference register (commit 23c2217) is thus in force in the round; whether
sign-off reads the same is not yet known.

The ECO stage itself then ended with an error (make: Error 1) after its third round had written
its database, its report and its last log line (the judgement above): the stage's own log is
empty and nothing was printed on the terminal, so the stage's script did not get to move the
round's database into place. A session that loads the shift round's corners and SPEF and exits
returns 0, and no memory kill was logged. The cause is not found; s6's ECO stage ran the same
rounds through to the end.

Open
====

- The ECO stage's end error above, which would stop a release run at that point.

- No fill, final or sign-off run was made from s7's ECO: the whole run of issue 9 (flow about
  5.3 hours and the sign-off command about 3.7 hours at this machine's speed) does not fit in one
  working session here. The release run needs a faster path: more threads for detailed routing
  and the ECO's reroutes, pinned for every later run, and fewer reroutes in the ECO (its three
  rounds each rerun the router's first passes over the whole die).
- The crossing-skew edit with complete pairs (commit 128680c) is not yet run. With it the
  counters feeding the register file's read data (309.5 to 315 ps) are to move by about 16 to
  24 ps, within the 345 ps bound.
- The clock tree stage's crossing estimate (``flow/cts.tcl``) takes one path an endpoint; it
  only reports, and was left as it is.
