==================================================================
Run s16: RTL baff9fc (allocation per parity, late-scan backlog)
==================================================================

Run s16 lays out RTL baff9fc with the flow of s15 (commit 8245753; no flow file has changed
since). The RTL takes a spare write entry beside a read, on the other parity, with one
allocation per parity in the entry state, and marks a poison backlog by a late scan result
(design review, case D-8). Every stage was built on a new machine from an empty build folder,
at 8 threads::

    make final THREADS=8

The run had not finished when the session's work was landed: it was in the ECO's func_ff hold
round, about 85 minutes into the ECO. It has no final database, views or sign-off run, and it
died with the session. The last finished layout stays s15, of RTL 2ed5da1.

Function checks
===============

The sign-off command's function checks at baff9fc (lock, design, bench, coverage, mutants;
``--only``, -j 3) passed::

    PASS  bench        15 of 15 items passed, 241 s
    PASS  coverage     3 of 3 items passed, 250 s
    PASS  mutants      2 of 2 items passed, 823 s
            note: survivor 29 (all): rtl/vma_core.sv:359: '~walk_push_write' stuck at 1 in 'walk_push_valid & ~walk_push_write', in the logic of u_core.u_issue_queue.push_b_id
    figures: bench_read_cycles_per_line=2 bench_write_cycles_per_line=2 bench_read_return_cycles=8 bench_poison_cycles=513

Coverage is 99.8% of lines and 99.8% of branches, and 29 of 30 mutants (20 of 20 control) are
caught; survivor 29 is the equivalent mutant of ``make formal``. ``make fourstate``, ``make
formal`` and ``make test-depth384`` passed at baff9fc.

``make line-rate`` (DRS checked) failed, as signoff/pending says. Cycles per line, RwD / DRS,
and the worst poison after its deadline, over the four passes of tests/line_rate/run.sh:

.. list-table::
   :header-rows: 1

   * - Reads kept until their poison
     - Depth 512
     - Depth 384
   * - one in twenty
     - 2.000 / 2.000 to 2.001, 363 cycles
     - 2.000 / 2.000 to 2.001, 271 cycles
   * - one in six
     - 2.000 / 2.001 to 2.002 (3,997 lines at seed 4), 359 cycles
     - 2.000 / 2.000 to 2.001 (3,998 lines at seeds 1 and 2), 333 cycles
   * - one in two
     - 2.000 / 2.007 to 2.030, 571 cycles
     - 2.000 / 2.005 to 2.029, 419 cycles
   * - every read (DRS not checked)
     - 2.000 / 2.761 to 2.828, 599 cycles
     - 2.000 / 2.887 to 2.908, 458 cycles

On 2ed5da1 the same load, run at each seed on its own before the passes were made one run,
gives RwD 2.007 to 2.019 with one read in two kept and 2.078 to 2.111 with every read
expiring, on every seed at both depths; the passes fail there.

Synthesis to global routing
===========================

Synthesis gave 94,711 cells, 1,066 more than s15's 93,645: the entry state's allocation
decoders are now two of 256 rows (one per parity) in place of one of 512 entries, and each
entry's next state reads a per-parity write flag. The stages' times (seconds, 8 threads, on
this machine): synth 135, floorplan 19, pdn 20, scan_swap 20, place_global 354, scan_stitch
21, place_detail 138, cts 633, route_global 544. ::

    Floorplan: instances 27954 um2, core 211.68 x 254.88 um, utilization 51.8%
    cts: cells 105138, utilisation 56.5%
    cts ss: setup WNS 8.4 TNS 0.0 hold WNS -72.2 TNS -18326.0
    route_global before repair ss: setup WNS -63.2 TNS -46584.7 hold WNS -19.6 TNS -1151.7
    route_global: cells 112219, utilisation 57.9%
    route_global ss: setup WNS 1.5 TNS 0.0 hold WNS -19.6 TNS -1150.6
    whole die: 0 overflowing gcells, overflow 0

Against s15 (cts +11.8 ps, global routing -18.4 ps with TNS -35.4 ps, 0 overflow), global
routing ends with setup met at SS and no overflow; the hold misses are left to the ECO's FF
rounds, as in every earlier run. Detailed routing was started on this database.

The backlog mark's threshold was tried at two other values on the bench (not laid out): at
1.5 x TRACKER_DEPTH/2 cycles (384 at 512) DRS with one read in two kept fell to 2.06 to 2.15
cycles per line at 512, and at 2.5 x TRACKER_DEPTH/2 (640 at 512) the poison bound was missed
with every read expiring (up to 678 cycles after the deadline). The RTL keeps TRACKER_DEPTH
cycles (2 x TRACKER_DEPTH/2).

Detailed routing
================

Detailed routing took 4,059 s at 8 threads and ended with 0 violations after the thirteenth
iteration. Violations after each iteration: 52,078, 11,051, 8,826, 612, 73, 36, 18, 13, 8, 8,
3, 3, 0 (s15: 39,197, 9,756, 8,045, 484, 47, 7, 3, 3, 0). Wire length 1,007,595 um, 1,370,394
vias (s15: 1,002,822 um and 1,337,651). The ECO stage was started on this database.

ECO
===

The ECO stage's rounds so far, each read on its own extraction before (routed) and after
(repaired) its repair::

    func_ss:        routed setup WNS -17.4 ps at ss, latest clk_core sink 353.7 ps, crossing skew 137.1 ps, 9 slew violations
                    core_trunk_buffer_0 taken out: 323.3 ps timed without its wire
                    repaired setup WNS -11.6 ps, latest clk_core sink 353.8 ps, crossing skew 108.4 ps, 10 slew violations
    func_tt:        worst clock pin slew 44.5 ps at tt, 0 of 16610 clock pins over 60 ps
    func_ss_setup:  routed setup WNS -11.6 ps; repaired +3.9 ps, 7 slew violations
    func_ss_slew1:  routed and repaired 7 slew violations, setup WNS +3.9 ps
    func_ss_slew2:  routed and repaired 7 slew violations, setup WNS +3.9 ps
    func_ff:        routed hold WNS -8.5 ps at ff

Two figures are over their limits after the first SS round, and no later round of the ECO
works on them: the latest clk_core sink at 353.8 ps against the 350 ps insertion limit at SS,
and the crossing skew at 108.4 ps against 80 ps (s14 after the same round: 348.0 ps and
77.9 ps). The trunk buffer that the round took out was timed at 323.3 ps without its wire,
but the reroute of its net brought the latest sink back to 353.8 ps, so the estimate that the
removal rests on misses about 30 ps of wire on this tree. The seven pins over the slew limit
are left to the eco_slew stage, which mends such pins after the ECO.

