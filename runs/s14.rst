=========================================================
Run s14: the mended TRK arbitration, every stage again
=========================================================

Run s14 lays out RTL 2ed5da1, in which the poison tag read takes the free fourth TRK slot at
line rate in place of holding the host channels, and Req waits while a backlog of poisons
drains (cases D-6 and D-7 of the design review). Every stage is built again in the build folder
of runs s10 to s13, in order, at 8 threads, from commit 2ed5da1, whose flow is that of s13 with
one change (7a35f89: an ECO round whose repair changes no cell skips its reroute)::

    make final THREADS=8

Two earlier starts were stopped before any layout was judged: one from e9e0164 at global
placement, when the sign-off's coverage build of that RTL missed the poison bound in the
sustained TS0 case of the latency run (647 cycles against 640), and one from 4f2edea in
detailed routing, when the review of the change found that a backlog after a DRS stall never
drained (case D-7).

The RTL before layout
=====================

Bench at aeaccd7 with RTL 2ed5da1 (Verilator, seed 1, the project's build of the bench at each depth with
assertions on, as in ``make test-depth384``): every run passes at depth 512 and every run but
the workload's at 384. The new cases at the end of the watchdog run::

    depth 512: one read in 6 kept until its poison, 2.000 cycles per RwD line and 2.000 per DRS line, 665 poisons, worst 359 cycles
    depth 512: one read in 20 kept until its poison, 2.000 cycles per RwD line and 2.001 per DRS line, 201 poisons, worst 353 cycles
    depth 512: after a 600-cycle DRS stall, 981 poisons of later reads, worst 415 cycles after the deadline, 0 over the bound
    depth 384: one read in 6 kept until its poison, 2.000 cycles per RwD line and 2.000 per DRS line, 662 poisons, worst 291 cycles
    depth 384: one read in 20 kept until its poison, 2.000 cycles per RwD line and 2.000 per DRS line, 198 poisons, worst 271 cycles
    depth 384: after a 600-cycle DRS stall, 945 poisons of later reads, worst 371 cycles after the deadline, 0 over the bound

RTL 558595c fails the line-rate cases at both depths (3,081 RwD lines of the 3,999 needed in
8,000 cycles at depth 512, one read in six; 3,248 at 384), and RTL 4f2edea the stall case (386
poisons over the bound at 512, 344 at 384). The sustained TS0 case of the latency run gave
507 cycles with answers at the least media latency and 520 within 13 cycles at depth 512 (397
and 391 at 384); the function checks at aeaccd7 gave bench_poison_cycles 520.

