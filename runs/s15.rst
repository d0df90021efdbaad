================================================================
Run s15: the clock leaf over 60 ps at TT split in a TT ECO round
================================================================

Run s15 lays out RTL 2ed5da1 again, with the flow of commit 8245753: the ECO has a new round,
func_tt, that loads the TT views and splits a clock net with a clock pin over 54 ps of slew.
Sign-off failed run s14 on clock pin slew at TT (66.3 ps against 60 at 12 pins); this run is
made to mend that. Every stage was built on a new machine from an empty build folder, at 8
threads::

    make route_detail THREADS=8     # from commit 12a4002 with flow/corner.tcl reading TT
    make final THREADS=8            # from commit 8245753

flow/corner.tcl's change (TT views) came before the tree stage read it, and the ECO scripts'
before the ECO began, so every stage of this folder ran with the files of commit 8245753.

Synthesis to detailed routing
=============================

Every figure up to detailed routing equals run s14's: 93,645 cells from synthesis, the same
floorplan, 103,638 cells after the tree (setup WNS +11.8 ps at SS), global routing's setup WNS
-18.4 ps (TNS -35.4) at SS with no overflow, and a detailed route of 1,002,822 um of wire and
1,337,651 vias, with 0 violations after the ninth pass. The counts of the first passes were
39,197, 9,756, 8,045, 484, 47, 7, 3, 3 and 0 (s14's record gives 51,784, 10,745, 8,632 and 499
for the first four). The stages' times (seconds, 8 threads, on this machine): synth 215,
floorplan 23, pdn 20, scan_swap 24, place_global 389, scan_stitch 20, place_detail 125, cts
778, route_global 833, route_detail 3,199.

Why the clock pins were over 60 ps at TT
========================================

Read on this run's detailed route, with the ECO's own extraction and the TT views (a scratch
session, not a flow stage):

- Worst clock pin slew 66.3 ps, at u_core.u_read_buffer.d1_data[127], the pin and figure that
  sign-off gave on s14's final database. Only 12 clock pins were over 54 ps, all on one leaf
  net, clknet_leaf_47_clk_core_tree.
- That leaf has 30 sinks on a BUFx12 (SLVT) at (18.9, 79.4) um: 18 between y = 82 and 96 um
  around the driver, and 12 between y = 65 and 69 um, x = 6 to 15 um, 13 um below it. Its wire
  is 24.4 um of M2 and 48.5 um of M3, with no wire on M4 or above; the far group hangs on a
  13.4 um M3 run.
- The driver's output slew is 20.4 ps; the far pins' 66.3 ps come from the wire. With the
  driver made a BUFx16f the far pins read 64.0 ps, and with a BUFx24 63.3 ps, on the same
  wires.
- Four other leaf nets read the same way (46, 48, 100, 300) are also on M2 and M3 alone, so
  the tree's leaves are not routed on the clock layers M4-M7 that the flow gives the clock
  nets. The tree stage estimates clock wires with M5's resistance; on this tree it read 42.0 ps
  at TT as the worst clock pin on placement estimates.

The ECO's new round
===================

func_tt runs after the first SS round (whose clock edits it sees) and before the second SS
round and the hold rounds (which repair what it changes). It takes each clock net with a pin
over 54 ps at TT, splits its sinks into two groups by location (two means, from the driver and
the worst pin), and drives the group away from the driver with a second buffer of the
driver's kind, placed at that group's centre and fed from the driver's own input net. Its report
in this run::

    routed: worst clock pin slew 66.3 ps at tt (u_core.u_read_buffer.d1_data[127]$_SDFF_PN0_/CLK); 12 of 16583 clock pins over 60 ps, 12 over the aim of 54 ps on 1 nets
    clknet_leaf_47_clk_core_tree: 12 pins over the aim, worst 66.3 ps at u_core.u_read_buffer.d1_data[127]$_SDFF_PN0_/CLK; clock_split_buffer_0 (BUFx12_ASAP7_75t_SL) at (12.6, 66.9) um takes 12 of its 30 sinks on clock_split_net_0
    repaired: worst clock pin slew 50.2 ps at tt (u_core.u_read_buffer.e4_data[85]$_DFF_P_/CLK); 0 of 16583 clock pins over 60 ps

