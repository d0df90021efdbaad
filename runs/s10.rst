=====================================================================================
Run s10: the repaired RTL laid out; its sign-off failed on die area and the rtl check
=====================================================================================

Run s10 lays out the RTL with the repairs after release 1.0 (commit 8986f96 and the tracker's
Req hold, 558595c). Nothing else in the flow's inputs changed from release 1.0 until the ECO
fix below. The machine was new, so ``build/`` began empty, and every stage was built once, in
order, at 8 threads::

    make final THREADS=8
    make -j 4 views THREADS=8

Synthesis to detailed routing ran from commit 103d6f0, whose flow inputs are those of
558595c. The ECO stage then stopped, was mended (commits cccf4f0 and f3c1c4d, below) and ran
again with fill and the final stage from f3c1c4d.

Synthesis to detailed routing
=============================

The repairs added about 1,000 cells at synthesis (94,297 against 93,259 on release 1.0). The
placement and the clock tree met their figures with the same margins as run s8, and global
routing ended with no overflow::

    cts ss: setup WNS 10.6 TNS 0.0 hold WNS -79.8 TNS -16379.1
    Channel whole die: 0 overflowing gcells, overflow 0
    route_global before repair ss: setup WNS -23.9 TNS -1225.2 hold WNS 0.5 TNS 0.0
    route_global ss: setup WNS 6.6 TNS 0.0 hold WNS 0.5 TNS 0.0
    route_detail: 0 router violations

Hold at FF is left to the ECO's rounds, as in every run since s4.

The ECO stopped on a pin without access
=======================================

The first ECO round (func at SS) read 95 slew violations, a crossing skew of 91.8 ps and setup
-9.6 ps at SS on the routed database, added 154 cells and rerouted their nets. Its detailed
route then stopped::

    [ERROR DRT-1231] Pin u_core.u_tracker.u_state.state\[118\]\[2\]$_SDFFE_PP0P_/SI does not have access point

In incremental mode the router's workers need, for each pin that a routed wire ends on inside
the worker, an access point of that instance's own pin-access class in the same worker.
``flow/eco_access.tcl`` finds such wires before the reroute and takes them away. It took every
class of the master, and so missed this pin: the SI wire ends at x = 79.800 um, a gcell edge,
and the access point there (79.803 um) belongs to another class. The instance's own class is
not readable from Tcl.

A first mend (commit cccf4f0) took each pin's preferred access point alone. That flagged
11,027 nets, whose reroute began with 38,636 violations after the first pass, and the run was
stopped. The second (f3c1c4d) takes the preferred point and every point that the net's own
wire ends on, since the first route ends wires only on the class's points. It flags 58 nets on
this route, the SI net among them, a superset of the old rule's. A round that still stops on
DRT-1231 is now run again with that pin's net rerouted, at most twice.

ECO, fill and final
===================

The ECO stage took 1,550 s at 8 threads from f3c1c4d (s8: 5,263 s on the earlier machine).
Only the func round at SS edited the database::

    routed: 95 slew and 0 capacitance violations at ss
    routed: worst crossing skew 91.8 ps at ss over 4259 paths
    routed: setup WNS -9.6 ps at ss
    repaired: 0 slew and 0 capacitance violations at ss
    repaired: worst crossing skew 77.0 ps at ss over 4259 paths; latest clk_core register 339.5 ps
    repaired: setup WNS 22.6 ps at ss

It added 154 cells, 48 of them crossing-skew buffers on the clock pins of 383 clk_core
crossing registers, and rerouted the 453 nets of changed cells and the 58 flagged nets with 0
violations left. The setup misses before repair were on the tracker's entry-state registers
(``u_state.state[268][1]``, -9.6 ps), whose next-state logic the repairs widened. The func
round at FF read hold +0.6 ps and the shift round +0.6 ps at SS and FF on the routed wires, so
both passed the database on unchanged. Fill took 27 s and the final stage 195 s.

Views and the project's own scripts
===================================