Bench changes during the layout (no RTL change): the sustained case of the latency run gained
least-latency passes with one read in four and one in three kept, on TS0 (58b454a) and with the
parities swapped on TS1 (3b2608b), which catch mutant 12 (design review, mutation survivors).
The latency run at 3b2608b, depth 512, seed 1 (Verilator, the project's build)::

    latency: 831 poisons at line rate on TS0, answers at the least latency, one in 6 kept, deadline 200, worst 507 cycles, 0 over the bound
    latency: 1071 poisons at line rate on TS0, answers at the least latency, one in 4 kept, deadline 200, worst 517 cycles, 0 over the bound
    latency: 1329 poisons at line rate on TS0, answers at the least latency, one in 3 kept, deadline 200, worst 506 cycles, 0 over the bound
    latency: 833 poisons at line rate on TS1, answers at the least latency, one in 6 kept, deadline 200, worst 511 cycles, 0 over the bound
    latency: 1068 poisons at line rate on TS1, answers at the least latency, one in 4 kept, deadline 200, worst 491 cycles, 0 over the bound
    latency: 1328 poisons at line rate on TS1, answers at the least latency, one in 3 kept, deadline 200, worst 490 cycles, 0 over the bound
    latency: 835 poisons at line rate on TS0, answers within 13 cycles, one in 6 kept, deadline 200, worst 505 cycles, 0 over the bound

Seeds 1 to 6 give 511 to 521 at depth 512 and 393 to 409 at 384, every run passing. The
sign-off command's function checks at 3b2608b (-j 3, build/signoff/function) passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  bench        15 of 15 items passed, 323 s
    PASS  coverage     3 of 3 items passed, 333 s
    PASS  mutants      2 of 2 items passed, 1250 s
            note: survivor 29 (all): rtl/vma_core.sv:356: '~walk_push_write' stuck at 1 in 'walk_push_valid & ~walk_push_write', in the logic of u_core.u_issue_queue.push_b_id
    figures: bench_read_cycles_per_line=2 bench_write_cycles_per_line=2 bench_read_return_cycles=8 bench_poison_cycles=517

Synthesis to detailed routing
=============================

Synthesis gave 93,645 cells (s13's netlist: 93,756). The stages' times (seconds, 8 threads):
synth 251, floorplan 28, pdn 33, scan_swap 31, place_global 666, scan_stitch 37, place_detail
288, cts 1,081. ::

    Floorplan: instances 27831 um2, core 211.68 x 254.88 um, utilization 51.6%
    cts: cells 103638, utilisation 56.2%
    cts ss: setup WNS 11.8 TNS 0.0 hold WNS -68.7 TNS -14129.0
    route_global before repair ss: setup WNS -60.1 TNS -22754.9 hold WNS -15.4 TNS -1186.6
    route_global: cells 110234, utilisation 57.5%
    route_global ss: setup WNS -18.4 TNS -35.4 hold WNS -15.4 TNS -1199.1
    whole die: 0 overflowing gcells, overflow 0

Global routing took 1,005 s. Its setup at SS is 22.9 ps worse than s12's (+4.5), over a few
endpoints (TNS -35.4 ps). The worst path runs from the RwD beat buffer's read pointer to the
data inputs of write-buffer macro 3: four placement buffers on the pointer's fan-out (139 to
938 ps), then a hold buffer that the tree stage's hold repair put on the path (HB4xp67, 180
ps), and a long-wire BUFx16f to the macro pin (-18.4 ps against 1,455 ps required). The ECO's
SS rounds repair setup on the routed wires with a 20 ps margin, as in s12 and s13 (s12 read
+4.5 ps here and came out at +18.6 ps after its ECO), so detailed routing was started.

Detailed routing
================

The first detailed routing was stopped at the end of a session, 17 minutes in. It was made
again from the global-route database in the next session (8 threads, 4,017 s). Violations
after each iteration: 51,784, 10,745, 8,632, 499, 47 (optimization), 7, 3, 3 (guides tiles),
0 (stubborn tiles). Wire length 1,002,822 um, 1,337,651 vias.

ECO to final
============

The ECO stage took 7,050 s at 8 threads in four rounds; neither extra slew round was needed.
Each round's figures, read on its own extraction before (routed) and after (repaired) its
repair::

    func_ss:       routed setup WNS -11.7 ps at ss, clk_core latest sink 350.6 ps, crossing skew 105.6 ps, 2 slew violations
                   214 cells added, 2004 nets rerouted (56 more for pin access)
                   repaired setup WNS 15.4 ps, clk_core latest sink 348.0 ps, crossing skew 77.9 ps, 2 slew violations
    func_ss_setup: routed setup WNS 15.4 ps, 2 slew violations; 16 cells added, 33 nets rerouted (17 more)
                   repaired setup WNS 15.4 ps, 0 slew violations
    func_ff:       routed hold WNS -2.6 ps at ff; 111 cells added, 222 nets rerouted (11 more); repaired +2.3 ps
    shift_ss_ff:   routed hold WNS -10.3 ps at ss/ff; 62 cells added, 124 nets rerouted (11 more); repaired +2.3 ps

