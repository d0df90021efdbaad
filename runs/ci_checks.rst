=====================================
CI gates and their failing inputs
=====================================

``make test`` (called by ``.ci/run``) runs three parts side by side: the sign-off command's
lock, design, bench, coverage and mutants checks, the reference model's tests, and the flow
through global placement and scan stitching. The flow is followed by three gates on the
stitched database, which also run side by side: ``make check-placed``, ``make
check-floorplan`` and the early sign-off run. ``THREADS`` (8 in CI) is split in half, so the
sign-off command gets ``-j 4`` and every flow stage and gate gets 4 threads. The gates
overlap the last two minutes of the mutants check, when CI uses about 9 busy threads.

Run time
========

Run c1 was made on a clean clone of commit 0c593f0 with this change applied, by ``env -i
HOME=... PATH=... .ci/run`` with an empty home folder and a fresh, empty build folder. It
passed in 14 minutes 3 seconds of wall time.

=============================  ==============================  ==============================
part                           before (commit cba28aa)         run c1
=============================  ==============================  ==============================
function checks                13 min at ``-j 8``              13.2 min at ``-j 4``
                               (mutants 694 s)                 (mutants 793 s)
flow                           13 min to detailed placement    11.5 min to scan stitching
                               at 8 threads                    at 4 threads
gates                          9 min, one after the other      2.5 min, side by side
order                          function, then flow, then       function beside flow and
                               gates                           gates
wall time                      35 min                          14.0 min
=============================  ==============================  ==============================

The earlier gate times come from the file times of that run's build folder: check-placed
took about 2 minutes, check-floorplan about 5 and the early run about 2. In run c1 the flow
stages took 117 s (synth), 16 s, 91 s, 21 s, 417 s (place_global) and 29 s (scan_stitch),
and the gates ended 2.2 (check-placed), 0.5 (check-floorplan) and 2.5 minutes (early) after
the flow.

Most of the mutants check is two single-threaded Yosys sessions that build the proof models
(7.7 minutes, 12 to 14 GB each), so halving its jobs cost it only 100 s. Those two sessions
set the memory peak of CI at about 30 GB of the machine's 47 GB. Note that a detailed route
of the main flow needs about 21 GB, so the two must not meet in the first eight minutes of a
CI run.

Run c1 shared the machine only with short jobs (mean load 4.7 on 15 cores, most of it CI's
own). The main flow was not running, so a run beside a flow stage at 8 to 12 threads will be
slower than this, mostly in global placement and in the mutant simulations. The lock check
had nothing to compare in the clone and read N/A there; it takes no time.

Run time on the present machine
===============================

The CI run of the landing at a939cb0 passed in 2,058 s (34 minutes) at 14 threads, against
the aim of 20 minutes. Its build folder stayed on this machine, and its file times give each
part (wall time, seconds):

=============================  =====  ===========================================
part                           time   note
=============================  =====  ===========================================
synth                          293    one Yosys process
floorplan                      44
pdn                            260    of which the two check_power_grid calls
                                      on the bare grid take about 180
scan_swap                      54
place_global                   981    7 threads, beside the mutant simulations
scan_stitch                    62
gates after the stitch         357    early run 280 (its sdc check 277),
                                      check-placed 357, check-floorplan under 10
flow and gates                 2,051  the critical path
function checks                1,341  mutants 1,341 at -j 7, beside the flow
formal proofs                  80
=============================  =====  ===========================================

The flow sets the time, and it hardly uses its threads. place_global alone, on the scan_swap
database of the second clean build (r2) with no other work but one sign-off run on the
machine, took 813 s of wall time at 8 threads for 1,697 s of user time: 2.1 cores on
average. Its two global placements and the timing-driven repairs inside the second are
mostly one thread, so more threads for the flow, taken from the function checks, would not
shorten CI. On this machine, whose cores are about half as fast as those of run c1, the same
stages took 2.4 (place_global), 2.5 (synth) and 2.9 times (pdn) as long.

Branch ci-grid drops the two check_power_grid calls from pdn, since check-placed runs the
same check on the placed database with every cell's rails and sign-off judges the routed
grid. It was merged after release 1.0 (commit 4039fcd), so that the release's stage hashes
equal those of the signed-off database. The merged pdn stage, run on the floorplan database of
the second clean build (r2) at 4 threads, wrote a database byte for byte equal to r2's (same
MD5), so every later stage keeps its input hash and is not rebuilt; the stage took 54 s
against r2's 170 s at 8 threads. With it, CI is expected at about 31 minutes on this machine;
the 20-minute aim would need a shorter place_global, which changes the database and so waits
for a release after 1.0. The CI time of the merged state is read from the next CI run.

