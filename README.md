# Brotula-VMA

Brotula-VMA is the CXL.mem variable-latency media adapter of a persistent-memory expander. It
takes fixed-timing CXL.mem requests from the CXL controller on its west edge, tracks each one in
a 512-entry tracker, issues it to the persistent-media controller on its east edge as a split
transaction, and matches the media's answer back to the host tag. Writes are posted, and a
watchdog returns a poisoned DRS for any read that the media has not answered by a programmed
deadline. The block is one flat level, `brotula_vma`, taken from SystemVerilog to GDS in ASAP7
at 850 MHz with twelve SRAM macros and three synchronous clocks (clk_core, clk_div2, clk_div4)
plus scan_clk.

![Layout of run s15](runs/layout_s15.png)

Run s15, final database (216 x 259.2 um), RTL 2ed5da1, the last finished layout. The twelve SRAM macros are dark boxes and the
standard cells beige. The VDD (red) and VSS (blue) straps on M7, M8 and M9 are shown per layer,
M8 and M9 dotted. The inset shows M7 in a 1.92 x 2.56 um window at 47 times the scale, where
every third track (green, 0.192 um apart) is kept free for the chip top.
Release 1.0's layout of run s8, on the same outline, is in
[runs/layout_s8.png](runs/layout_s8.png).

## State

**The present RTL, commit baff9fc, has no finished layout and is not signed off.** Its run,
s16, was started from an empty build folder at 8 threads and stopped in the ECO at this
landing ([runs/s16.rst](runs/s16.rst)): global routing had 0 overflow and setup +1.5 ps at SS,
detailed routing 0 violations, and after the ECO's first SS round the latest clk_core sink was
353.8 ps against 350 and the crossing skew 108.4 ps against 80, which no later round works on. The last finished
layout is run s15, of RTL 2ed5da1 with the flow of commit 8245753, and it is signed off:
**SIGNOFF PASS** (`--record` at 8245753, -j 3, signoff/pending empty), 28 checks passed and 6
not applicable in every mode and corner ([runs/s15.rst](runs/s15.rst),
[runs/layout_s15.png](runs/layout_s15.png)). No release run has been made since release 1.0.

The RTL since 2ed5da1:

- The TRK head-wait assertion is checked only while the reset is known to be low (0c19e4b). It
  lies inside `ifndef SYNTHESIS` and leaves the netlist as it is, so `make fourstate` passes
  and s15's layout is also the layout of this change.
- Tracker entries are allocated per parity, so a spare write entry can be taken in a cycle with
  a read, and Req waits for a poison backlog only once the watchdog's scan has found a read
  TRACKER_DEPTH cycles or more after its deadline (baff9fc). This changes the netlist.

With both directions at line rate and reads expiring (DEADLINE 200, one read in twenty, six or
two kept until its poison, or every read expiring; seeds 1 to 4), RwD takes 2.000 cycles per
line in every case at depths 512 and 384, and every poison leaves within DEADLINE + 640 (worst
599 cycles at 512). The sign-off bench's watchdog run checks both.

Open items:

- **DRS line rate while reads expire is not met.** With one read in two kept until its poison
  DRS takes 2.005 to 2.030 cycles per line at depths 512 and 384 (3,940 to 3,991 lines in
  8,000 cycles against 3,999), and with one read in six it fell 1 or 2 lines under the limit at
  some seeds (3,997 and 3,998 lines; make line-rate at baff9fc). With every read expiring,
  where the interface lets Req give up reads, DRS takes 2.76 to 2.91 cycles per line (2.36 to
  2.60 at 2ed5da1). With both directions at line rate the media command path carries
  one command per core cycle, so a DRS slot that finds no line is not made up, and the poisons,
  which the scan finds up to a sweep after their deadlines, leave later than the gaps that their
  reads leave in the answers. `make line-rate` (tests/line_rate/run.sh) checks DRS and fails;
  the sign-off bench prints DRS for these loads without checking it. Its row is in
  signoff/pending, and `make signoff` exits with an error while it stands.
- The layout of baff9fc (run s16) is unfinished, and `make signoff` has not been run on it. Its
  clock insertion at SS and crossing skew after the ECO's first round are over their limits,
  since the removal of a core trunk buffer was timed at 323.3 ps without its wire and came back
  at 353.8 ps once rerouted.
- The integration notes' figures are still run s13's (RTL 558595c), not read again on s15 or
  s16.

No ECO script, patch or metal change was made for any layout; the flow's ECO and eco_slew
stages are generic, so none stays outside the build.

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

