# Brotula-VMA

Brotula-VMA is the CXL.mem variable-latency media adapter of a persistent-memory expander. It
takes fixed-timing CXL.mem requests from the CXL controller on its west edge, tracks each one in
a 512-entry tracker, issues it to the persistent-media controller on its east edge as a split
transaction, and matches the media's answer back to the host tag. Writes are posted, and a
watchdog returns a poisoned DRS for any read that the media has not answered by a programmed
deadline. The block is one flat level, `brotula_vma`, taken from SystemVerilog to GDS in ASAP7
at 850 MHz with twelve SRAM macros and three synchronous clocks (clk_core, clk_div2, clk_div4)
plus scan_clk.

![Layout of run s8](runs/layout_s8.png)

Run s8, final database (216 x 259.2 um). The twelve SRAM macros are dark boxes and the
standard cells beige. The VDD (red) and VSS (blue) straps on M7, M8 and M9 are shown per layer,
M8 and M9 dotted. The inset shows M7 in a 1.92 x 2.56 um window at 47 times the scale, where
every third track (green, 0.192 um apart) is kept free for the chip top.

## Release 1.0

**Release 1.0 is tag `v1.0`, signed off: SIGNOFF PASS** in run s8c, one `make signoff
SIGNOFF_FLAGS=--release` on the final database of one clean build folder (runs s7 and s8:
every stage built once from empty at 8 threads, through detailed routing at 75cb390 and from
the ECO on at 70bff35). Every stage's inputs are the same at the release commit, so `make
final` and `make views` rebuilt nothing. The sign-off command passed 29 checks (5 not
applicable), and its record check found all 17 figures equal to those that run s8b wrote with
`--record` (also SIGNOFF PASS, 28 checks). The project's own scripts (clock and crossing
reports, floorplan check, four-state and scan shift simulations) passed in the same run.
Details: [runs/s8c.rst](runs/s8c.rst), [runs/s8b.rst](runs/s8b.rst), [runs/s8.rst](runs/s8.rst).

A second build of the release commit, from an empty build folder (run s9, clone at `v1.0`,
every stage and view at 8 threads), gave all 29 result files equal to those that s8c signed
off (scripts/compare_builds.py), and its own `make signoff SIGNOFF_FLAGS=--release` also gave
**SIGNOFF PASS**: 29 checks passed, all 17 recorded figures equal, and every one of the 279
check items with the same status and text as in s8c (command 9,321 s at -j 3, peak 44.3 GB;
[runs/s9.rst](runs/s9.rst)).

Closed: every target below, with no row in signoff/pending. Open:

- CI time: 28 minutes in the last CI run (40300ca, 1,669 s; 30 at c874486) against an aim of
  20. `make test` took 21 minutes (1,270 s) in a fresh clone of d805349 on an idle machine, so
  CI's time follows the host's load. Two shorter global placements cost too much setup slack at
  global routing, a 9/5 thread split between flow and function checks was not faster, and the
  function checks alone take 18 to 23 minutes ([runs/ci_checks.rst](runs/ci_checks.rst)).

**RTL freeze: commit a43f4d3.**

## Targets and measured results

Figures from run s8 (flow 70bff35, [runs/s8.rst](runs/s8.rst)) and its sign-off runs s8b (`--record`, commit 8a02763, [runs/s8b.rst](runs/s8b.rst)) and s8c (`--release`, commit a939cb0, [runs/s8c.rst](runs/s8c.rst)), which repeated s8's figures, unless a row says otherwise.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Read throughput, cycles per line | 2.0 | 2 | `signoff` goals, s8 | met |
| Write throughput, cycles per line | 2.0 | 2 | `signoff` goals, s8 | met |
| Read return, core cycles (bench_read_return_cycles) | 8 | 8 | `signoff` goals, s8 | met, no spare cycle |
| Poison after the deadline, every read on one TS macro (bench_poison_cycles) | 640 | 505 | `signoff` goals, s8 | met |
| Die area | 56,000 um2 | 55,987 um2 (216 x 259.2 um) | `signoff` goals, s8 | met |
| Setup slack, routed, SS | 0 | +22.5 ps | `signoff` slack, s8 | met |
| Hold slack, routed, func / shift | 0 | func +4.6 ps, shift +5.1 ps (FF) | `signoff` slack, s8 | met (s6: shift -0.34 ps) |
| Insertion delay at SS, clk_core / clk_div2 / clk_div4 | 350 / 420 / 420 ps | 348.2 / 400.2 / 362.2 ps; 246.2 / 282.5 / 241.9 at FF | [clock report](runs/s8.rst), s8 | met |
| Skew in each domain at SS and FF | 80 ps | 39.8 / 50.8 / 31.2 ps at SS; 33.1 / 43.3 / 27.4 at FF | [clock report](runs/s8.rst), s8 | met |
| Skew at crossing registers, SS and FF | 80 ps | 75.9 / 78.2 / 28.9 / 32.4 ps at SS; at most 52.5 at FF (every launch register of each crossing endpoint) | [clock report](runs/s8.rst), s8 | met (s6: 84.3 ps) |
| Crossing groups, func and shift, setup and hold, SS and FF | met | all met in both modes at SS and FF; no exception between the clocks | [crossing report](runs/s8.rst), s8 | met |
| Clock pin slew at TT | 60 ps | 55.2 ps worst of 16,575 clock pins | `signoff` clocks, s8 | met |
| Signal slew | 320 ps | 306.2 ps worst, 0 pins over in every mode and corner | `signoff` electrical, s8 | met |
| Static IR drop per rail, fed at the M9 pins | 3% | 1.14% VDD, 1.26% VSS | `signoff` ir, s8; [drop map of s6](runs/ir_drop_s6.png), same figures | met |
| DRC, LVS, routing, antennas | clean | drc, lvs and routing pass; antenna n/a (the kit has no antenna rules) | `signoff`, s8 | met |
| Final netlist against the RTL (`signoff` rtl), and against synthesis (equiv) | proved | both pass in s8b's and s8c's whole runs (rtl 6 of 6 items, equiv 6 of 6) | `signoff` rtl and equiv, s8b and s8c | met |
| SLVT share of cells | 32% | 1.0% | scripts/cell_mix.tcl, s8 | met |
| Bench coverage, lines and branches | 90% | 99.8% and 99.3% | cba28aa, CI; coverage passes in s8 | met |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20; survivor 29 is an equivalent mutant (`make formal`, [design review](doc/design_review.rst)) | `signoff` mutants on ac4d761 (s8: 28 of 30) | met |
| Cells at synthesis | 100,000 | 93,259 | `signoff` record, s8 | met |
| Power at TT, workload | none set | 109.2 mW | `signoff` power, s8 | recorded |

The block is one flat level, so there is no flat-timing step across a hierarchy. The sign-off
command runs after the views and the project's own scripts. In s8c it ran at -j 3 with a 32 GB
swap file as a guard and peaked at 43.6 GB resident (scripts/mem_peak.sh; the command's own
process 33.3 GB while its rtl check ran in it), with no swap used; s8's run at -j 3 without
swap lost its rtl check to memory. The clones of s8b and s8c lie beside the specification's
lock, and the lock check passed in both.

## Building

The project needs these tools on the path: Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout, Debian's rumur for the protocol models, and `signoff`, the sign-off command of
this machine, which judges everything the project builds. Only its `SIGNOFF PASS` counts as
signed off.

`build/` is a link to a folder outside the checkout (for example `/var/cache/brotula/build`). A
stage is redone when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make test` | the CI test command (CI runs it at 14 threads; its last run, at 40300ca, took 1,669 s on the present machine, whose cores are about half as fast as the earlier one's, where 767 s was seen; [runs/ci_checks.rst](runs/ci_checks.rst)): lock, design, bench, coverage and mutants checks of `signoff`, the reference model's tests, the flow through global placement and scan stitching with the placed-design checks and the early sign-off run, `make formal` and `make test-depth384`, side by side |
| `make` | the flow to detailed placement, one database per stage under build/flow |
| `make final` | the flow to the routed, ECO'd and filled database and its GDS |
| `make signoff` | the whole flow, the views, the project's own scripts and the sign-off command (2 checks side by side, since its rtl check alone takes 24.3 GB; on a 48 GB machine give it a swap file as a guard, for example 32 GB: `fallocate -l 32G /var/cache/swapfile; chmod 600 /var/cache/swapfile; mkswap /var/cache/swapfile; swapon /var/cache/swapfile`) |
| `make reports` | clock report, crossing report, cell mix and routed floorplan check on the final database |
| `make fourstate`, `make scan-sim` | the four-state reset simulation and the scan shift simulation |
| `make formal` | the proof that mutation survivor 29 is an equivalent mutant |
| `make test-depth384` | the bench's runs but the workload run, with the block built at TRACKER_DEPTH 384 (Verilator, about 3 minutes) |
| `make pictures` | the layout pictures |
| `scripts/compare_builds.py A B` | compares two build folders' results file by file (dates of writing aside); run s9 used it |
| `make model` | both Murphi models of the entry protocol (outside CI) |

## Hand-off views

`make views` builds them from the final database (`make final`) into build/flow/views; none
is committed. Its four Liberty sessions take about 24 minutes each; `make -j 4 views` runs them
side by side, as runs s8 and s9 did.

| View | File | Make target |
|---|---|---|
| GDS with fill | brotula_vma.gds | `make views` (streamed by `make final`) |
| LEF abstract, M1 to M7 obstructed but for the kept M7 tracks, power pins on M8 and M9 | brotula_vma.lef | `make views` |
| Liberty models, func and shift at SS and FF | brotula_vma_MODE_CORNER.lib | `make views` |
| Netlists for timing and for LVS | brotula_vma.v, brotula_vma_lvs.v | `make views` |
| SPEF at SS and FF | brotula_vma_CORNER.spef | `make views` |
| SDC for the top, per mode | brotula_vma_MODE.sdc | `make views` |

`make check-views` reads the LEF and Liberty into a small top with the block as a macro and
checks them against the routed block (see the integration notes).

## Documents

- [doc/specification.rst](doc/specification.rst): the block's specification, with its floorplan, clocking, power grid and size
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and ordering, enough to verify from
- [doc/design_review.rst](doc/design_review.rst): review cases and the tests that cover them
- [doc/integration.rst](doc/integration.rst): notes for the chip top
- [model/protocol/README.rst](model/protocol/README.rst): the protocol models and what they found
- [runs/README.rst](runs/README.rst): the table of runs and their records