Its flow part was timed once on a clean clone of aac61c7 (``make test-flow THREADS=7``, so 4
flow threads, in a fresh build folder) while the second clean build's detailed routing ran at
8 threads beside it. Synthesis to scan stitching took 1,505 s (synth 319, floorplan 45, pdn
56, scan_swap 66, place_global 974, scan_stitch 45), against 1,694 s for the same stages in the
last CI run. The gates then took 681 s (check-placed 329, the early run 681), twice their time
in that CI run, since the machine held 20 busy threads on 15 cores; the whole part took
2,188 s. This is not a clean measurement of CI, only of the stages' share.

Gates on the globally placed database
=====================================

Two parts of the gates need the cells on rows. check_power_grid fails with PSM-0069 on a
globally placed database, since no cell's supply pins yet touch a rail, and the keep-outs are
carried by the rows, which tapcell cuts around each macro's halo, so global placement puts
cells in them (12 keep-outs hit on the stitched database of the earlier CI run). Both scripts
therefore legalise the database in their own session when check_placement fails, and never
save it. This takes 2 to 6 seconds. The keep-out check now also holds the rows themselves
out of every keep-out, and a routed database (``make check-routed``) is taken as it is.

The constraint checks (check_setup and the warnings while the SDC is read), the macro checks,
the supply pins, the utilisation, pin sides, kept M7 tracks and scan chains need nothing
legal and read the database as global placement left it. The early sign-off run judges taps
by the rows and by the cells that lie on one.

check-floorplan spent 4.4 minutes tracing the scan flops' clock pins to their source. Before
the clock tree every flop of a domain hangs on one net of some 14,000 pins, and the driver was
looked up again for each flop. The source of each net is now kept once found, and the whole
check takes 8 seconds.

Failing inputs
==============

Each gate was seen to fail once on a bad input. The rows for run c1 are on copies of its
stitched database or its inputs, made outside the checkout.

.. list-table::
   :header-rows: 1

   * - Gate
     - Bad input
     - What it printed
   * - check-placed
     - scan-swap database of run s1, before every stage ended with global_connect
     - ``MISS supply pin _175033_/VDD is unconnected`` and 33,808 more; SI pins not yet
       stitched as unconstrained endpoints
   * - check-placed
     - scan-stitch database, not yet legalised (the first CI attempt)
     - ``MISS check_power_grid VDD: PSM-0069``
   * - check-placed
     - func.sdc with ``scan_enable`` misspelt
     - ``[WARNING STA-0366] port 'scan_enabel' not found.`` and 16,562 misses
   * - check-placed
     - run c1's stitched database with func.sdc's ``scan_enable`` misspelt
     - ``[WARNING STA-0366] port 'scan_enabel' not found.``, ``There are 16565
       unconstrained endpoints.``, 16,568 misses
   * - check-placed
     - run c1's stitched database with the AXI output delays removed from func.sdc
     - ``There are 39 output ports missing set_output_delay.``, 80 misses
   * - check-placed
     - run c1's stitched database with one write buffer macro moved onto its neighbour
     - ``MISS macro u_core.u_write_buffer.g_macro\[1\].u_wb.u_macro overlaps
       u_core.u_write_buffer.g_macro\[0\].u_wb.u_macro``
   * - check-placed
     - run c1's stitched database with one cell's VDD pin disconnected
     - ``MISS supply pin _166213_/VDD is unconnected``
   * - check-placed
     - run c1's stitched database with the VDD rail at y 139.58 um and its vias removed
     - ``[WARNING PSM-0039] Unconnected instance _127919_/VDD`` and 253 more after the
       legalisation in memory, ``MISS check_power_grid VDD: PSM-0069``
   * - check-floorplan
     - a floorplan database with no placed cells and no chains
     - exit 1 with the missing chains and cells listed
   * - check-floorplan
     - run c1's stitched database with a 20-site row added one site east of a tracker macro
     - ``MISS row keep_out_row reaches into the keep-out of
       u_core.u_tracker.g_trk\[0\].u_trk.u_macro``
   * - check-floorplan
     - run c1's chain report with two links of chain 3 swapped
     - ``MISS chain 3 breaks at u_core.u_read_buffer.e4_data\[242\]$_DFF_P_``
   * - four-state simulation
     - vma_clock_reset with the divider's reset removed
     - fifteen outputs unknown, exit 1
   * - scan shift simulation
     - a netlist with two chain links swapped
     - ``chain 14 FAIL``, 71 of 128 bits wrong, exit 1

