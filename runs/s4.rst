=====================================================
s4: full flow from a clean machine, and sign-off s4n
=====================================================

Run s4 (RTL 07d0170, scripts of commit 583c462 up to routing) rebuilt every stage on a new
machine with ``make route_global BUILD=build/flow THREADS=8`` and ``make route_detail
THREADS=12``. s4n is its routed database taken through fill, the final stage and the GDS by
hand with the stage scripts (no timing ECO), as s3n was; the whole sign-off run below is on
s4n.

Stages
======

==============  ==========  ============================================================
stage           runtime     result
==============  ==========  ============================================================
synth           103 s       93,432 cells (the same count as s3)
floorplan       17 s        byte-identical database when run twice
pdn             95 s        62 M7 straps drawn on to the core edges
scan_swap       23 s
place_global    384 s
scan_stitch     21 s        16 chains: 14 on clk_core (1,038 or 1,039 flops), 1 on clk_div2
                            (1,725), 1 on clk_div4 (293)
place_detail    148 s       setup +21.3 ps, hold +9.6 ps (ideal clocks); scan_enable tree
                            at most 66 loads a net; 1,027 hold buffers
cts             349 s       functional hold at FF alone: 5,591 endpoints, 5,681 buffers,
                            worst +13.9 ps; shift hold at SS and FF: 795 endpoints, 1,009
                            buffers, worst +9.7 ps
route_global    403 s       no overflow (pair-channel mouths 62% to 71% of their vertical
                            tracks); 109,059 cells, 57.4% utilisation; setup -5.7 ps at SS
                            with both corners loaded
route_detail    2,765 s     48,315, 9,739, 7,725, 524, 58, 9, 9, 0 violations; 0 left
==============  ==========  ============================================================

Two first tries of the clock tree stage were stopped and are not in the table: one timed the
scan chain links under the functional clocks at a 25 ps hold margin and added 16,642 hold
buffers; one kept the 25 ps margin on every endpoint. The stage now keeps 15 ps and gives the
macros' clock pins 20 ps more hold uncertainty.

Global route took 2.6 minutes here, against 14 on s3.

Own scripts on s4n
==================

``scripts/clock_report.tcl`` at SS (``build/flow_s4n/reports/clock_ss.rpt``)::

    clock        sinks    min ps   mean ps    max ps   skew ps   limit  result
    clk_core     14569     302.3     316.8     338.3      36.0  350/80     met
    clk_div2      1728     321.2     372.3     407.1      85.8  420/80  MISSED
    clk_div4       296     310.5     316.7     341.2      30.7  420/80     met

    crossing              paths     min ps     max ps   worst ps  result
    clk_core to clk_div2   4902       39.3       94.7       94.7  MISSED
    clk_div2 to clk_core   7428      -86.5        2.5       86.5  MISSED
    clk_core to clk_div4    474      -13.9        9.2       13.9     met
    clk_div4 to clk_core    166      -28.1       11.2       28.1     met

At FF every figure met (clk_div2 skew 68.2 ps, clk_core to clk_div2 70.3 ps). The divided tree
spreads from 321 ps (media read ids) to 407 ps (media spare data): some clk_div2 registers hang
on upper tree levels, and one leaf of clk_div4 reaches synchronizer flops 88 um from its buffer.

``scripts/check_floorplan.tcl`` on the routed database (``CHECK_ROUTED=1``, after a fix that
leaves filler cells out of the utilisation): every target met; 1,125 of 3,375 M7 tracks kept
free, 2,517 M7 segments over 112,286 routed signal nets, 16 chains (14 on clk_core with 14,543
flops, one on clk_div2 with 1,725, one on clk_div4 with 293). ``make scan-sim`` on the final
netlist of s4n: ``SCAN PASS: 16 chains, 1853 shift cycles``. ``make fourstate`` on the RTL:
``FOURSTATE PASS: 24 control outputs known in 1676 samples``.

``scripts/crossing_report.tcl``: every crossing group met in func at SS and FF (worst SS hold
12.0 ps, clk_core to clk_div4; worst FF hold 6.1 ps), with no exception between the functional
clocks; shift mode has one clock and no group. ``scripts/cell_mix.tcl``: LVT 91.4%, RVT 7.8%,
SLVT 0.8% of 109,059 cells; utilisation 57.4% of a 53,953 um2 core.

Whole sign-off run on s4n
=========================

``signoff run signoff/brotula_vma.toml -D build=build/flow_s4n --out build/signoff/s4n -j 6``,
2,914 s. Verdict: SIGNOFF FAIL, 23 passed; failed rtl, ir, slack, clocks, electrical, record;
not applicable frozen, antenna, rebuilt, levels, faults. DRC, LVS, routing, grid, gatesim (24
of 24), bench (15), equiv, crossings, power, parasitics and corners passed.

- rtl: an error, not a finding. Yosys's read_slang was killed (signal 9) while other checks of
  the same run held memory; a rerun of ``--only rtl`` alone was stopped after 20 minutes at
  24 GB so that the ECO stage could have the memory.
- ir: static drop 4.40% on VDD and 3.92% on VSS, against 3%, at the two timestamp macros of
  the tracker cluster (6.3, 87.8 um and 38.1, 87.4 um). Fed at the ten M9 pin shapes of each
  net. Those macros are 8.4 um wide and are crossed by one or two M7 straps of each net, each
  one track (32 nm) wide, which is the likely limit; the grid has not been changed yet.
