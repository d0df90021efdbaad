===========================================================================
Run s8: run s7's clean build carried on through the ECO, fill and sign-off
===========================================================================

Run s7 began as the release run of issue 9: a clean clone beside the specification's lock, with
``build/`` linked to an empty folder, and every stage through detailed routing built there once,
in order, at 8 threads, from commit 75cb390 (runs/s7.rst). Run s8 is the same clone and the same
build folder, brought to commit 70bff35 and carried on with::

    make final THREADS=8 && make -j 3 signoff THREADS=4 SIGNOFF_FLAGS=--record

Between 75cb390 and 70bff35 only the ECO stage's inputs changed (``flow/eco.tcl``,
``flow/eco_round.tcl`` and, newly listed, ``flow/clock_latency.tcl``). ``make route_detail
THREADS=8`` at 70bff35 rebuilt nothing: every earlier stage's input hash was the same, so each
stage of the database that s8 ends on was built once, in this folder, from files that are the
same at 70bff35. The make invocation ran from the ECO on.

ECO
===

The ECO stage took 5,263 s at 8 threads (s6: 4,043 s on the earlier machine). It ran the three
rounds of ``flow/eco.tcl``, each in a session of its own and on a SPEF that a session of its own
extracted from the round's input:

- func at SS: slew and capacitance repair, the crossing-skew edit with complete pairs (commit
  128680c), then setup repair. Before its edits it read::

      routed: 0 slew and 0 capacitance violations at ss
      routed: worst crossing skew 86.1 ps at ss over 4259 paths
      routed: setup WNS -15.6 ps at ss

  The skew edit put 64 BUFx6f_ASAP7_75t_SL on the clock pins of 472 clk_core crossing
  registers, among them the counters that feed the register file's read data, which the
  four-path edit of s7 had not seen. 32 registers of the read buffer (``e1_data``, 319.2 to
  324.2 ps) stayed where they were, each wanting at most 5.7 ps past the 74 ps aim, since their
  group's move would have passed the 345 ps bound. Setup repair added 77 cells (141 in all).
  After the reroute (0 violations) and a fresh extraction::

      repaired: 0 slew and 0 capacitance violations at ss
      repaired: worst crossing skew 78.2 ps at ss over 4259 paths; latest clk_core register 348.2 ps
      repaired: setup WNS 22.6 ps at ss

  The crossing skew fell from 86.1 to 78.2 ps and clk_core's latest register stayed at 348.2 ps,
  the register that was latest before the edit.

- func at FF: hold +1.8 ps on the routed wires; nothing to mend, the database passed on.

- shift at SS and FF: hold -10.2 ps before repair, on the input-port paths into clk_div2-tree
  registers; 70 cells added, reroute with 0 violations, then +5.0 ps after a fresh extraction::

      routed: hold WNS -10.2 ps at ss/ff
      repaired: hold WNS 5.0 ps at ss/ff

