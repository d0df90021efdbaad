==========================================================
Run s13: the repaired RTL, ECO with slew repair to the end
==========================================================

Run s13 takes run s12's build folder from its routed database (RTL 558595c, every stage
through detailed routing as in runs/s12.rst) and makes the ECO stage and everything after it
again, with the flow changes that s12's sign-off called for. s12 failed its sign-off on 5
pins over the 320 ps slew limit at SS that the ECO's first round left after its reroute::

    make final THREADS=8

Three tries of the ECO were made in this run; the first two were stopped at the point where
they showed a pin that the stage would leave over the limit.

First try: the second SS round repairs slew (b37bd82)
=====================================================

The first round gave the same report as in s12 (37 pins over the limit at SS on the routed
wires, 5 after its repair and reroute, setup -2.7 ps). The second round, which now repairs
slew and capacitance before setup, mended the read buffer's d1_data pins that failed s12's
sign-off, and left 2 pins over the limit (setup +15.8 ps)::

    Pin u_clock_reset.u_div4_mux.u_cell/B2 ^   slew 348.07 ps  (max 320)
    Pin u_clock_reset.u_div2_mux.u_cell/B2 ^   slew 345.20 ps

Both are loads of the test_mode port buffer's net (BUFx2 at the south edge, 6 loads, 31 fF of
wire to the three clock muxes' selects and their inverters). The func SDC holds test_mode at 0
by case analysis, and repair_design passes over a net held constant, so no round could mend
it. Detailed placement frees the test pins around its repair_design for this reason. The ECO
now does the same around its slew repair, setting the values that the round's SDC gives again
after it (commit cc31b5a). The try was stopped in its FF round.

Second try: the test inputs freed (cc31b5a)
===========================================

The first round's repair found 108 pins over its margin (10% under the limit) where s12's
found fewer, since the freed scan_enable and test_mode nets now count, and inserted 110
buffers; it left 4 pins over the limit after its reroute and setup at -4.1 ps. The second
round left 1::

    Pin _117834_/A1 ^   slew 378.38 ps  (max 320)

an AO21 input on the read buffer's data select, 77.3 um from its BUFx5 driver
(place16918), whose routed wire to it has 7.5 kOhm (from the SPEF, driver to load). The
resizer plans its buffers on placement estimates of the wires (EST-0027: the nets it changes
are timed without wires), and the route runs about twice the Manhattan distance. The ECO
now runs the SS round again, at most twice, while the round before left a pin over the limit
(commit 4476bc5), and the try was restarted.

Third try: up to two more SS rounds (4476bc5) and the eco_slew stage (336cf6e)
==============================================================================

The rounds gave (each round's report is ``build/flow/eco/eco_ROUND.rpt``)::

    func_ss        routed: latest clk_core sink 372.7 ps at ss
                   core_trunk_buffer_0 taken out: 339.2 ps timed without its wire
                   routed: 37 slew and 0 capacitance violations at ss
                   routed: worst crossing skew 97.3 ps at ss over 4259 paths
                   routed: setup WNS -18.1 ps at ss
                   48 crossing-skew buffers on 325 clk_core crossing registers, none left unmoved
                   159 cells added, 822 nets of changed cells rerouted
                   repaired: latest clk_core sink 347.3 ps at ss
                   repaired: 4 slew and 0 capacitance violations at ss
                   repaired: worst crossing skew 68.4 ps at ss over 4259 paths
                   repaired: setup WNS -4.1 ps at ss
    func_ss_setup  36 cells added, 83 nets rerouted
                   repaired: 1 slew and 0 capacitance violations at ss
                   repaired: setup WNS 15.2 ps at ss
    func_ss_slew1  5 cells added, 10 nets rerouted
                   repaired: 1 slew and 0 capacitance violations at ss
                   repaired: setup WNS 15.0 ps at ss
    func_ss_slew2  0 cells added, 0 nets rerouted (a detailed route all the same)
                   repaired: 1 slew and 0 capacitance violations at ss
                   repaired: setup WNS 15.0 ps at ss
    func_ff        routed: hold WNS -9.9 ps at ff
                   27 hold buffers, 54 nets rerouted
                   repaired: hold WNS 5.0 ps at ff
    shift_ss_ff    routed: hold WNS -21.5 ps at ss/ff
                   107 hold buffers, 214 nets rerouted
                   repaired: hold WNS 5.0 ps at ss/ff

The two extra SS rounds did not mend the AO21 input: the resizer sees the pin over the limit
on the routed parasitics but plans its fix on the estimate, which shows none. They cost about
40 minutes and stay in the flow for pins that a round's own estimates leave; that they
reroute with no cell changed is left as it is in this run.

While the ECO ran, the new eco_slew stage (commit 336cf6e) was tried on a copy of the second
extra round's database: each load pin still over the limit at SS on the routed parasitics gets
a BUFx4 halfway between its driver and itself, with one reroute. It placed one buffer (moved
16.8 um by legalisation), left 0 pins over the limit, and setup at +15.0 ps; hold through the
driver at FF read +72.9 ps. The stage runs after the ECO in the flow.

eco_slew, fill and final
========================

The ECO stage took 8,363 s at 8 threads (six rounds). The eco_slew stage (1,228 s) found the
same pin on the ECO's output and mended it::

    routed: 1 slew and 0 capacitance violations at ss
    slew_split_buffer_0 on net16918: load _117834_/A1 at 378.2 ps, driver place16918, 77.3 um away, buffer at (130.90, 33.88)
    1 cells added, 2 nets rerouted
    9 routed nets meet a pin in a router worker without its access points; rerouted
    repaired: 0 slew and 0 capacitance violations at ss
    repaired: setup WNS 15.0 ps at ss

Fill took 34 s and the final stage 225 s: 111,008 cells, 57.6% utilization.

With the eco_slew stage new in the Makefile, ``make final`` began synthesis again although
its inputs' content was unchanged (GNU Make 4.4.1, with the new stage's database not yet
there); it was stopped within three minutes, before it wrote a netlist, and
``make build/flow/eco_slew/brotula_vma.odb`` followed by ``make final`` built the stage and
those after it alone. The cause is not found.

