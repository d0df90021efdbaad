===================================================
Crossing and clock reports on the ECO'd design s4e
===================================================

Both reports were run on the final database and SPEF of run s4e (RTL 07d0170, flow commit
a5a6e8a, s4's route after the ECO stage, fill and the final stage), with the constraints of
that commit. Each mode and corner had a session of its own with only that corner's Liberty
loaded (``read_corner``), the SPEF read and propagated clocks::

    make crossing-report clock-report BUILD=<folder whose final/ holds s4e's database and SPEF> \
        FUNC_SDC=<func.sdc of a5a6e8a> SHIFT_SDC=<shift.sdc of a5a6e8a>

The entry points no longer depend on the final database as a make target, so a report never
starts a rebuild of the stages, and a missing database, SPEF or constraint file fails the
script. Each session took about 90 s and 3 GB.

Crossing groups
===============

In func a group is every path launched by one functional clock and captured by another. In
shift all three trees run on scan_clk, so the report traces each register's and macro's
clock pin back through buffers and inverters to the output of ``u_clock_reset.u_core_mux``,
``u_div2_mux`` or ``u_div4_mux`` and groups the paths by the tree of the launching and the
capturing register. The trace stops at a mux. In func the report also checks that every sink
of a tree carries that tree's clock alone, which holds on s4e. The trees hold 14,547
registers and 12 macros (clk_core), 1,728 registers (clk_div2) and 296 (clk_div4).

Worst slack in ps of each group, with the number of endpoints under 0 ps where there are any:

.. list-table::
   :header-rows: 1

   * - Group
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - clk_core to clk_div2 setup
     - 181.8
     - 435.7
     - 3,936.7
     - 4,340.9
   * - clk_core to clk_div2 hold
     - 42.0
     - 6.6
     - 145.8
     - 53.1
   * - clk_core to clk_div4 setup
     - 271.8
     - 352.6
     - 4,456.3
     - 4,639.7
   * - clk_core to clk_div4 hold
     - 11.9
     - 6.1
     - 119.0
     - 56.8
   * - clk_div2 to clk_core setup
     - 176.3
     - 366.0
     - 4,101.2
     - 4,402.7
   * - clk_div2 to clk_core hold
     - 124.6
     - 46.8
     - 13.9
     - -6.0 (1 endpoint)
   * - clk_div4 to clk_core setup
     - 328.7
     - 477.2
     - 4,262.0
     - 4,529.7
   * - clk_div4 to clk_core hold
     - 189.6
     - 80.2
     - 75.5
     - 23.2

No path runs between clk_div2 and clk_div4 in either direction, in either mode. No exception
stands between the clocks or between the trees. The other exceptions are the two on the reset
pins (a one-period maximum delay and no hold check), each listed with the comment above it in
the constraints, and shift cuts the clk_core input of the core mux, which the report lists
as a clock network cut rather than a path exception.

From ``crossing_shift_ff.rpt``::

    from       to         check   endpoints  violating   worst ps   result
    clk_div2   clk_core   setup        1116          0     4402.7      met
    clk_div2   clk_core   hold         1116          1       -6.0   MISSED
    ...
      clk_div2 to clk_core hold, -6.0 ps
        from u_media_data.rd_in_data[2]$_DFF_P_
        to   u_core.u_read_buffer.e1_data[2]$_DFFE_PP_/D
    ...
    1 misses in shift at ff:
      clk_div2 to clk_core hold: 1 endpoints under 0.0 ps, worst -6.0 ps, shift at ff
    missed

The miss is the shift hold path into u_core.u_read_buffer.e1_data[2] that the sign-off run
of s4e also gave, and the report now shows that it crosses from the clk_div2 tree to the
clk_core tree. func at SS and FF and shift at SS end in ``met``, shift at FF in ``missed``.

Clock tree
==========

The limits are read from the specification's clock tree table (350 ps clk_core insertion,
420 ps for the divided clocks, 80 ps skew in each domain and at the crossing registers), and
the report fails when the section or a row is missing. Latency is measured from the clk_core
pin to each register's or macro's clock pin, midway between early and late, in func.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - FF
     - Limit
   * - clk_core insertion (latest sink)
     - 389.9
     - 253.8
     - 350
   * - clk_div2 insertion
     - 406.6
     - 281.4
     - 420
   * - clk_div4 insertion
     - 372.4
     - 246.2
     - 420
   * - clk_core skew
     - 88.4
     - 48.8
     - 80
   * - clk_div2 skew
     - 85.3
     - 67.9
     - 80
   * - clk_div4 skew
     - 61.9
     - 45.5
     - 80
   * - crossing skew clk_core to clk_div2
     - 84.3
     - 58.7
     - 80
   * - crossing skew clk_div2 to clk_core
     - 66.3
     - 40.6
     - 80
   * - crossing skew clk_core to clk_div4
     - 13.9
     - 24.1
     - 80
   * - crossing skew clk_div4 to clk_core
     - 60.3
     - 31.1
     - 80