The stage ended cleanly. On s7 the same stage had ended with an error after its third round,
with nothing in its log. Since 70bff35 each round session writes its console to a file and the
stage log names a failed session with its exit status (openroad prints a script's error on its
console and not in its log, which is how s7's cause was lost); a round that fails after its
report's closing ``round complete`` line goes on with a warning. On s8 no session failed and the
stage log is empty, so s7's error was not met again and its cause stays unknown.

Fill, final and views
=====================

Fill took 49 s and the final stage 420 s; the final database holds 108,996 cells at 57.4%
utilisation (s6: 108,874). The final stage's own two-corner timing summary is not a judgement
of hold (its divided clocks mix the corners' latencies); the rounds above and sign-off's slack
check are. ``make views`` built every view, each Liberty model in a session with one corner.

The project's own scripts on the final database
===============================================

Run by ``make signoff`` (its ``reports``, ``fourstate`` and ``scan-sim`` targets) ahead of the
sign-off command, on ``build/flow/final/brotula_vma.odb`` with the final SPEF.

Cell mix (``scripts/cell_mix.tcl``): 16,575 flops, 81,450 logic cells, 7,459 hold buffers, 2,162
port buffers, 856 clock tree cells (792 on s6; the 64 crossing-skew buffers), 494 other repair
buffers; LVT 91.3%, RVT 7.7%, SLVT 1.0% of 108,996 cells; utilisation 57.4%.

``check_floorplan`` on the routed database: all targets met (1,125 of 3,375 M7 tracks kept,
2,792 M7 signal segments on the others; 16 chains, 14,547 flops on clk_core, 1,725 on clk_div2,
293 on clk_div4).

Clock report (``scripts/clock_report.tcl``), latency from the clk_core pin, midway between
early and late, every launch register of each crossing endpoint:

::

    ss
    clock        sinks    min ps   mean ps    max ps   skew ps   limit  result
    clk_core     14561     308.4     324.3     348.2      39.8  350/80     met
    clk_div2      1728     349.4     385.2     400.2      50.8  420/80     met
    clk_div4       296     331.0     338.8     362.2      31.2  420/80     met

    crossing              pairs     min ps     max ps   worst ps  result
    clk_core to clk_div2   1775       17.0       75.9       75.9     met
    clk_div2 to clk_core   2165      -78.2      -20.7       78.2     met
    clk_core to clk_div4    237       -0.8       28.9       28.9     met
    clk_div4 to clk_core     82      -32.4       -1.7       32.4     met

    ff
    clock        sinks    min ps   mean ps    max ps   skew ps   limit  result
    clk_core     14561     213.2     225.6     246.2      33.1  350/80     met
    clk_div2      1728     239.2     263.8     282.5      43.3  420/80     met
    clk_div4       296     214.5     220.1     241.9      27.4  420/80     met

    crossing              pairs     min ps     max ps   worst ps  result
    clk_core to clk_div2   1775        9.2       51.3       51.3     met
    clk_div2 to clk_core   2165      -52.5       -3.4       52.5     met
    clk_core to clk_div4    237      -17.8        5.4       17.8     met
    clk_div4 to clk_core     82      -10.6       14.6       14.6     met

    clock_report: all targets met at ss
    clock_report: all targets met at ff

The worst crossing at SS is now clk_div2 to clk_core, 78.2 ps (``u_media_data.rd_in_data[274]``
at 398.6 ps to ``u_core.u_read_buffer.e1_data[274]`` at 320.4 ps), one of the 32 read-buffer
registers that the edit left unmoved; clk_core to clk_div2 is 75.9 ps. Each of the 12 macros'
clock pins lies between 319.7 and 340.5 ps at SS.

Crossing report (``scripts/crossing_report.tcl``), worst slack in ps of each group, func by
clock and shift by the tree of the launching and the capturing register (all three trees run on
scan_clk in shift); no group between clk_div2 and clk_div4 has a path:

.. list-table::
   :header-rows: 1

   * - Group
     - func SS setup / hold
     - func FF setup / hold
     - shift SS setup / hold
     - shift FF setup / hold
   * - clk_core to clk_div2
     - 266.4 / 64.0
     - 472.7 / 13.5
     - 4,002.1 / 79.7
     - 4,370.5 / 18.0
   * - clk_core to clk_div4
     - 297.8 / 24.9
     - 390.5 / 17.4
     - 4,477.8 / 32.2
     - 4,650.5 / 15.8
   * - clk_div2 to clk_core
     - 206.0 / 60.7
     - 392.0 / 12.0
     - 4,077.3 / 48.8
     - 4,325.4 / 9.5
   * - clk_div4 to clk_core
     - 284.4 / 72.5
     - 448.0 / 11.2
     - 4,153.4 / 68.0
     - 4,491.6 / 13.7

Every group met in both modes at both corners, with no exception between the trees
("Every crossing group met in func at ss, with no exception between the trees.", and the same
for func at FF and shift at SS and FF).

The four-state reset simulation passed (``FOURSTATE PASS: 24 control outputs known in 1676
samples``, 0 assertion failures, 0 SRAM warnings), and so did the scan shift simulation of the
final netlist (``SCAN PASS: 16 chains, 1853 shift cycles``; fourteen chains of 1,039 or 1,040
flops on clk_core, 1,725 on clk_div2, 293 on clk_div4).

The layout picture of the final database (``make pictures``) is runs/layout_s8.png.

Sign-off run
============

The sign-off command first began at 05:51 (UTC) with signoff/pending as s7 left it. Both of
its rows were then stale by the figures above: the ECO's rounds read shift hold +5.0 ps and
func hold +1.8 ps with the fix of the rows' cause in force, and the project's clock report
meets the crossing-skew target at SS and FF. The sign-off command fails a check that has a row
under which nothing fails, so that start could at best have given SIGNOFF FAIL on stale rows.
It was stopped after three minutes (lock and size had passed), both rows were removed (commit
below), and ``make -j 3 signoff THREADS=4 SIGNOFF_FLAGS=--record`` was run again in the same
clone at that commit; make redid the project's scripts and then the sign-off command. Its
result follows.

``signoff run signoff/brotula_vma.toml --record -j 3`` (from ``make signoff``) ran 8,419 s to
its last check (routing). Its last line::

    SIGNOFF FAIL brotula_vma (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but rtl passed, lock among them (the clone lies beside the specification's lock):

.. list-table::
   :header-rows: 1

   * - Check
     - s6
     - s8
   * - slack
     - setup +22.7 ps; func hold +5.3 ps at FF; shift hold -0.34 ps at FF (failed)
     - 36 of 36: setup +22.5 ps at SS (s2m_drs_ready to u_host_out's DRS FIFO); hold
       +11.6 / +8.2 / +4.6 ps func at SS / TT / FF, +13.8 / +10.3 / +5.1 ps shift
       (worst at FF: u_read_buffer.e4_data[118] to e1_data[432]/SI); output hold +32.5 ps
       func FF
   * - clocks
     - 55.3 ps clock pin slew at TT
     - 16 of 16: clock pin slew 55.2 ps at TT (0 of 16,575 over 60), every port skew met
       (worst 57.0 ps of 250 for scan_clk in shift at SS; clk_core 15.1 of 58.8 ps)
   * - electrical
     - 0 pins over, worst 306.2 ps
     - 13 of 13: 0 pins over in every mode and corner, worst slew 306.2 ps at the div4
       mux's A2 at SS (limit 320), worst load 16.6 of 23.0 fF
   * - ir
     - 1.14% VDD, 1.26% VSS
     - 1.14% VDD (7.97 mV at timestamp macro 0), 1.26% VSS (8.81 mV), against 3%
   * - power
     - 108.95 mW
     - 109.2 mW at TT on the workload (macros 66.1, clock 10.1, leakage 1.7)
   * - goals
     - 5 of 5
     - 5 of 5: die 55,987 um2, read and write 2 cycles a line, read return 8 cycles,
       poison 505 cycles
   * - mutants
     - 28 of 30, 19 of 20 control
     - 28 of 30, 20 of 20 control; survivors 26 (rtl/vma_entry_state.sv:123, bit 2 of the
       read-expired state code stuck at 1) and 29 (rtl/vma_core.sv:356, ``~walk_push_write``
       stuck at 1); neither has a better test yet, and both are listed as open
   * - rtl
     - passed, 6,625 s
     - **error**: ``read_slang: yosys exited with -9: no output`` after 965 s

drc, lvs, routing, grid, equiv, gatesim (24 of 24), bench (15 of 15), coverage, crossings,
exceptions, sdc, constrained, corners, macros, placement, parasitics, design, structure, size
and lock pass. runs/signoff.csv holds this run's 17 figures (written by the command's
``--record``).

Why rtl failed: memory
======================

read_slang was killed by the kernel (signal 9) while it read the RTL; the check never reached
its proof. ``scripts/mem_peak.sh``, which ``make signoff`` runs around the command, gives the
whole run's peak as 46.4 GB of the machine's 47, and the programs that were resident together at
about 06:25 (UTC) were read_slang (14.7 GB), two Yosys sessions of the mutants check's
equivalence proofs (13.4 and 12.9 GB), the command's own process (12.6 GB) and openroad
sessions (9.2 and 4.0 GB). A one-minute sample of the machine's used memory read 46.0 to
46.6 GB from 06:25 to 06:28 and fell to 33 GB at 06:29. On run s6 the same run at ``-j 3``
peaked at 42.4 GB and rtl passed: whether read_slang meets the mutants check's proofs depends on
the order in which the command's checks start and end, which the project does not set. The
``-j 3`` of ``make signoff`` therefore does not give rtl the machine's memory to itself, as
issue 9 asked; this is the project's ordering, not a fault of the command.

What was done in the session after the run: the rtl check alone on s8's final database
(``signoff run ... --only rtl --out build/signoff/rtl_s8 -j 1``, wrapped in
``scripts/mem_peak.sh``) was started at 08:46. It ended at 10:58 (7,781 s) with every item proved, at a peak of
24.3 GB (the command's process 24.1 GB, read_slang 14.6 GB)::

    PASS  rtl          6 of 6 items passed, 7781 s
    SIGNOFF PARTIAL brotula_vma (not signed off): 1 passed; not run: ...

1,101 of 1,101 outputs, 16,643 of 16,643 registers' next states, clocks and resets, and 2,484
of 2,484 macro inputs proved equal to the RTL. A run with --only is not a sign-off: the whole
run with rtl in it is still to be made. ``make check-views`` was run on s8's views beside it.

``make check-views`` on s8's views passed (08:46 to 08:57): 2,182 pins compared with the DEF,
1,125 open M7 tracks equal to the 1,125 kept tracks of the DEF, 7 feed nets routed over the
block with 0 DRC violations, and in each mode and corner 4,310 port slacks of the Liberty
model within 10 ps of flat timing of the routed block (largest differences: func SS inputs
-8.2 ps, output arrival -1.8 ps; func FF -3.9 and -1.6 ps; shift SS 0.0 and -3.7 ps; shift FF
0.0 and -2.9 ps).

Open after s8
=============

- rtl: passes alone on s8 (--only, 24.3 GB), but failed in the whole run (read_slang killed by
  memory). The whole run needs an
  order in which read_slang does not meet the mutants check's proofs; then one more whole run
  on this database, which is the one the release is to stand on.
- Mutants 26 and 29 survive (see the table); each needs a better test.
- Release 1.0 and the second clean run of issue 10 are not made.