Sign-off
========

The views (``make -j 2 views THREADS=4``), the project's scripts (``make reports fourstate
scan-sim CHECK_STAGE=final THREADS=4``, ``make check-views``, ``make pictures``) and the
sign-off command with ``--record`` at ``-j 3`` ran on this final database at commit 336cf6e,
with signoff/pending empty. The views and every script passed::

    clock_report: all targets met at ss (and at ff)
    clk_core     14532     303.3     321.7     346.5      43.2  350/80     met
    clk_div2      1728     359.0     375.7     398.5      39.4  420/80     met
    clk_div4       296     316.9     324.5     336.6      19.7  420/80     met
    clk_core to clk_div2   1775       19.3       68.9       68.9     met
    crossing_report: func and shift at ss and ff met
    cell_mix: SLVT 1.2% of 111008 cells, utilisation 57.6%
    check_floorplan: all targets met
    FOURSTATE PASS: 24 control outputs known in 1676 samples
    SCAN PASS: 16 chains, 1853 shift cycles
    check_views: timing PASSED (every mode and corner)

At FF the clock report gives skews of 34.8, 32.1 and 18.7 ps and a worst crossing skew of 51.2
ps. The layout picture is runs/layout_s13.png.

The sign-off run gave **SIGNOFF PASS**: 28 checks passed, 6 not applicable (frozen, antenna,
rebuilt, levels, faults, record), in about 117 minutes at -j 3. It wrote its 17 figures to
runs/signoff.csv, which is committed as the record. From its report::

    slew/func/SS         0 pins over; worst wire29235/A 0.2876 ns (at most 0.32)
    setup/func/SS        0.014956 ns, u_core.u_read_buffer.e1_id[1] to u_core.u_tracker.u_state.state[504][1]
    hold/func/FF         0.005024 ns, u_core.u_counters.total[5][1] to count_link_resets[1]/SI
    hold/shift/FF        0.004984 ns, media_rd_data[104] to u_media_data.rd_in_data[104]
    clock slew/func/TT   48.106 ps (at most 60), 0 of 16546 pins over
    ir drop/VDD          1.1383 % (at most 3); VSS 1.4529 %
    power total          109.4 mW on the workload, func, TT

.. list-table::
   :header-rows: 1

   * - Figure
     - s13
     - s12
     - Release 1.0 (s8)
   * - setup slack, func SS
     - +15.0 ps
     - +18.6 ps
     - +22.5 ps
   * - hold slack, func FF and shift FF
     - +5.0 ps and +5.0 ps
     - +5.1 ps and +4.6 ps
     - +4.6 ps and +5.1 ps
   * - signal slew, worst at SS
     - 287.6 ps, 0 pins over
     - 473.5 ps, 5 pins over 320
     - 306.2 ps, 0 over
   * - clock pin slew at TT
     - 48.1 ps
     - 48.2 ps
     - 55.2 ps
   * - IR drop, VDD and VSS
     - 1.14% and 1.45%
     - 1.14% and 1.45%
     - 1.14% and 1.26%
   * - power at TT, workload
     - 109.4 mW
     - 109.5 mW
     - 109.2 mW
   * - cells, synthesis and final
     - 93,756 and 111,008
     - 93,756 and 110,998
     - 93,259 and 108,996
   * - coverage, lines and branches
     - 99.8% and 99.8%
     - 99.8% and 99.8%
     - 99.8% and 99.3%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20

Not done in this run: the release run (``make signoff SIGNOFF_FLAGS=--release``), which
compares a new run's figures with this record, and a build from an empty folder at this
commit.