From ``clock_ss.rpt``::

    clk_core   latest       389.9  u_core.u_write_buffer.wr_offer_data[239]$_DFFE_PP_
    ...
      clk_core to clk_div2, skew 84.3 ps
        launch      302.0 ps  u_core.u_counters.count_write_errors[29]$_SDFFCE_PN0P_
        capture     386.3 ps  u_regs.axi_rdata[29]$_SDFFCE_PN0P_
    4 clock targets missed at ss:
      clk_core insertion 389.9 ps at ss, 350 ps allowed
      clk_core skew 88.4 ps at ss, 80 ps allowed
      clk_div2 skew 85.3 ps at ss, 80 ps allowed
      skew from clk_core to clk_div2 84.3 ps at crossing registers at ss, 80 ps allowed
    missed

The report at FF ends in ``met``, and the one at SS in ``missed``. Two of the SS misses are new
since s4n, where clk_core reached at most 338.3 ps with 36.0 ps of skew. The latest clk_core
sink is clocked from ``crossing_skew_clock_427572``, one of the nets of the ECO's
crossing-skew buffers. Those buffers clock clk_core launch registers of the write data later,
so they moved the clk_core to clk_div2 crossing skew from 94.7 to 84.3 ps, but at SS they
also push clk_core past its 350 ps insertion limit and its 80 ps skew limit. The common cause
is the spread of the clk_div2 tree. Once the tree stage keeps it within 80 ps, the ECO needs
no skew buffers. That has not been run yet.

How each report was seen to fail
================================

.. list-table::
   :header-rows: 1

   * - Bad input
     - Report
     - What it printed
   * - CROSS_SLACK_LIMIT=15 (ps), func SS
     - crossing
     - ``MISS clk_core to clk_div4 hold: 6 endpoints under 15.0 ps, worst 11.9 ps``
   * - database with clkbuf_leaf_2_clk_div2_tree (31 clk_div2 sinks, u_regs.axi_rdata[29]
       among them) swapped from BUFx12 SLVT to HB4xp67 RVT, func FF
     - crossing
     - ``MISS clk_core to clk_div2 hold: 6 endpoints under 0.0 ps, worst -111.9 ps``
   * - the same database, FF
     - clock
     - ``MISS clk_div2 skew 168.6 ps at ff``, crossing skew 172.8 and 157.4 ps, ``missed``
   * - a copy of the specification without its clock tree section
     - clock
     - ``MISS no Clock tree section in ...``, exit 1 before the design is read
   * - a SPEF path that does not exist
     - clock
     - ``MISS cannot read .../missing.spef``, exit 1

The limit variables only tighten. CLOCK_SKEW_LIMIT above 80 ps leaves 80 ps in force, and
CROSS_SLACK_LIMIT below 0 is refused. A SPEF that leaves more than 1% of the drivers
unannotated also fails both reports. s4e's own SPEF leaves 204 of 112,710 drivers
unannotated, against 112,772 with no SPEF. Which 204 these are was not read.

Divided test muxes fed from the core tree
=========================================

Since commit a43f4d3 the test inputs of the divided clocks' muxes take the core mux's output.
No database has been built from it yet, so to check the shift grouping against it a copy of
s4e's database had the B1 pins of ``u_div2_mux`` and ``u_div4_mux`` moved from the scan_clk
port buffer's net to the core mux's output net (``clock_root20581``). The crossing report,
with the constraints of a43f4d3 (which cut those inputs in func), found the same three trees
with the same sinks in shift and in func at FF. In func each tree carried its own clock alone. The
timing figures of that copy mean nothing, because its tree was not rebuilt and its SPEF does
not hold the two moved pins (STA-1651), so they are not given here.

Not run or not checked
======================

TT was not reported, and the clock report covers func only, since shift has one clock.
Neither report has run on a database built from the new clock entry. The crossing
report finds the trees by the instance names of the three clock muxes, so a rename there
fails it.