``make -j 2 views THREADS=4`` built every view, each Liberty model in a session with one
corner, beside the sign-off command. The hand-off SDC gives the registers' insertion delay
from the clk_core pin, early to late: clk_core 304.7 to 317.7 ps, clk_div2 361.1 to 386.2 ps
and clk_div4 304.3 to 322.4 ps at SS (s8: 313.6 to 326.9, 370.5 to 391.6 and 327.0 to 341.9).

``make reports CHECK_STAGE=final`` on the final database with the final SPEF.

Cell mix (``scripts/cell_mix.tcl``): 16,565 flops, 83,800 logic cells, 7,594 hold buffers,
2,162 port buffers, 848 clock tree cells, 545 other repair buffers; LVT 91.5%, RVT 7.6%, SLVT
0.9% of 111,514 cells (s8: 108,996); utilisation 56.8%.

``check_floorplan`` on the routed database: all targets met (1,137 of 3,409 M7 tracks kept,
2,817 M7 signal segments on the others; 16 chains, 14,537 flops on clk_core, 1,725 on clk_div2,
293 on clk_div4).

Clock report (``scripts/clock_report.tcl``), latency from the clk_core pin, midway between
early and late, every launch register of each crossing endpoint::

    ss
    clock        sinks    min ps   mean ps    max ps   skew ps   limit  result
    clk_core     14551     299.0     315.0     339.5      40.5  350/80     met
    clk_div2      1728     353.7     377.7     409.9      56.1  420/80     met
    clk_div4       296     296.2     317.2     331.3      35.1  420/80     met

    crossing              pairs     min ps     max ps   worst ps  result
    clk_core to clk_div2   1775       27.7       77.0       77.0     met
    clk_div2 to clk_core   2165      -75.6      -18.5       75.6     met
    clk_core to clk_div4    237       -9.0       10.9       10.9     met
    clk_div4 to clk_core     82      -10.6       23.0       23.0     met

    ff
    clock        sinks    min ps   mean ps    max ps   skew ps   limit  result
    clk_core     14551     204.3     217.3     238.2      34.0  350/80     met
    clk_div2      1728     238.0     258.5     282.1      44.0  420/80     met
    clk_div4       296     192.1     208.4     220.4      28.4  420/80     met

    crossing              pairs     min ps     max ps   worst ps  result
    clk_core to clk_div2   1775       16.8       58.9       58.9     met
    clk_div2 to clk_core   2165      -64.1       -1.5       64.1     met
    clk_core to clk_div4    237      -19.7       -2.3       19.7     met
    clk_div4 to clk_core     82        2.6       30.6       30.6     met

The latest clk_core sink is a write-buffer macro (339.5 ps at SS), and the latest clk_div2
sink the first stage of a synchronizer (409.9 ps).

Crossing report (``scripts/crossing_report.tcl``), worst slack in ps of each group; no group
between clk_div2 and clk_div4 has a path. Every group met in both modes at both corners, with
no exception between the trees:

.. list-table::
   :header-rows: 1

   * - Group
     - func SS setup / hold
     - func FF setup / hold
     - shift SS setup / hold
     - shift FF setup / hold
   * - clk_core to clk_div2
     - 236.1 / 64.1
     - 481.3 / 11.7
     - 3,973.8 / 74.5
     - 4,332.0 / 11.9
   * - clk_core to clk_div4
     - 324.9 / 22.6
     - 432.7 / 14.1
     - 4,543.8 / 33.2
     - 4,688.5 / 14.6
   * - clk_div2 to clk_core
     - 207.3 / 63.6
     - 387.3 / 13.6
     - 4,069.1 / 56.6
     - 4,375.4 / 14.9
   * - clk_div4 to clk_core
     - 346.3 / 89.9
     - 491.5 / 20.1
     - 4,147.0 / 82.5
     - 4,484.3 / 20.8

Fourstate and scan simulations passed on this database (``FOURSTATE PASS: 24 control outputs
known in 1676 samples``, 0 assertion failures, 0 SRAM warnings; ``SCAN PASS: 16 chains, 1853
shift cycles``, fourteen clk_core chains of 1,038 or 1,039 flops).

The outline grew past the die area limit
========================================

