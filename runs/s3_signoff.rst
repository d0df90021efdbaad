=================================================================
s3: saved route, ECO attempt, unrepaired final and sign-off run
=================================================================

Run s3 (RTL 07d0170) continued from its placed database with the scripts of commit bf4c7f7.
The build folder of this run was lost when the machine was replaced, so this record keeps the
figures that were read from its reports and logs at the time; the excerpts of run s4 will be
committed beside the next record.

Detailed route
==============

``make route_detail BUILD=build/flow_s3 THREADS=8`` took 4,282 s and converged to no
violations (51,133, 9,519, 7,607, 527, 44, ... 9, 9, 0), and the database was saved. Peak
memory was about 20 GB.

ECO stage on the routed database
================================

``flow/eco.tcl`` ran its rounds in order:

- crossing skew, func at SS: the round measured a worst crossing skew of 60.3 ps and moved
  nothing. ``scripts/clock_report.tcl`` read 81.8 ps (clk_core to clk_div2) on the same routed
  wires, from the final SPEF. The two disagree: the round extracts in its own session and
  takes only ``all_registers`` as crossing ends, while the report also counts the macros'
  clock pins. This is open and listed below.
- setup, func at SS: routed WNS +132.2 ps with SS alone, so nothing was repaired.
- hold, func at FF: routed WNS -23.6 ps over 1,022 endpoints, on the data pins of read buffer
  macro 3, on scan SI pins and in the media data unit. Repair added 517 cells and 1,034 nets.
  The first reroute stopped in incremental global route (GRT-0116, congestion); the second,
  with ``-allow_congestion``, was in its detailed route at about 20 GB when the session ended
  and the process with it. The shift-mode round never ran.

Unrepaired final database (s3n)
===============================

Fill and the final stage were run by hand with the stage scripts on the routed database
(fill: 734,346 filler cells on 944 rows), and the GDS with the Makefile's KLayout command.
The final report, both corners loaded, gave 107,391 cells at 56.9% utilisation, setup +12.4 ps
at SS, and hold -59.2 ps at FF (the two-corner pessimism of the divided clocks; the FF-alone
reading is the ECO round's -23.6 ps).

The project's scripts on it:

- ``scripts/clock_report.tcl`` at SS: clk_core 296.6 / 316.3 / 339.8 ps (min / mean / max,
  skew 43.1), clk_div2 max 393.6 (skew 77.5), clk_div4 max 332.7 (skew 25.9): insertion and
  domain skew met. Crossing registers clk_core to clk_div2 81.8 ps, missed against 80;
  clk_div2 to clk_core 79.3, clk_core and clk_div4 at most 20.6, met. At FF every figure met
  (clk_core to clk_div2 60.6 ps).
- ``scripts/crossing_report.tcl``, func at SS and FF: every crossing group met (worst SS setup
  196.7 ps, hold 18.7 ps; FF hold 11.4 ps and more), no exception between the functional
  clocks, and the two reset-port exceptions with their reasons. Shift mode has one clock and
  no group.
- ``scripts/cell_mix.tcl``: LVT 92.7%, RVT 6.4%, SLVT 0.9% of 107,391 cells.

Sign-off run on s3n
===================

``signoff run signoff/brotula_vma.toml -D build=build/flow_s3n --out build/signoff/s3n -j 12``.
The results that were read before the machine was replaced:

- pass: lock, size, structure, bench (15), design, placement, equiv, coverage, grid, gatesim
  (24 of 24), lvs, crossings, parasitics, corners, mutants, macros, power.
- not applicable: antenna (the kit has no antenna rules), rebuilt, frozen.
- error: rtl. Yosys's read_slang was killed (signal 9) by memory pressure from report jobs that
  ran beside it; it is a rerun item, not a design finding.
- fail: drc, two V7.M7.EN.1 markers at (35.02, 15.18) and (69.58, 15.18) um, on 115 of 572
  windows. pdngen had trimmed the two M7 straps over read buffer macro 0's halo back to the
  first M8 strap, so the V7 array there has no M7 end enclosure.
- fail: electrical. Slew on the scan_enable net (16,562 SE pins, 893 to 975 ns) in both modes
  at SS, TT and FF: repair_design treats a net under case analysis as a constant, so only the
  port buffer drives it. port_buffers: scan_clk meets the clock muxes with no buffer, because
  buffer_ports skips inputs under case analysis.
- fail: slack, shift-mode hold: -65.2 ps at SS (423 endpoints), -55.9 at TT, -57.3 at FF (612
  endpoints), on paths such as the media read data into the read buffer's first stage and the
  completion status into the completion unit. In shift mode scan_clk enters the clk_core tree
  and the divided trees at different depths, and the flow repaired hold in the functional mode
  only. Output hold in shift mode on media_cmd_addr missed by 8 to 25 ps.
- the remaining items (ir, routing, clocks, sdc, constrained, exceptions, goals, record) had
  not reported when the machine was replaced, so the run was not whole and no record was
  written.

What changed for run s4
=======================

- ``flow/pdn.tcl``: trimmed M7 straps are drawn on to the core edges (62 straps).
- ``flow/place_detail.tcl``: the test pins are freed while ports are buffered, so scan_clk and
  test_mode get port buffers, and scan_enable stays free for repair_design, which then builds
  its buffer tree.
- ``flow/hold_repair.tcl``: hold is repaired in the functional mode at FF alone (with the
  chains' SI paths timed) and then in shift mode with SS and FF, at a 25 ps margin instead of
  15, since routed FF hold read up to 38 ps worse than the clock-tree estimate.
- ``flow/eco.tcl``: shift-mode hold rounds at SS and at FF.