The round's count of clock pins (16,583) takes in the twelve macros' clock pins; sign-off
counts 16,559.

ECO to final
============

The ECO stage took 6,912 s at 8 threads in five rounds; no extra slew round was needed. Each
round's figures, read on its own extraction before (routed) and after (repaired) its repair::

    func_ss:       routed setup WNS -11.7 ps at ss, clk_core latest sink 350.6 ps, crossing skew 105.6 ps, 2 slew violations
                   214 cells added, 2004 nets rerouted (56 more for pin access)
                   repaired setup WNS 15.4 ps, clk_core latest sink 348.0 ps, crossing skew 77.9 ps, 2 slew violations
    func_tt:       routed worst clock pin slew 66.3 ps at tt, 12 pins over 60 ps
                   1 cell added, 3 nets rerouted (17 more)
                   repaired worst clock pin slew 50.2 ps at tt, 0 pins over 60 ps
    func_ss_setup: routed setup WNS 15.4 ps, 2 slew violations; 16 cells added, 33 nets rerouted (10 more)
                   repaired setup WNS 15.4 ps, 0 slew violations
    func_ff:       routed hold WNS -2.6 ps at ff; 112 cells added, 224 nets rerouted (10 more); repaired +2.3 ps
    shift_ss_ff:   routed hold WNS -10.3 ps at ss/ff; 62 cells added, 124 nets rerouted (10 more); repaired +2.3 ps

The first round's figures equal s14's; the split left setup at SS and the hold figures where s14
had them. eco_slew (123 s) found 0 slew and 0 capacitance violations at SS and passed the
database on unchanged. Fill took 26 s. The final stage: 110,639 cells, 57.6% utilization, setup
WNS +15.4 ps at SS (its hold figures come from one session with both corners loaded and are not
the sign-off's). Read on the final database and its SPEF with the TT views (a scratch session,
as above), the worst clock pin slew is 50.1 ps, at u_core.u_read_buffer.e4_data[85], on
another leaf net; no clock pin of clknet_leaf_47_clk_core_tree or clock_split_net_0 is over 50
ps.

The sign-off run (``--record``, -j 3, at commit 8245753, signoff/pending empty) was started on
the final database at 06:42, with the views and the project's scripts beside it at 2 threads,
one after another.

Views and the project's scripts
===============================

``make views`` (2,718 s), ``make reports`` (989 s: clock and crossing reports met at SS and FF,
cell mix SLVT 1.7% of 110,639 cells, floorplan check of the routed database met), ``make
scan-sim`` (16 chains, 1,853 shift cycles, passed), ``make pictures`` (runs/layout_s15.png) and
``make check-views`` (passed) ran on the final database. Clock report at SS: clk_core,
clk_div2, clk_div4 insertion 347.6, 393.4, 327.3 ps and skew 58.1, 75.7, 16.4 ps (at FF 46.8,
58.5, 15.3 ps); worst crossing skew 77.9 ps at SS and 58.3 ps at FF.

``make fourstate`` failed as on s14: 6 assertion failures while the reset is still unknown, at
rtl/vma_tracker.sv's simulation-only head-wait assertion. The RTL is unchanged from s14, and
this run does not touch it.

Sign-off
========

The sign-off run (``--record`` at commit 8245753, -j 3, signoff/pending empty; 06:42 to 08:49)
gave::

    SIGNOFF PASS brotula_vma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  clocks       16 of 16 items passed, 6912 s
    PASS  rtl          7 of 7 items passed, 2934 s
            note: not a full proof: 1 of 53469 compare points rest on 20000 random cycles (u_core.entries_used[1])
    PASS  mutants      2 of 2 items passed, 4884 s
            note: survivor 29 (all)
    figures: bench_read_cycles_per_line=2 bench_write_cycles_per_line=2 bench_read_return_cycles=8 bench_poison_cycles=517 synth_cells=93633 die_area_um2=55987 power_mw=109.42 setup_slack_ns=0.015447 hold_slack_ns=0.002265

IR drop 1.14% on VDD and 1.25% on VSS; worst signal slew 280.1 ps at SS (place18280/A).
runs/signoff.csv is this run's record. ``make fourstate`` fails (above), so ``make signoff``
on this tree exits with an error even though the sign-off command passes.
