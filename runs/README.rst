==========
Flow runs
==========

Each row is one run of the flow on a fixed RTL. Slack is in ps from the stage's own report
(SS setup and FF hold with both corners loaded, ideal clocks before the clock tree). Cell counts
leave out the twelve macros. A record of each run that decided something is beside this file. signoff.csv is written by
``signoff run ... --record`` (now run s15's, SIGNOFF PASS on s15's database at commit 8245753; release 1.0's, from run s8b, is in the history at tag ``v1.0``) and is not edited by hand.

Runs s4 to s4e
==============

The state that the README gave until run s5, kept here as it stood:

   Not signed off. Run s4 (RTL 07d0170, flow commit 583c462) was rebuilt on a new machine from
   the committed files through detailed routing with no router violation. Its routed database,
   filled and written to GDS with no timing ECO (s4n), had a whole ``signoff run``: 23 checks
   pass, among them drc, lvs, routing, grid, gatesim (24 of 24), bench, equiv, crossings,
   coverage and mutants; ir, slack, clocks and electrical fail with the figures below, rtl did
   not finish (killed by memory while other checks ran), and record had no row yet. The timing ECO stage (commit a5a6e8a)
   then ran on s4's route in three rounds, each rerouted with no violation: signal slew went from
   139 pins over to 4 at SS, crossing skew from 94.7 to 84.3 ps, func hold at FF from -21.8 to
   +5.0 ps, shift hold from -44.9 to -6.0 ps, and setup from -6.7 to -8.3 ps at one endpoint (its
   own reports, runs/s4.rst). The whole sign-off run on that database (s4e, ``--record``, commit a5a6e8a, 2 h at -j 3)
   ended SIGNOFF FAIL with 23 checks passed. Open with figures in signoff/pending: slack (setup
   -7.6 ps at SS and shift hold -6.0 ps at FF, one endpoint each; func hold passes), clocks (clock
   pin slew 80.1 ps at TT on 73 pins), electrical (4 pins over the slew limit at SS only) and ir
   (unchanged). rtl, slack and record failed only on pending rows that the run itself made stale
   (rtl passes all its items, func FF hold passes, the record is written); those rows are gone.
   runs/signoff.csv holds that run's 17 figures.
   Each figure names the commit and run that produced it; runs are recorded in runs/
   (s4: runs/s4.rst), and every open item stands in
   signoff/pending. Antenna repair is not applicable: ASAP7's technology LEF
   has no antenna rules, and ``signoff`` says the same.

Table
=====

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - Area (um2)
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Record
   * - s1
     - eb5fddf (working tree)
     - detailed placement, stopped by a report command
     - 97,545 (synthesis)
     - 27,884 (synthesis, with macros)
     - +21.5 (after repair)
     - 0
     - +10.0
     - not routed
     - not routed
     - `s1_first_placement.rst <s1_first_placement.rst>`__
   * - s2
     - 687c83d
     - detailed placement
     - 102,249 placed (94,016 synthesis)
     - 29,979 (with macros)
     - +4.1
     - 0
     - +9.9
     - not routed
     - not routed
     - `s2_placement.rst <s2_placement.rst>`__
   * - s2 (tree)
     - 687c83d
     - clock tree; global route overflowed
     - 114,488
     - not recorded
     - +10.1
     - 0
     - +12.0 (FF)
     - 3,228 (5 iterations)
     - not routed
     - `s2_clock_tree.rst <s2_clock_tree.rst>`__
   * - s3
     - 07d0170
     - detailed placement
     - 101,130 placed (93,432 synthesis)
     - 29,941 (with macros)
     - +10.0
     - 0
     - +9.6
     - 5 (probe, 5 iterations)
     - not routed
     - `s3_channels_and_tree.rst <s3_channels_and_tree.rst>`__
   * - s3 (tree)
     - 07d0170
     - global route; detailed routing started
     - 107,693
     - 30,727 (with macros)
     - +8.9
     - 0
     - +14.7 (FF, clock tree)
     - 0
     - running: 10,071 at 30% of the first iteration
     - `s3_channels_and_tree.rst <s3_channels_and_tree.rst>`__
   * - s3 (route)
     - 07d0170
     - detailed route converged and saved (4,282 s, see s3_signoff.rst)
     - 107,391
     - not recorded
     - +11.4 (global route)
     - 0
     - not judged with FF alone
     - 0
     - 0 router violations after 10 iterations
     - `s3_route.rst <s3_route.rst>`__
   * - s3n
     - 07d0170
     - routed database with no ECO: fill, final, GDS, own scripts, sign-off run (not whole)
     - 107,391
     - not recorded
     - +12.4 (final, both corners)
     - not recorded
     - -59.2 (both corners); -23.6 at FF alone (ECO round)
     - 0
     - 0 router violations; sign-off drc: 2 V7.M7.EN.1
     - `s3_signoff.rst <s3_signoff.rst>`__
   * - s4
     - 07d0170
     - detailed route (new machine, every stage rebuilt)
     - 109,059
     - 30,948 (with macros)
     - -5.7 (global route, both corners)
     - -21.7
     - +13.9 (FF alone, clock tree stage)
     - 0
     - 0 router violations after 8 iterations
     - `s4.rst <s4.rst>`__
   * - s4n
     - 07d0170
     - s4's route with no ECO: fill, final, GDS, own scripts, whole sign-off run
     - 109,059
     - 30,948 (with macros)
     - -6.7 (sign-off, SS)
     - -17.2 (final report, SS)
     - -15.2 (sign-off, shift FF); -0.1 (func FF)
     - 0
     - sign-off drc and routing pass
     - `s4.rst <s4.rst>`__
   * - s4 (ECO)
     - 07d0170
     - timing ECO on s4's route (three rounds, each rerouted clean), fill, final
     - 109,341
     - not recorded
     - -8.3 (ECO report, SS alone)
     - not recorded
     - +5.0 (func FF alone); -6.0 (shift, SS and FF)
     - 0
     - 0 router violations after each reroute
     - `s4.rst <s4.rst>`__
   * - s5
     - a43f4d3
     - final (routed, ECO, filled, GDS)
     - 108,841 after global route
     - 30,955 (with macros, global route)
     - +1.0 routed at SS before the ECO, +2.2 after its first round
     - 0
     - +5.0 func FF, +4.8 shift, after the ECO
     - 0
     - 0 (route_detail)
     - `s5.rst <s5.rst>`__, `s5_clock_tree.rst <s5_clock_tree.rst>`__
   * - s6
     - a43f4d3
     - clean clone, empty build folder: every stage, ECO, fill, final, views, own scripts,
       whole sign-off run (flow 2a4439f)
     - 108,874 final
     - 30,941 (with macros, global route)
     - +22.7 (sign-off, SS); -15.6 routed before the ECO
     - 0
     - +5.3 func FF; -0.34 shift FF (sign-off, 2 endpoints)
     - 0
     - 0 router violations (route_detail and each ECO reroute); sign-off drc passes
     - `s6.rst <s6.rst>`__
   * - s7
     - a43f4d3
     - clean clone of 75cb390 on a new machine, empty build folder, every stage through detailed
       routing at 8 threads (each figure as s6's); then the ECO from a copy of that build
       folder with the bounded crossing-skew edit (b4af9e4); no fill, final or sign-off run
     - 102,104 after the tree stage
     - as s6
     - +22.9 (ECO func SS round, extracted); -15.6 routed before the ECO
     - 0
     - +1.5 func FF (ECO round, routed); shift: see s7.rst
     - 0
     - 0 router violations (route_detail and each ECO reroute)
     - `s7.rst <s7.rst>`__
   * - s8
     - a43f4d3
     - s7's clean build folder carried on at 70bff35: ECO with the complete-pairs skew edit,
       fill, final, views, project scripts, whole sign-off (27 passed, rtl killed by memory)
     - 108,996 final
     - 14,799 cells (sign-off)
     - +22.5 (sign-off, SS)
     - 0
     - +4.6 func FF, +5.1 shift FF (sign-off)
     - 0
     - drc, lvs, routing pass
     - `s8.rst <s8.rst>`__
   * - s9
     - a43f4d3
     - second clean build of release 1.0 (v1.0) from an empty build folder: every stage,
       ECO, fill, final and views at 8 threads; all 29 result files equal to s8's; its
       ``make signoff`` with --release gave SIGNOFF PASS, 29 passed, figures equal to the record
     - 108,996 final
     - as s8
     - +22.5 (sign-off, SS)
     - 0
     - +4.6 func FF, +5.1 shift FF (sign-off)
     - 0
     - drc, lvs, routing pass
     - `s9.rst <s9.rst>`__
   * - s10
     - 558595c
     - the repaired RTL on a new machine, every stage from empty at 8 threads; the ECO stopped
       once on DRT-1231 (mended in f3c1c4d); sign-off --record: SIGNOFF FAIL, 26 passed, die
       area (218.16 x 261.36 um, over the limit) and rtl failed
     - 111,514 final
     - 57,018 (die)
     - +22.6 (sign-off, SS)
     - 0
     - +0.56 func and shift FF (sign-off)
     - 0
     - drc, lvs, routing pass
     - `s10.rst <s10.rst>`__
   * - s11
     - 558595c
     - s10's folder again from the floorplan with the outline fixed at 216 x 259.2 um
       (8604247); detailed routing ended at 0 violations after ten passes (4,627 s), and the
       session ended as the ECO began
     - 112,282 at global route
     - 55,987 (die)
     - +4.1 (global route, SS)
     - 0
     - judged at the ECO
     - 0 at global route
     - routed, no ECO
     - `s10.rst <s10.rst>`__
   * - s12
     - 558595c
     - synthesis without memory_dff (33c8f72) to final in s10's folder at 8 threads; the ECO
       took out the core trunk buffer (clk_core insertion 372.7 to 348.3 ps at SS) and had a
       second SS round for setup (9c4c61d); sign-off --record: SIGNOFF FAIL, 27 passed, rtl
       passed, electrical failed (5 pins over the slew limit at SS)
     - 110,998 final
     - 55,987 (die)
     - +18.6 (sign-off, SS)
     - 0
     - +5.1 func FF, +4.6 shift FF (sign-off)
     - 0
     - drc, lvs, routing pass
     - `s12.rst <s12.rst>`__
   * - s13
     - 558595c
     - s12's folder from its routed database: the ECO again with slew repair in every SS round
       and the held test inputs freed (six rounds), then the eco_slew stage (336cf6e);
       sign-off --record: SIGNOFF PASS, 28 passed
     - 111,008 final
     - 55,987 (die)
     - +15.0 (sign-off, SS)
     - 0
     - +5.0 func FF, +5.0 shift FF (sign-off)
     - 0
     - drc, lvs, routing pass
     - `s13.rst <s13.rst>`__
   * - s14
     - 2ed5da1
     - the mended TRK arbitration (cases D-6, D-7), every stage from synthesis at 8 threads in
       s10's folder; ECO in four rounds
     - 110,637 final
     - 55,987 (die)
     - +15.4 (sign-off, SS)
     - 0
     - +2.3 (FF, func and shift)
     - 0 (drc, routing passed)
     - SIGNOFF FAIL (--record at 6f005ea): clock pin slew 66.3 ps at TT against 60, 12 pins
     - `s14.rst <s14.rst>`__
   * - s15
     - 2ed5da1
     - s14's flow with the ECO's TT round (8245753), every stage from synthesis at 8 threads on a
       new machine; the TT round split the one leaf net over 54 ps (66.3 to 50.2 ps)
     - 110,639 final
     - 55,987 (die)
     - +15.4 (final stage, SS)
     - 0
     - +2.3 (ECO rounds, FF, func and shift)
     - 0
     - SIGNOFF PASS (--record at 8245753), 28 checks passed
     - `s15.rst <s15.rst>`__
   * - s16
     - baff9fc
     - s15's flow (8245753), every stage from synthesis at 8 threads on a new machine; stopped
       in the ECO's func_ff round at the landing; after the first SS round the latest clk_core
       sink was 353.8 ps (limit 350) and crossing skew 108.4 ps (limit 80)
     - 112,219 after global routing
     - 55,987 (die)
     - +1.5 (global routing, SS)
     - 0
     - -19.6 (global routing, SS; left to the ECO)
     - 0
     - 0 after detailed routing; no sign-off run
     - `s16.rst <s16.rst>`__