At release 1.0 every target below was met, with no row in signoff/pending. The CI time was
open then: `make test` took 21 minutes (1,270 s) in a fresh clone of d805349 on an idle
machine, and CI's time follows the host's load. Two shorter global placements cost
too much setup slack at global routing, a 9/5 thread split between flow and function checks was
not faster, and the function checks alone take 18 to 23 minutes.

## Targets and measured results

Release 1.0's figures come from run s8 (flow 70bff35, [runs/s8.rst](runs/s8.rst)) and its
sign-off runs s8b (`--record`, commit 8a02763, [runs/s8b.rst](runs/s8b.rst)) and s8c
(`--release`, commit a939cb0, [runs/s8c.rst](runs/s8c.rst)), which repeated s8's figures. RTL
558595c's come from run s13 (flow 336cf6e), its reports and views, and its sign-off run at
commit 336cf6e ([runs/s13.rst](runs/s13.rst)), SIGNOFF PASS; every target is met in both. The
RTL 2ed5da1 has the figures of run s15 (flow 8245753), its reports and views, and its sign-off
run at commit 8245753, SIGNOFF PASS. The present RTL, baff9fc, has no finished layout: its
column gives the sign-off command's function checks at baff9fc (lock, design, bench, coverage
and mutants, all passed), `make line-rate` at baff9fc and the synthesis of run s16, and its
layout rows are open.