The layout picture (runs/layout_s10.png) gives the die as 218.16 x 261.36 um, 57,018 um2 by the sign-off command
against the limit of 56,000 um2 (release 1.0: 216 x 259.2 um, 55,987 um2). The floorplan
stage sized the core from the netlist's instance area at 52% utilization and rounded it up to
the 2.16 um grid. The repaired netlist has 27,964 um2 of instances, which gave one grid step
more in each direction. The die area goal fails on this database, and the chip top's outline
would have changed with it.

``flow/floorplan.tcl`` now fixes the outline at release 1.0's 216 x 259.2 um (commit 8604247)
and stops if the cells and macros fill more than 54% of the core. The repaired netlist fills
51.8%. The stop was seen to fail on a copy of the script with the bound at 50%::

    Floorplan: instances 27964 um2, core 211.68 x 254.88 um, utilization 51.8%
    Error: floorplan.tcl, 30 floorplan: utilization 51.8% is over 54% in the fixed outline

(the message gives the committed bound). Run s11 is the flow again from the floorplan on.

Run times
=========

Wall time of each stage in seconds at 8 threads, run s9 (release 1.0, earlier machine)
against s10 on this machine. s10's ECO time is that of the run from f3c1c4d.

==============  =====  =====
stage           s9     s10
==============  =====  =====
synth           269    134
floorplan       27     14
pdn             170    16
scan_swap       46     19
place_global    858    328
scan_stitch     48     18
place_detail    267    120
cts             1,596  627
route_global    1,219  552
route_detail    7,326  3,005
eco             5,144  1,550
fill            64     27
final           458    195
==============  =====  =====

Sign-off run on s10's database
==============================

``signoff run signoff/brotula_vma.toml -D build=build/flow --out build/signoff/brotula_vma -j 3
--record`` ran on this database from commit 8043acc beside the views and the scripts above,
and ended after 5,884 s::

    SIGNOFF FAIL brotula_vma (not signed off): 26 passed; failed: rtl, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail die_area_um2: 57018 (at most 56000)

It wrote its 17 figures to runs/signoff.csv; that file was put back to release 1.0's record,
since the database is not the one to be released. Its figures, against release 1.0 (s8b):

.. list-table::
   :header-rows: 1

   * - Figure
     - s8b
     - s10
   * - setup slack, SS
     - +22.5 ps
     - +22.6 ps (``u_read_buffer.e1_id[1]`` to ``u_state.state[314][2]``)
   * - hold slack, worst mode and corner
     - +4.6 ps (func FF)
     - +0.56 ps (func and shift FF, ``u_read_buffer.e1_data[32]`` to read-buffer macro 2's
       ``wd_in[32]``)
   * - power at TT
     - 109.22 mW
     - 109.45 mW
   * - cells at synthesis
     - 93,259
     - 94,285
   * - die area
     - 55,987 um2
     - 57,018 um2 (failed)
   * - bench poison figure
     - 505 cycles (burst)
     - 495 cycles (sustained line rate, every read on TS0)

Every other check passed: slack 36 of 36, clocks 16 of 16 (clock pin slew 45.1 ps at TT),
electrical 13 of 13, ir (1.10% VDD, 1.29% VSS), drc, lvs, routing, grid, equiv, gatesim 24 of
24, bench 15 of 15, coverage (lines 99.78%, branches 99.76%), mutants (29 of 30, 20 of 20
control; survivor 29 as before), crossings, exceptions, constrained.

The rtl check failed
--------------------

The rtl check compares the final netlist with the RTL register by register. On release 1.0 it
passed all 6 items; here 3 of 6::

    fail outputs: 2 of 1101 outputs differ from the RTL: m2s_req_ready, media_wr_id[9]
    fail registers: 7235 of 16527 registers' next states differ from the RTL: u_core.u_read_buffer.b1_tag[0], ...
    fail macros: 1107 of 2484 macro inputs differ from the RTL: ...
    note: 40 registers of the RTL have no partner: u_core.u_tracker.u_state.state[167][2], ...
    note: 49 registers of the final netlist have no partner: _168831_, ...