- slack (worst path of each mode and corner, from ``timing/MODE/CORNER/{setup,hold}.rpt``)::

      func  SS setup     -6.7 ps  u_core.u_read_buffer.e1_id[1] -> u_core.u_counters.total[0][31]
      func  SS hold      12.0 ps  u_core.u_issue_queue.cmd_stage_addr[70] -> u_media_queue.media_cmd_addr[70]
      func  TT setup    221.1 ps  s2m_drs_ready -> u_core.u_host_out.s2m_drs_data[48]
      func  TT hold       8.4 ps  u_core.u_issue_queue.cmd_stage_addr[70] -> u_media_queue.media_cmd_addr[70]
      func  FF setup    288.2 ps  s2m_drs_ready -> u_core.u_host_out.s2m_drs_data[48]
      func  FF hold      -0.1 ps  u_media_data.rd_in_id[9] -> u_media_data.wr_accepted (SI)
      shift SS setup   1049.5 ps  rst_core_n -> u_clock_reset.u_core_sync_core.sync_first_stage
      shift SS hold      -5.5 ps  u_media_data.rd_in_data[340] -> u_core.u_read_buffer.e1_data[340]
      shift TT hold      -9.3 ps  (same path)
      shift FF hold     -15.2 ps  (same path; 4 endpoints)

  The SS setup miss is 3 endpoints, a 26-level counter path that starts at a register fanning
  out through two repair buffers (place16544, 33 loads; place16541, 39 loads). The shift hold
  miss crosses from the clk_div2 tree to the clk_core tree, which scan_clk enters through the
  div2 mux (74 ps at FF behind the scan_clk port buffer, which drives all three muxes) and the
  core mux (17 ps)::

      scan_clk (in)                          0.0010
      input17983/Y (BUFx2)                   0.0265
      u_clock_reset.u_div2_mux.u_cell/Y      0.1002
      ... clk_div2 tree ...
      u_media_data.rd_in_data[340]/CLK       0.2078
      u_core.u_read_buffer.e1_data[340]/D    0.2678   arrival
      u_core.u_read_buffer.e1_data[340]/CLK  0.2713   capture clock (clk_core tree)
      library hold time, uncertainty, CRPR   0.2830   required

- clocks: clock slew 79.9 ps at TT against 60 on eleven pins, the clk_div4 leaf above.
- electrical: 139 pins over the 320 ps slew limit (worst 381 ps at SS), all loads of one
  placement repair buffer (place15316, BUFx10, 119 loads), which the estimates before routing
  had kept under the limit.
- record: runs/signoff.csv had no row yet; this run was not made with ``--record``.

Figures: 93,420 cells at synthesis, die 55,987 um2, core 53,953 um2, cell area 14,782 um2,
wire 993,450 um, power 108.65 mW, setup slack -6.7 ps, hold slack -15.2 ps.

ECO stage
=========

The first ECO runs on s4's routed database showed that the stage's in-session extraction
never reached the timer: on the s4n final database the skew round's own code read 61.3 ps
with ``extract_parasitics`` alone and 94.7 ps after ``read_spef`` of the same extraction. Its
rounds now read a SPEF.

The next attempts ended in their detailed reroute. Two were killed by the kernel for memory
(about 26 GB for the round, while sign-off checks of up to 24 GB ran beside it). The third ran
alone and stopped with signal 11 at 27.6 GB: in its first iteration the router reported
``checkConnectivity break`` on 12,553 nets, almost all of them untouched. ``extract_parasitics``
drops the router's patches from the wires in memory (the sign-off command's help says the same
of the final database), so the round's own extraction had broken the wires it then asked the
router to keep. The s3 attempt that died in its reroute with no message most likely met the
same. Each round now reads a SPEF that a session of its own extracted from the round's input
(``flow/eco_extract.tcl``), and extracts in memory only after its database is written.

The stage now makes three rounds (func SS: slew repair, far clock sinks, crossing skew and
setup; func FF: hold; shift SS and FF: hold), each with one reroute. On s4's routed database
its first round found 139 slew violations (repair_design added 112 buffers and resized 27
cells), two far clock groups (7 and 1 clock pins), 16 groups of clk_core registers to clock
later for crossing skew, and setup at -6.7 ps at SS, the figure sign-off gave on s4n.

With the separate extraction the first round rerouted cleanly (149 cells added, 348 nets
rerouted, 3 router violations after the third pass and none after the fourth). Its own report
on the rerouted wires (``build/flow/eco/eco_func_ss.rpt``)::

    routed: 139 slew and 0 capacitance violations at ss
    routed: worst crossing skew 94.7 ps at ss over 12970 paths
    routed: setup WNS -6.7 ps at ss
    repaired: 4 slew and 0 capacitance violations at ss
    repaired: worst crossing skew 84.3 ps at ss over 12971 paths
    repaired: setup WNS -8.3 ps at ss

Setup repair read +12.8 ps when it ended but -8.3 ps (one endpoint,
u_core.u_counters.total[3][31]) on the rerouted wires: the resizer timed the nets it changed
with wire-load models (EST-0027), since the round had given it no estimate. Crossing skew
fell by 10 ps with sixteen clock buffers, and stays over the 80 ps target because the
clk_div2 tree itself spreads by 86 ps.

The second round (func at FF alone) read hold at -21.8 ps on the first round's output and
+5.0 ps after 101 cells and a clean reroute. The third (shift at SS and FF) read -44.9 ps, since
the skew buffers clock some clk_core capture registers later in shift mode too, and -6.0 ps
after 32 cells and its reroute, at u_core.u_read_buffer.e1_data[2]. The whole stage took
about 55 minutes at 8 threads (``make final BUILD=build/flow THREADS=8``, commit a5a6e8a), each
reroute under 15 minutes. Fill and the final stage followed; the sign-off run on this
database (s4e) is recorded separately once it is whole.