The first round's setup repair mended global routing's write-buffer path. The eco_slew stage
(160 s) found 0 slew and 0 capacitance violations at SS and passed the database on unchanged.
Fill took 33 s and the final stage 254 s: 110,637 cells, 57.6% utilization. The final stage's
summary reads setup WNS +15.4 ps at SS; its hold figures (-15.5 ps at SS, -69.8 at FF) come
from one session with both corners loaded, in which a divided clock's latency mixes the
corners, and are not the sign-off's, which loads one corner at a time.

The views, the project's scripts and the sign-off run (--record, -j 3) were started on the
final database at 05:18, side by side.

Views, the project's scripts and the sign-off run
=================================================

Beside the sign-off run, at 2 threads each, one after another: ``make views`` (05:19 to
06:12), ``make reports`` (1,075 s: clock and crossing reports met at SS and FF, cell mix SLVT
1.7% of 110,637 cells, floorplan check of the routed database met), ``make fourstate``
(failed, below), ``make scan-sim`` (16 chains, 1,853 shift cycles, passed), ``make pictures``
(runs/layout_s14.png) and ``make check-views`` (passed). Clock report at SS: clk_core,
clk_div2, clk_div4 insertion 347.6, 393.3, 327.3 ps and skew 58.1, 75.7, 16.4 ps; worst
crossing skew 77.9 ps (58.3 at FF).

``make fourstate`` failed: 6 assertion failures, at the first three clk_core edges (588, 1,764
and 2,940 ps), in both g_trk scopes of the tracker at rtl/vma_tracker.sv:298, the head-wait
assertion added in e9e0164. The reset is still unknown at those edges, and in Icarus an unknown
reset takes the assertion's branch. The 24 control outputs were known in all 1,676 samples. A
scratch copy with the simulation-only guard ``if (rst !== 1'b0)`` passed (0 assertion failures),
and the guarded assertion still fires in Verilator on the mutant that passes a head more than
once. The change is not made in the tree: it would change the RTL after this sign-off run.

The sign-off run (``--record``, at commit 6f005ea, -j 3, signoff/pending empty; started 05:18,
7,575 s; peak of one program 30.9 GB, the command's own process) gave::

    SIGNOFF FAIL brotula_vma (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  clocks       14 of 16 items passed, 6983 s
            fail slew/func/TT: 66.261 ps (at most 60), u_core.u_read_buffer.d1_data[127]$_SDFF_PN0_/CLK; 12 of 16559 pins over
            fail slew/shift/TT: 66.261 ps (at most 60), u_core.u_read_buffer.d1_data[127]$_SDFF_PN0_/CLK; 12 of 16559 pins over
    PASS  rtl          7 of 7 items passed, 4208 s
            note: not a full proof: 1 of 53469 compare points rest on 20000 random cycles (u_core.entries_used[1])
    figures: ... setup_slack_ns=0.015446 hold_slack_ns=0.002265 power_mw=109.406 die_area_um2=55987.2 synth_cells=93633

Every other check passed (lock, size, structure, design, equiv, placement, lvs, crossings,
bench, coverage, grid, power, gatesim, ir, electrical, parasitics, slack, corners, macros, drc,
mutants with survivor 29 alone, exceptions, constrained, sdc, routing, goals). IR drop 1.14%
on VDD and 1.25% on VSS; worst signal slew 280.1 ps at SS. runs/signoff.csv is this run's
record.

The clock pin slew at TT is the one target missed: 12 clock pins over 60 ps, the worst a
read-buffer data flop. Neither the tree stage nor the ECO judges clock pin slew at TT, and s13
gave 48.1 ps with the same flow. The worst pin's leaf net, read from the final database, is
clknet_leaf_47_clk_core_tree: 30 sinks on a BUFx12 (SLVT) at (18.9, 79.4) um, the worst sink at
(6.0, 65.3) um; whether the other 11 pins share it, and why its slew rose from s13, is not
read yet. The next step is to read the net's routing and its sinks, mend the leaf (a split or
an added clock buffer) as a scripted ECO round on the routed database, and run the sign-off
again.