Its list of unproved points names the three state bits of tracker entries 0, 1, 3, 9, 122 and
167 both as "only in the RTL" and as "only in the final netlist", so registers of the same name
were not paired. 16 points differ (``u_read_buffer.b1_tag``), 34 are undecided and 7,219 are
unmatched. The equiv check (final netlist against synthesis) passed, so the question lies
between synthesis and the RTL. The gate-level bench runs (gatesim, 24 of 24) passed on the
final netlist. Whether the netlist differs in function or the check failed to pair registers
is not decided yet, and the check stays failed until a sign-off run passes it.

A first look at the cause, on copies of the netlists and the RTL outside the build:

- Synthesis repeats exactly (flow/synth.tcl gave a netlist equal to s10's), and read_slang with
  the flow's flags and with the check's flags gave the same cells (72,305, equal counts per
  type) and the same 63,536 public wire names after proc, flatten and memory_map. This is a
  structural comparison, not a proof.
- The 19 unnamed flops of the synthesis netlist (``_168831_`` to ``_168849_``) have the D net
  and clock of named registers: the FIFOs' read pointers (``u_beats``, both finders'
  ``u_ready``, ``u_spare``, ``u_poison``, ``u_drs_fifo``) and ``drs_ptr``. memory_dff folds a
  read address register into the memory's read port, and memory_map brings it back as a new
  flop without a name. The entry finders' twins feed the next state of every tracker entry.
  Release 1.0's netlist, synthesized again from its tag, has the same 19 twins, so they alone
  did not fail it.
- A one-step induction over registers paired by name (yosys equiv_make and equiv_induct, twins
  tied to their partners) proved 6,552 points, among them the state bits of entries 1, 3, 9,
  122 and 167, with none of the state bits failing, before it was stopped unfinished. 517
  points failed there (write-buffer macro data inputs and the TRK queues' storage), which the
  induction's assumption that every pair held a cycle before does not settle.

No functional difference has been found, but none is excluded, so the item stays open. The
next step is to synthesize without memory_dff (in scratch: 0 unnamed flops, 93,768 cells
against 94,297) and to run the rtl check on that netlist before the flow is run again.

Run s11: the fixed outline
==========================

Run s11 is s10's build folder carried on at commit 8604247, so synthesis stood and every stage
from the floorplan on was built again at 8 threads (the first stages beside s10's sign-off
run). The floorplan reads::

    Floorplan: instances 27964 um2, core 211.68 x 254.88 um, utilization 51.8%

The placed and tree-built design met its figures, and global routing had no overflow::

    cts ss: setup WNS 9.8 TNS 0.0 hold WNS -82.9 TNS -18753.7
    route_global: cells 112282, utilisation 58.0%
    route_global ss: setup WNS 4.1 TNS 0.0 hold WNS -25.2 TNS -1789.1
    Channel whole die: 0 overflowing gcells, overflow 0

The SS hold figure of these two-corner reports is not a judgement (the divided clocks mix the
corners' latencies); the ECO's rounds and sign-off judge hold. CI's placed-design checks and
the early sign-off run passed on the scan-stitched database (check_floorplan: all targets met;
``SIGNOFF PARTIAL``, 5 passed).

Detailed routing was harder than on s10's larger die: the first pass ended its workers with
40,940 violations (s10: 10,295), and the counts after each pass were 53,919, 11,691, 9,309,
675, 69, 15, 13, and 12 after the eighth and ninth. Its log, read in the next session,
shows that the tenth pass (stubborn tiles) ended at 0 violations, in 4,627 s for the stage
(s10: about 50 minutes). The ECO stage had just started when the session ended, so s11 has no
ECO, final stage or sign-off run; run s12 (runs/s12.rst) takes the flow from synthesis again.

The rtl check's cause
---------------------

Run s12 synthesizes without memory_dff (commit 33c8f72): the netlist has 93,768 cells and no
flop without a name. The rtl check alone (``signoff run ... --only rtl``) on that netlist,
read from s12's floorplan database, passed every item: 1,101 of 1,101 outputs, 16,613 of
16,614 registers' next states and 2,484 of 2,484 macro inputs proved equal to the RTL, and 0
differences in 64 random runs of 20,000 cycles (the one register left to them is
``u_core.entries_used[1]``). The 19 twins were what the check could not pair; how release
1.0's netlist passed with the same twins is not known.
