==================================================
s2: placement of the write-id RTL at depth 512
==================================================

RTL 687c83d, TRACKER_DEPTH 512, flow through detailed placement with repair at 8 threads
(synthesis 115 s, floorplan 15 s, power grid 92 s, scan swap 21 s, global placement 379 s,
scan stitching 27 s, detailed placement 155 s).

Size. Synthesis gives 94,016 cells (27,475 um2 with macros), of which 16,569 are flops. The
placed design has 102,249 standard cells without taps and macros (109,310 instances with 7,049
taps): 8,245 repair buffers, including 2,159 port buffers and 1,261 hold buffers, were added by
placement. The plan's estimate was 50,000 placed cells. Depth 384 would save about 10% of the
cells but holds only about 384 reads in flight, below the 430 that 850-cycle media latency needs
at line rate, so 512 stays. Most of the growth is register-bound: 13,000 flops have an enable,
and ASAP7 has no enable flop, so each costs a mux, and each QN-only flop brings an inverter.

Floorplan. The core is 211.68 x 254.88 um (height 1.204 times width) at 51.6% utilisation of
cells and macros after synthesis, 55.6% after placement. The twelve macros sit in the bands and
the west cluster as specified, and ``make check-floorplan`` passes on this database.

Timing at placement (ideal clocks, 5% derates, setup uncertainty 3%)::

    worst slack max 4.12
    tns max 0.00
    worst slack min 9.89
    tns min 0.00

Repair took setup from -67.6 ps to +4.1 ps with 7 resized cells and 2 buffers, and hold at FF
from 1,103 failing endpoints to none with 1,261 buffers. This meets the placed target (clk_core
no worse than -59 ps).

Scan. Sixteen chains: fourteen on clk_core (1,038 and 1,039 flops), one on clk_div2 (1,725)
and one on clk_div4 (293). The scan shift simulation of this netlist passes on every chain.

Cell mix: LVT 97.8%, RVT 2.2%, SLVT 7 cells (0.0%).

Not checked here: the global-route congestion map at the pair channels, which comes with the
clock tree run.
