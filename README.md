# Brotula-VMA

Brotula-VMA is the CXL.mem variable-latency media adapter of a persistent-memory expander. It
takes fixed-timing CXL.mem requests from the CXL controller on its west edge, tracks each one in
a 512-entry tracker, issues it to the persistent-media controller on its east edge as a split
transaction, and matches the media's answer back to the host tag. Writes are posted (NDR as soon
as the line is buffered), and a watchdog returns a poisoned DRS for any read that the media has
not answered by a programmed deadline. The block is one flat level, `brotula_vma`, implemented
from SystemVerilog to GDS in ASAP7 at 850 MHz with twelve SRAM macros and three synchronous
clocks (clk_core, clk_div2, clk_div4) plus scan_clk.

![Routed layout, run s4n](runs/layout_routed.png)

The picture is the GDS of run s4n (routed, filled, no timing ECO); the placed picture of run
s2 is [runs/layout_placed.png](runs/layout_placed.png).

## Targets and measured results

Not signed off. Run s4 (RTL 07d0170, flow commit 583c462) was rebuilt on a new machine from
the committed files through detailed routing with no router violation. Its routed database,
filled and written to GDS with no timing ECO (s4n), had a whole `signoff run`: 23 checks
pass, among them drc, lvs, routing, grid, gatesim (24 of 24), bench, equiv, crossings,
coverage and mutants; ir, slack, clocks and electrical fail with the figures below, rtl did
not finish (killed by memory while other checks ran), and record had no row yet. The timing ECO stage (commit a5a6e8a)
then ran on s4's route in three rounds, each rerouted with no violation: signal slew went from
139 pins over to 4 at SS, crossing skew from 94.7 to 84.3 ps, func hold at FF from -21.8 to
+5.0 ps, shift hold from -44.9 to -6.0 ps, and setup from -6.7 to -8.3 ps at one endpoint (its
own reports, [runs/s4.rst](runs/s4.rst)). The whole sign-off run on that database (s4e, `--record`, commit a5a6e8a, 2 h at -j 3)
ended SIGNOFF FAIL with 23 checks passed. Open with figures in signoff/pending: slack (setup
-7.6 ps at SS and shift hold -6.0 ps at FF, one endpoint each; func hold passes), clocks (clock
pin slew 80.1 ps at TT on 73 pins), electrical (4 pins over the slew limit at SS only) and ir
(unchanged). rtl, slack and record failed only on pending rows that the run itself made stale
(rtl passes all its items, func FF hold passes, the record is written); those rows are gone.
runs/signoff.csv holds that run's 17 figures.
Each figure names the commit and run that produced it; runs are recorded in [runs/](runs/)
(s4: [runs/s4.rst](runs/s4.rst)), and every open item stands in
[signoff/pending](signoff/pending). Antenna repair is not applicable: ASAP7's technology LEF
has no antenna rules, and `signoff` says the same.