| Target | Limit | Release 1.0 (s8) | RTL 558595c (s13) | RTL 2ed5da1 (s15, sign-off run at 8245753: PASS) | RTL baff9fc (s16 not finished) | Source | State |
|---|---|---|---|---| --- |---|---|
| Read throughput, cycles per line | 2.0 | 2 | 2 | 2 (function checks) | 2 (function checks) | `signoff` goals | met |
| Write throughput, cycles per line | 2.0 | 2 | 2 | 2 (function checks) | 2 (function checks) | `signoff` goals | met |
| Line rate while reads expire, both directions at line rate, one read in two kept until its poison (RwD / DRS cycles per line) | 2.0 / 2.0 | not measured | not measured | RwD 2.007 to 2.019, DRS 2.039 to 2.090 (seeds 1 to 4, both depths, +test=line_rate on 2ed5da1) | RwD 2.000, DRS 2.005 to 2.030 (seeds 1 to 4, both depths, make line-rate) | bench | RwD met at baff9fc; DRS open (signoff/pending, line_rate) |
| Read return, core cycles (bench_read_return_cycles) | 8 | 8 | 8 | 8 (function checks) | 8 (function checks) | `signoff` goals | met, no spare cycle |
| Poison after the deadline, every read on one TS macro (bench_poison_cycles) | 640 | 505 (a burst of about 254 reads) | 495 (sustained line rate) | 517 (sustained line rate, sign-off run of s15) | 513 (sustained line rate, function checks) | `signoff` goals | met; release 1.0's RTL misses it at sustained line rate |
| Die area | 56,000 um2 | 55,987 um2 (216 x 259.2 um) | 55,987 um2 (216 x 259.2 um) | 55,987 um2 (216 x 259.2 um) | open (s16 not finished) | `signoff` goals | met in s8, s13 and s15 |
| Setup slack, routed, SS | 0 | +22.5 ps | +15.0 ps | +15.4 ps | open (s16 not finished) | `signoff` slack | met in s8, s13 and s15 |
| Hold slack, routed, func / shift | 0 | func +4.6 ps, shift +5.1 ps (FF) | func +5.0 ps, shift +5.0 ps (FF) | func +2.3 ps, shift +2.3 ps (FF) | open (s16 not finished) | `signoff` slack | met in s8, s13 and s15 |
| Insertion delay at SS, clk_core / clk_div2 / clk_div4 | 350 / 420 / 420 ps | 348.2 / 400.2 / 362.2 ps | 346.5 / 398.5 / 336.6 ps | 347.6 / 393.4 / 327.3 ps | open (s16 not finished) | clock report | met in s8, s13 and s15 |
| Skew in each domain at SS and FF | 80 ps | 39.8 / 50.8 / 31.2 ps at SS; 33.1 / 43.3 / 27.4 at FF | 43.2 / 39.4 / 19.7 ps at SS; 34.8 / 32.1 / 18.7 at FF | 58.1 / 75.7 / 16.4 ps at SS; 46.8 / 58.5 / 15.3 at FF | open (s16 not finished) | clock report | met in s8, s13 and s15 (clk_div2 at SS 4.3 ps inside) |
| Skew at crossing registers, SS and FF | 80 ps | 78.2 ps at SS, 52.5 at FF (worst crossing) | 68.9 ps at SS, 51.2 at FF | 77.9 ps at SS, 58.3 at FF | open (s16 not finished) | clock report | met in s8, s13 and s15 |
| Crossing groups, func and shift, setup and hold, SS and FF | met | all met, no exception between the clocks | all met | all met | open (s16 not finished) | crossing report | met in s8, s13 and s15 |
| Clock pin slew at TT | 60 ps | 55.2 ps | 48.1 ps | clocks check passed; 50.1 ps read on the final database with the ECO's extraction | open (s16 not finished) | `signoff` clocks | met in s8, s13 and s15; missed in s14 (66.3 ps, 12 pins) |
| Signal slew | 320 ps | 306.2 ps, 0 pins over | 287.6 ps, 0 pins over | 280.1 ps at SS (electrical passed) | open (s16 not finished) | `signoff` electrical | met in s8, s13 and s15 |
| Static IR drop per rail, fed at the M9 pins | 3% | 1.14% VDD, 1.26% VSS | 1.14% VDD, 1.45% VSS | 1.14% VDD, 1.25% VSS | open (s16 not finished) | `signoff` ir; [drop map of s6](runs/ir_drop_s6.png) | met in s8, s13 and s15 |
| DRC, LVS, routing, antennas | clean | drc, lvs and routing pass; antenna n/a (the kit has no antenna rules) | the same | drc, lvs and routing pass; antenna n/a | open (s16 not finished) | `signoff` | met in s8, s13 and s15 |
| Final netlist against the RTL (`signoff` rtl), and against synthesis (equiv) | proved | both pass in s8b and s8c (rtl 6 of 6, equiv 6 of 6) | rtl 6 of 6, equiv 6 of 6 | rtl 7 of 7 passed, but 1 of 53,469 compare points (u_core.entries_used[1]) rests on 20,000 random cycles, not a proof; equiv 6 of 6 | open (s16 not finished) | `signoff` rtl and equiv | met in s8 and s13; s15 not fully proved |
| SLVT share of cells | 32% | 1.0% | 1.2% | 1.7% | open (s16 not finished) | scripts/cell_mix.tcl | met in s8, s13 and s15 |
| Bench coverage, lines and branches | 90% | 99.8% and 99.3% | 99.8% and 99.8% | passed, 3 of 3 items (percentages not read) | 99.8% and 99.8% (function checks) | `signoff` coverage | met |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 29 of 30, 20 of 20; survivor 29 is an equivalent mutant (`make formal`, [design review](doc/design_review.rst)) | 29 of 30 all, control passed (sign-off run of s15); survivor 29 | 29 of 30 all, 20 of 20 control (function checks); survivor 29 | `signoff` mutants | met |
| Cells at synthesis | 100,000 | 93,259 | 93,756 | 93,633 (sign-off run of s15) | 94,711 (synthesis of s16; the sign-off count not made) | `signoff` record | met |
| Power at TT, workload | none set | 109.2 mW | 109.4 mW | 109.4 mW | open (s16 not finished) | `signoff` power | recorded in s8, s13 and s15 |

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
|---|---|| --- 
| `make test` | the CI test command (CI runs it at 14 threads; its last run, at d417970, took 935 s; earlier runs on this machine took 1,669 to 2,058 s; [runs/ci_checks.rst](runs/ci_checks.rst)): lock, design, bench, coverage and mutants checks of `signoff`, the reference model's tests, the flow through global placement and scan stitching with the placed-design checks and the early sign-off run, `make formal` and `make test-depth384`, side by side |
| `make` | the flow to detailed placement, one database per stage under build/flow |
| `make final` | the flow to the routed, ECO'd and filled database and its GDS |
| `make signoff` | the whole flow, the views, the project's own scripts and the sign-off command (2 checks side by side, since its rtl check alone takes 24.3 GB; on a 48 GB machine give it a swap file as a guard, for example 32 GB: `fallocate -l 32G /var/cache/swapfile; chmod 600 /var/cache/swapfile; mkswap /var/cache/swapfile; swapon /var/cache/swapfile`) |
| `make reports` | clock report, crossing report, cell mix and routed floorplan check on the final database || open (s16 not finished) 
| `make fourstate`, `make scan-sim` | the four-state reset simulation and the scan shift simulation |
| `make line-rate` | the bench's line-rate passes at depths 512 and 384 with DRS checked (tests/line_rate/run.sh, Verilator, about 8 minutes); fails while DRS line rate is open |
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
|---|---|---|| --- 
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