The early run is the sign-off command's own check and was not given a bad input. The cell
part of the keep-out check did not fire on the added row, since the legaliser put no cell on
it. A legal cell can only reach a keep-out on a row that reaches into it, so on a globally
placed database the row check is the one that holds the keep-outs.

CI run of the landing at c874486 (ci-grid merged)
=================================================

The CI run of the landing at c874486, the first with ci-grid merged, passed in 1,820 s (30.3
minutes) at 14 threads, from an empty build folder of its own, against 2,058 s for the landing
before it. Its build folder stayed on this machine; its file times give each part (wall time
from the folder's creation, which follows the package install of about 50 s):

=============================  =====  ===========================================
part                           time   note
=============================  =====  ===========================================
synth                          369    abc 198 s of it (the log's pass times)
floorplan                      50
pdn                            43     against 260 before ci-grid
scan_swap                      65
place_global                   940
scan_stitch                    48
flow to the stitched database  1,519
gates after the stitch         253    ended by the early run
flow and gates                 1,772  the critical path
function checks                1,354  mutants last, beside the flow
=============================  =====  ===========================================

Whether other work shared the machine during that run is not known; synthesis took 369 s
against 293 s and 269 s in earlier runs of the same netlist, which suggests it did. Every
database of this run, from the synthesis netlist to the stitched database, has the same MD5
as the corresponding file of the release's build folders r1 and r2, although CI gave the flow
7 threads and r1 and r2 used 8.

The CI run of the next landing, at 40300ca (no flow change), passed in 1,669 s (27.8 minutes),
measured the same way from its build folder: synth 224, floorplan 33, pdn 36, scan_swap 45,
place_global 947, scan_stitch 53 (flow to the stitched database 1,340), gates after the stitch
259 (flow and gates 1,599) and function checks 1,165. Synthesis, the function checks and the
whole run were faster than at c874486, place_global the same, so the earlier run likely shared
the machine; place_global is now 59% of the critical path.

On 12-25 place_global was run once more from synthesis at 6ceba2d in a scratch worktree, at
12 threads on an otherwise idle machine: 774 s (against 858 s at 8 threads in run s9 and 947 s
at 7 threads beside the function checks in CI), with pdn, scan_swap and place_global databases
of the same MD5 as r2's. More flow threads would thus take about 170 s off the flow's side, but
CI's 14 threads are shared with the function checks, whose mutants check (1,178 s at ``-j 7``
in the run above) runs its mutants side by side, so fewer jobs there are expected to slow it
(not measured). The function side, about 1,200 s with the package install, is already close
to the 20-minute aim, so a new split could gain at most a few minutes.

Two splits were then timed with ``make test THREADS=14`` in a fresh clone of d805349 with an
empty build folder of its own (no package install), one after the other on an otherwise idle
machine:

==========================  ==============  ==============
part                        flow 9, jobs 5  flow 7, jobs 7
==========================  ==============  ==============
synth                       261             210
place_global                765             683
flow to the stitched db     1,174           1,029
function checks (mutants)   1,272 (1,269)   1,092 (1,088)
early run ends              1,379           1,223
whole ``make test``         1,425           1,270
==========================  ==============  ==============

The present split (7 and 7) was the faster in every part, including the single-threaded
synthesis, so the machine's speed moved between the two runs by more than the split could
gain: the split stays. The second run, 1,270 s plus about 50 s of install (22 minutes), is the
project's best figure for CI's work on this machine; the CI runs of the landings read 1,669 s
and 1,820 s, so CI's time also follows the host's load.


Where place_global spends its time
----------------------------------

place_global was run once more on r2's scan_swap database in a scratch worktree at 4 threads,
with a time stamp printed between its commands (the stamps are not committed; the log is
written in blocks, so times inside one command are not resolved). The stage took 984 s:

==================================================  =====
step                                                time
==================================================  =====
reading the database, constraints and layers        27
first global placement (``-skip_io``, before pins)  61
pin placement                                       1
second global placement (routability, timing)       867
estimate_parasitics and save                        28
==================================================  =====

Within the second placement, the log shows two timing-driven repair_design rounds (the first
inserts 7,659 buffers and removes them again, over 95,617 pins) and three routability
iterations, each a global route of the whole design in which the unbuffered clk_core tree,
clk_div2 tree and scan_enable nets (14,566, 1,729 and 16,566 terminals) are routed as single
nets, each ending in a revert to the snapshot. To split the cost, the stage was run twice more
side by side in scratch folders, at 4 threads each, with one mode left out of the second
placement (scratch runs, not flow changes):

.. list-table::
   :header-rows: 1

   * - second global placement
     - its time
     - stage time
   * - routability and timing driven (the flow)
     - 867 s
     - 984 s
   * - routability driven only
     - 175 s (4 routability iterations)
     - 302 s
   * - timing driven only
     - 728 s (2 repair rounds)
     - 861 s

So the two timing-driven repair_design rounds, which keep their
buffers (``virtual: false``), cost about 700 s of the stage, and routability about 150 s.
Candidates for a shorter stage are one timing-driven round instead of two, or buffering the
scan_enable and reset nets before placement, so that each round does not rebuild those trees.
Every one of them changes the placed database and so the routed result, and would need the
whole flow and sign-off of a new release.

Two of them were judged at global routing, in scratch folders from r2's scan_swap database,
at 3 threads each beside r2's detailed routing (so their run times are slower than alone):
the placement without the timing-driven mode, and the placement with one timing-driven round
(``-timing_driven_net_reweight_overflow {64}``, the first of the two default points; the
second is at overflow 0.193). Figures are the stages' own summaries at SS, release build r1
for comparison:

.. list-table::
   :header-rows: 1

   * - figure
     - release (r1)
     - no timing mode
     - one round
   * - place_global stage time
     - 855 s (8 threads)
     - 302 s (4 threads)
     - 810 s (3 threads)
   * - design area after place_detail
     - 30,046 um2
     - 31,134 um2
     - 30,194 um2
   * - setup worst slack, place_detail
     - +20.4 ps
     - +0.3 ps
     - +10.8 ps
   * - setup WNS after cts repair
     - +36.5 ps
     - +9.5 ps
     - +13.8 ps
   * - route_global before repair, setup WNS and TNS
     - -34.4 ps, -2,122 ps
     - -194.8 ps, -24,804 ps
     - -92.9 ps, -14,806 ps
   * - route_global before repair, hold WNS
     - -6.4 ps
     - -16.0 ps
     - -21.2 ps

Both leave global routing with several times the release's setup violation to repair, and
the release closed its setup at +22.5 ps only after the ECO, so neither was taken further
(both runs were stopped before route_global's repair). The timing-driven rounds earn their
time on this design; a shorter CI needs another way, such as buffering the high-fanout nets
before placement, which was not tried. With the flow at zero, the function checks alone
(1,354 s at ``-j 7``) would still exceed the 20-minute aim on this machine, so the aim
also needs the mutants check to shorten, and that check belongs to the sign-off command.

CI run of the landing at d417970
================================

The CI run of the landing at d417970 (``make test`` with ``make formal`` and ``make
test-depth384`` added) passed in 935 s (15.6 minutes) at 14 threads, against the aim of 20
minutes, that of the landing at 0bb4686 in 956 s, that of the landing at 89ae66a in 1,133 s, and that of the landing at a0683ad in 1,228 s. What else ran on the machine meanwhile is not known. Its build folder stayed on
this machine; its file times give each part (wall time from the folder's creation, which
follows the package install):

=============================  =====  ===========================================
part                           time   note
=============================  =====  ===========================================
synth                          201
floorplan, pdn, scan_swap      69     16, 26 and 27 s
place_global                   463    against 940 in the run of c874486
scan_stitch                    27
flow to the stitched database  760
gates after the stitch         164    check-placed 164, early run 149 (its sdc
                                      check 148)
flow and gates                 924    the critical path
function checks                ~836   mutants 834 s, bench 87, coverage 98
make test-depth384             249    Verilator build 239 s, its runs 10 s
make formal                    2      from its folder's file times
=============================  =====  ===========================================

place_global took half its time in the run of c874486. The 20-minute aim was met in this
run; CI's time still follows the host's load, so one run does not show it met on every
landing.