**RTL freeze: commit 07d0170.** The RTL has not changed since that commit, and none of the
run s4 results calls for an RTL change: the misses lie in the clock tree, the power grid and
the timing ECO. A later RTL change needs a reason from a report, a review or a failing test,
written in its commit message.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Read throughput, workload, cycles per line | 2.0 | 2.000 | 1fb5a58, `signoff --only bench`; 2 in s4n's whole run | met |
| Write throughput, workload, cycles per line | 2.0 | 2.000 | 1fb5a58, `signoff --only bench`; 2 in s4n | met |
| Read return, core cycles | 8 | 8 | 1fb5a58, `signoff --only bench`; 8 in s4n | met, no spare cycle |
| Watchdog poison after the deadline, every read on one TS macro | 640 | 505 | 1fb5a58, `signoff --only bench`; 505 in s4n | met |
| Setup slack, routed, SS | 0 | -7.6 ps (1 endpoint) after the ECO; -6.7 ps (3) before | a5a6e8a, run s4e; 583c462, run s4n | open |
| Hold slack, routed, func / shift at FF | 0 | func met at SS, TT and FF; shift -6.0 ps at FF (1 endpoint), met at SS and TT, after the ECO; -0.1 / -15.2 ps before | a5a6e8a, run s4e; 583c462, run s4n | open for shift FF |
| Insertion delay at SS, clk_core / clk_div2 / clk_div4 | 350 / 420 / 420 ps | 338.3 / 407.1 / 341.2 ps; 236.0 / 281.7 / 227.2 at FF | 583c462, run s4n, scripts/clock_report.tcl | met |
| Skew in each domain at SS, clk_core / clk_div2 / clk_div4 | 80 ps | 36.0 / 85.8 / 30.7 ps; all met at FF (68.2 for clk_div2) | 583c462, run s4n | open for clk_div2 |
| Skew at crossing registers at SS, clk_core to clk_div2 / back / with clk_div4 | 80 ps | 94.7 / 86.5 / at most 28.1 ps; met at FF (70.3) | 583c462, run s4n | open for clk_div2 |
| Crossing groups among the three clocks, setup and hold, SS and FF | met | all met; worst hold 12.0 ps at SS, 6.1 at FF; no exception between the clocks | 583c462, run s4n, scripts/crossing_report.tcl | met |
| Clock pin slew at TT | 60 ps | 80.1 ps at 73 pins after the ECO; 79.9 ps at 11 before | a5a6e8a, run s4e; 583c462, run s4n | open |
| Signal slew | 320 ps | 392 ps at 4 pins at SS after the ECO, TT and FF clean; 381 ps at 139 pins before | a5a6e8a, run s4e; 583c462, run s4n | open |
| SLVT share of cells | 32% | 0.8% (SLVT clock tree) | 583c462, run s4n, scripts/cell_mix.tcl | met |
| Global-route overflow | none | 0 | 583c462, run s4 | met |
| Detailed-route violations | none | 0 after 8 iterations (48,315 after the first) | 583c462, run s4; `signoff` routing passes on s4n | met |
| DRC and LVS | clean | drc and lvs pass | 583c462, run s4n | met |
| Static IR drop per rail, fed at the M9 pins, 3 mW per SRAM | 3% | VDD 4.40%, VSS 3.92% at the timestamp macros | 583c462, run s4n, `signoff` ir | open |
| Placed cells | about 50,000 planned, 100,000 ceiling | 109,059 after the tree, hold repair and global route | 583c462, run s4 | open, about twice the estimate |
| Utilisation | none set | 57.4% of a 53,953 um2 core | 583c462, run s4n | recorded |
| Power at TT, workload | none set | 108.65 mW | 583c462, run s4n, `signoff` power | recorded |
| Bench coverage, lines and branches | 90% | 99.8% and 99.3% | cba28aa, CI run (runs/ci_checks.rst); coverage passes in s4n | met |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | cba28aa, CI run; mutants pass in s4n | met |

The block is one flat level, so there is no flat-timing step across a hierarchy.

## Using the repository

The project needs these tools on the path: Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout, Debian's rumur for the protocol models, and `signoff`, the sign-off command of
this machine, which judges everything the project builds. Only its `SIGNOFF PASS` counts as
signed off.

| Command | What it does |
|---|---|
| `make test` | the CI test command (about 35 minutes at 8 threads): lock, design, bench, coverage and mutants checks of `signoff`, the reference model's tests, and the flow through detailed placement with the placed-design checks and the early sign-off run |
| `make` | the flow to detailed placement, one database per stage under build/flow |
| `make model` | both Murphi models of the entry protocol (outside CI, a few minutes) |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make fourstate`, `make scan-sim` | the four-state reset simulation and the scan shift simulation of the placed netlist |
| `make signoff` | the whole flow to GDS and views, the project's own scripts and the sign-off command |

`build/` is a link to a folder outside the checkout (for example `/var/cache/brotula/build`). A
stage is redone when the content of its inputs changes.

## Documents

- [doc/specification.rst](doc/specification.rst): the block's specification, with its floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and ordering, enough to verify from
- [doc/design_review.rst](doc/design_review.rst): review cases and the tests that cover them
- [doc/integration.rst](doc/integration.rst): notes for the chip top
- [model/protocol/README.rst](model/protocol/README.rst): the protocol models and what they found
