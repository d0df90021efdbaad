# Brotula-VMA

Brotula-VMA is the CXL.mem variable-latency media adapter of a persistent-memory expander. It
takes fixed-timing CXL.mem requests from the CXL controller on its west edge, tracks each one in
a 512-entry tracker, issues it to the persistent-media controller on its east edge as a split
transaction, and matches the media's answer back to the host tag. Writes are posted (NDR as soon
as the line is buffered), and a watchdog returns a poisoned DRS for any read that the media has
not answered by a programmed deadline. The block is one flat level, `brotula_vma`, implemented
from SystemVerilog to GDS in ASAP7 at 850 MHz with twelve SRAM macros and three synchronous
clocks (clk_core, clk_div2, clk_div4) plus scan_clk.

![Placed layout](runs/layout_placed.png)

## Targets and measured results

Not signed off: the design has been placed, clock-tree built and routed (detailed routing
converged to no violations in run s3), but no saved routed database, GDS or whole sign-off run
exists yet. Each figure names the commit and run that
produced it; runs are recorded in [runs/](runs/), and open items stand in
[signoff/pending](signoff/pending). On the placed netlists of run s3, `signoff` passes bench,
gatesim, equiv, rtl, structure and crossings. RTL freeze is not declared yet.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Read throughput, workload, cycles per line | 2.0 | 2.000 | 1fb5a58, `signoff --only bench` | met |
| Write throughput, workload, cycles per line | 2.0 | 2.000 | 1fb5a58, `signoff --only bench` | met |
| Read return, core cycles | 8 | 8 | 1fb5a58, `signoff --only bench` | met, no spare cycle |
| Watchdog poison after the deadline, every read on one TS macro | 640 | 505 | 1fb5a58, `signoff --only bench` | met |
| Placed setup slack at SS, ideal clocks | -59 ps or better | +10.0 ps | 07d0170, run s3 | met |
| Setup and hold after the tree and global route, SS and FF | met | setup +11.4 ps at SS after global route; hold +14.7 ps at FF after the tree (FF alone) | 07d0170, run s3 | met before routing; not routed yet |
| Insertion delay at SS, clk_core / clk_div2 / clk_div4 | 350 / 420 / 420 ps | 357 / 409 / 438 ps in the routed tree; 346 / 411 / 359 ps with the current tree script on the same placement; met at FF | 07d0170, run s3 | open |
| Skew in each domain / at crossing registers, SS | 80 ps | clk_core 31 / 82 ps clk_core to clk_div2 (current tree script) | 07d0170, run s3 | open by 2 ps |
| SLVT share of cells | 32% | 0.8% (SLVT clock tree) | 07d0170, run s3 | met |
| Global-route overflow | none | 0 (was 3,228 in s2) | 07d0170, run s3 | met |
| Detailed-route violations | none | 0 after 10 iterations (51,133 after the first) | 07d0170, run s3 route | met; database not yet saved, no GDS |
| Static IR drop per rail | 3% | not run | | open |
| Placed cells | about 50,000 planned, 100,000 ceiling | 101,130 placed, 107,693 after the tree | 07d0170, run s3 | open, about twice the estimate |
| Bench coverage, lines and branches | 90% | 99.8% and 99.3% | cba28aa, CI run (runs/ci_checks.rst) | met |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | cba28aa, CI run | met |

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
