=================================
Brotula-VMA block specification
=================================

Brotula-VMA is the CXL.mem variable-latency media adapter of the persistent-memory
expander. It sits between the CXL controller, which speaks fixed-timing CXL.mem, and the
persistent-media controller, which answers whenever it is ready. The block takes each host
request into a tracker entry, sends it to the media as a split transaction and matches the
media's answer back to the host tag. Writes are posted, so the host gets its NDR as soon as
the line is in the write buffer. A read that the media has not answered by a programmed
deadline gets a poisoned DRS from the watchdog, and its late media answer is dropped when it
arrives.

The block is one flat level, ``brotula_vma``, built from RTL to GDS in ASAP7 at 850 MHz. It
has about 50,000 placed cells and 12 SRAM macros. What is seen at the ports and registers,
and every figure that a testbench checks, is given in the interface specification
(``interface.rst``). This document covers how the block is built.

Function
========

The block is organised as a set of units, all in one level.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Unit
     - Clock
     - Function
   * - host interface
     - clk_core
     - Input registers and skid buffers on Req and RwD, beat assembly, NDR and DRS output
       registers and the DRS arbiter.
   * - tracker
     - clk_core
     - Entry and buffer allocation, entry state, the issue queue, completion matching and
       replay after a media-link reset.
   * - watchdog
     - clk_core
     - Timestamp scan against DEADLINE, expiry events into the entry-state update, poison
       tag reads.
   * - write buffer
     - clk_core
     - WB0 to WB3, filled from RwD and drained to the media write port.
   * - read buffer
     - clk_core
     - RB0 to RB3, filled from media read returns and drained to DRS.
   * - media data
     - clk_div2
     - 512-bit write and read registers at the east edge (``vma_media_data``).
   * - media queues
     - clk_div4
     - Four command slots and four completion slots at the east edge (``vma_media_queue``).
   * - registers
     - clk_div2
     - AXI4-Lite slave with DEADLINE, CREDITS, status and counters (``vma_regs``).
   * - clock and reset
     - clk_core
     - Divider, phase outputs, test-mode clock muxes and reset synchronizers
       (``vma_clock_reset``).

SRAMs, clock muxes, clock buffers and synchronizers are used only through their wrappers
(``vma_sram_256x128``, ``vma_sram_256x32``, ``vma_sram_64x256``, ``vma_clock_mux``,
``vma_clock_buf``, ``vma_sync2``). Every port is registered at the boundary with no logic
between the pin and its flop. The only exception is the ready input of an output channel,
which is the load enable of that channel's output register.

Tracker entries
---------------

The tracker holds ``TRACKER_DEPTH`` entries, 512 in the planned build. The fields of an
entry (line address, opcode, host tag and, for a write, its write-buffer line) live in the
two TRK macros. Entry e lives in row e>>1 of macro TRK(e&1), so even and odd entries sit in
different macros. The arrival timestamp of a read lives in the same row of TS(e&1).

The entry state lives in flops, three bits an entry, because a media answer and a watchdog
expiry on one entry must both be settled in a single core cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Meaning
   * - FREE
     - Not in use.
   * - RD_WAIT
     - Read issued, waiting for the media's answer.
   * - RD_TAGREAD
     - Read expired, its host tag not yet read for the poison.
   * - RD_EXPIRED
     - Poison queued or sent, waiting for the late media answer.
   * - WR_HELD
     - Write allocated, its line in the write buffer.
   * - WR_SENT
     - The media accepted the write's data, waiting for its completion.

One entry-state update per cycle handles, each on its own entry index, a read allocation, a
write allocation, a read-return check, a write completion, a data-accepted mark, a watchdog
expiry, a tag-read mark and replay frees. When a read return and an expiry hit one entry in
the same cycle, the return wins.

Reads alternate between even and odd entries and writes take the other parity. If the wanted
parity has no free entry, the other one is used. Each parity has a pre-registered free index,
so allocation costs no search in the cycle that needs it. The media transaction id is the
entry index (10 bits), which the media echoes on its answers.

Request flow and issue order
----------------------------

A read is allocated an entry when it is accepted. In the same pass its fields are queued for
a TRK write, its timestamp (a free-running 32-bit count of core cycles) is written to TS, and
its command enters the issue queue.

A write is allocated an entry and a write-buffer line on its first beat. The two beats are
written into the line, and once both are in, the NDR is queued and the write's command
enters the issue queue in the same cycle.

Commands therefore leave in the order in which their requests became visible to the host, a
read at acceptance and a write at its NDR. The issue queue is one in-order FIFO of 16
commands (entry index, write flag, address). When a read is accepted in the same cycle as a
write's NDR, the write enters first. The queue drains one command per core cycle into the
four command slots of the next clk_div4 beat, slot 0 first, as long as a credit is held. The
media controller executes commands to one line in queue order, so a read returns the data of
every write whose NDR came before it, and the write buffer is never searched by address.

Pipeline
========

Read return
-----------

The read-return pipeline is counted in clk_core edges from E0, the clk_div2 edge (also a
clk_core edge) at which media_rd transfers and the media data unit captures it.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Action
   * - E0
     - media_rd captured at the east edge in the clk_div2 domain.
   * - E1
     - Crossing flop in clk_core.
   * - E2
     - Entry-state check (an answer for an entry that is not RD_WAIT is dropped here and
       counted as late). A line is taken from the pre-registered free-list head. The TRK read
       for the host tag is issued in this stage on TRK(e&1).
   * - E3
     - First half of the line written to the even macro of its read-buffer pair.
   * - E4
     - Second half written to the odd macro, first half read from the even macro.
   * - E5
     - Data flop behind the macro.
   * - E6
     - Repeater flop across the die.
   * - E7
     - DRS output register loaded.

With s2m_drs_ready high and no other DRS traffic, the first DRS beat transfers at E8, which
is exactly the 8-cycle bound. The pipeline has no cycle to spare, so a stage added during
timing closure breaks the bound. The second beat follows at E9 from the odd macro, read at
E5. The line is freed after its second beat leaves. A line that meets a busy DRS channel
waits in the read buffer.

Write path
----------

The write path runs from RwD to the media in these steps.

1. The first beat takes an entry (WR_HELD) and the tail line of the write-buffer ring. The
   TRK write of its fields is queued.
2. Each beat is written into its half of the line (first beat to the even macro of the pair,
   second to the odd one) in the fill phase described under the port schedule.
3. Once both halves are in, the NDR is queued and the command enters the issue queue.
4. The command goes out in a clk_div4 slot. The line may be drained from the second
   clk_div4 edge after its command was staged, when the media is known to have captured the
   command.
5. Lines are drained in ring order into the two-entry write FIFO of the media data unit,
   which offers them on media_wr.
6. When media_wr transfers, the line is freed and the entry moves to WR_SENT.
7. The completion frees the entry. A nonzero status is counted in WRITE_ERRORS.

A write-buffer line is therefore held for the short time between fill and media acceptance,
and a tracker entry holds the write until its completion.

Poison path
-----------

Each TS macro has its own scan pointer. A scanned row whose entry is RD_WAIT and whose
``now - ts`` (32-bit modular) has reached DEADLINE becomes an expiry, and the entry moves to
RD_TAGREAD. A scan result is discarded when its entry was allocated while the read was in
flight, so a new read never sees the previous owner's timestamp. The expiry enters the
tag-read queue, the TRK read fetches the host tag, the entry moves to RD_EXPIRED and the
poison goes to the poison DRS queue. The DRS arbiter alternates between read data and
poisons when both are waiting. The entry is freed when the late answer arrives.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 20 34 30

   * - Macros
     - Kit cell
     - Contents
     - Accesses per two core cycles at line rate
   * - TRK0, TRK1
     - fakeram_256x128
     - Entry fields, entry e in row e>>1 of TRK(e&1)
     - 2 allocation writes and 1 DRS tag read, of 4 slots
   * - TS0, TS1
     - fakeram7_256x32
     - Read timestamps, same mapping
     - 1 timestamp write, the other 3 slots scan
   * - WB0 to WB3
     - fakeram7_64x256
     - 128 write lines, line l in pair l>>6 at row l&63, first half in the even macro
     - 2 fill writes and 2 drain reads, of 8 slots
   * - RB0 to RB3
     - fakeram7_64x256
     - 128 read lines from a free list, same organisation
     - 2 fill writes and 2 drain reads, of 8 slots

Every macro is clocked by clk_core and takes one access per cycle. Read data appears after the
edge that samples ``ce`` and is not held afterwards, so every read result is registered in the
cycle it appears.

Port schedule
-------------

We name the core cycles by the divider's phase. A cycle with div2_edge_next high ends in a
rising edge of clk_div2 and is an *odd* cycle. The cycle after it is an *even* cycle. A
macro access belongs to the cycle in which it is presented, and the macro samples it at the
edge that ends that cycle.

The buffer pairs are phase-interleaved, so fill and drain both run at full rate. In every
cycle the fill writes one macro of a pair while the drain reads the other.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Buffer
     - Even cycle
     - Odd cycle
   * - read buffer
     - fill writes the even macro, drain reads the odd macro
     - fill writes the odd macro, drain reads the even macro
   * - write buffer
     - fill writes the odd macro, drain reads the even macro
     - fill writes the even macro, drain reads the odd macro

The read-buffer phase follows from the pipeline, because E0 is a clk_div2 edge and so ends an
odd cycle. The first-half write sampled at E3 is presented in an even cycle, and the drain
reads the even macro in the odd cycle that ends at E4. A line that meets a busy DRS channel
is drained later, starting in an odd cycle as well.

The write-buffer phase is set by the drain. The wr_offer register must change only at an edge
that begins an odd cycle, so the even half is read in an even cycle and the odd half in the
following odd cycle. The fill takes the opposite phase. A line whose first beat would be
written in an even cycle waits one cycle in the skid buffer, after which back-to-back lines
stay aligned. Fill and drain of different pairs never collide.

The TRK macros give one access per macro per cycle in this priority order:

1. DRS tag read, in its fixed slot at E2 of the read-return pipeline.
2. Poison tag read from the tag-read queue.
3. Replay read after a media-link reset.
4. Allocation write, queued. Allocation stalls when the queue is full.

At line rate in both directions the two allocation writes and one DRS tag read take three of
the four slots in two cycles. Because reads and writes take opposite parities, the two
allocation writes land on different macros. The fourth slot carries poison and replay reads,
which also win over allocation.

A TS macro is written at read allocation and scans one row in every cycle in which it is not
written. The scan pointer of each macro sweeps the rows in use (TRACKER_DEPTH/2).

Watchdog sweep bound
--------------------

At line rate there is one read every two cycles. When reads alternate between TS0 and TS1,
each macro is written once in four cycles and scans in the other three, so a sweep of 256
rows takes 256 x 4/3, about 340 cycles.

The worst case puts every read on one macro, which happens when the other parity has no free
entry. That macro is written every second cycle and scans one slot in two, so a sweep of its
256 rows takes 512 cycles. A read that reaches its deadline just after its row was scanned is
seen at most 512 cycles later. The scan read, the compare, the entry-state update, the
tag-read queue, the TRK read (above allocation in priority), the poison queue, the DRS
arbiter and the output register add about ten cycles. Waiting behind one data line at the
arbiter adds two. The poison's first beat therefore leaves within about 525 cycles of the
deadline, inside the 640 allowed. At TRACKER_DEPTH 384 a macro has 192 rows and the bound
falls to 384 cycles plus the pipeline.

Throughput and latency
======================

The line rate is one 64-byte line per two core cycles in each direction, 64 B / 2.352 ns =
27.2 GB/s. On the host side this is one 256-bit beat per core cycle on RwD and on DRS, one
Req and one NDR per two cycles. On the media side it is one 512-bit line per clk_div2 cycle
on media_wr and on media_rd, and four command slots per clk_div4 cycle, which carry two reads
and two writes.

Buffers hold lines only briefly. A read-buffer line is taken when the media returns the data
and freed after its second DRS beat. A write-buffer line is freed when the media accepts its
data. Outstanding work is therefore bounded by tracker entries alone.

Sustained reads are depth x 64 B over the media read latency, capped by the line rate. At
depth 512 and 1 us, 512 x 64 B / 1 us = 32.8 GB/s, so the line rate of 27.2 GB/s is the
limit. Line rate needs ``TRACKER_DEPTH >= 0.5 x L`` entries, where L is the time in core
cycles that an entry is held. Depth 512 reaches line rate up to about 1,000 cycles (1.2 us)
of media read latency, depth 384 up to about 750 cycles (0.9 us). The block's own share of L
(issue, slots, crossings and E0 to E2) is a few tens of cycles, so these limits are
approximate.

With both directions at line rate the entries are shared. A write holds its entry until its
completion, so ``0.5 x (L_read + L_write) <= TRACKER_DEPTH`` must hold. At depth 512 the sum
of the media read latency and the write completion latency must stay below about 1,000 core
cycles. The workload run is set up inside this limit.

Commands are sent against credits. At line rate one command leaves per core cycle, so CREDITS
must cover the time from a command's slot to its credit's return. The block's own part of
that loop is about ten core cycles (next clk_div4 edge, credit input flop, core update). With
the reset value of 32 credits, the media controller must return a credit within about 20 core
cycles of capturing the command. This figure is an estimate.

The read-return latency from E0 to the first DRS beat is 8 cycles (see the pipeline). The
poison latency is bounded by the sweep at about 525 cycles (see above).

Clocking
========

clk_core enters on the south edge. A test-mode mux (``vma_clock_mux``, select test_mode)
takes scan_clk in its place, and the divider flops sit right behind it. The divider flop for
clk_div2 toggles on every clk_core edge. The one for clk_div4 toggles at each clk_core edge
at which the clk_div2 flop rises, so clk_div4 rises together with every second rising edge of
clk_div2. Each divided clock is taken from a kit clock buffer (``vma_clock_buf``) after its
divider flop, never from the flop's own output, and passes a test-mode mux of its own before
its tree. The three clocks are edge-aligned from any start.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - Clock
     - Defined at
     - Period
     - Relation
   * - clk_core
     - port clk_core
     - 1.176 ns
     - master, modes func and shift
   * - clk_div2
     - output of the clk_div2 clock buffer
     - 2.352 ns
     - generated, divide by 2 from the clk_core port, func only
   * - clk_div4
     - output of the clk_div4 clock buffer
     - 4.704 ns
     - generated, divide by 4 from the clk_core port, func only
   * - scan_clk
     - port scan_clk
     - 5.0 ns
     - asynchronous, shift only

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps. Timing is checked for
setup and hold in both modes at the SS and FF corners with 5% OCV. The fakeram macros have a
typical view only, so their delays are derated by a further 10%, and every timing figure that
involves an SRAM (the 218 ps read, the pins' setup and hold, the hold buffers on macro
inputs) is an estimate. Background on corners and scenarios is in *PVT corners and MCMM*,
sections on PVT corners and on MCMM.

The divider has a reset of its own (rst_clkdiv_n), so the divided clocks run through every
functional reset and each domain's reset reaches its flops. The phase outputs div2_phase and
div4_phase are clk_core flops at the south edge. Each is high in the core cycle that ends in a
rising edge of its divided clock, which lets the media controller and the AXI master on the
top's clk_core find the divided edges. The core uses its own copies (div2_edge_next,
div4_edge_next), so that the pin flops carry no internal load.

Crossings
---------

All paths among clk_core, clk_div2 and clk_div4 are timed for setup and hold at their real
edge relation, with no multicycle or false path between them. Every crossing is a normal path
of one clk_core period. Two rules make that hold for the logic.

* A divided-domain register changes only at its own clock's edges. The core takes its value in
  the core cycle right after the divided edge, so each value is seen exactly once.
* A core register that a divided-domain register reads changes only at a core edge that
  begins the cycle ending in the divided edge (or earlier for clk_div4, as long as it is stable
  at that edge).

.. list-table::
   :header-rows: 1
   :widths: 14 14 56 16

   * - From
     - To
     - Signals
     - Unit
   * - clk_core
     - clk_div2
     - wr_offer_valid, wr_offer_id, wr_offer_data[511:0], wr_offer_poison, rd_ready_req
     - media data
   * - clk_div2
     - clk_core
     - wr_space, wr_accepted, rd_in_valid, rd_in_id, rd_in_data[511:0], rd_in_error
     - media data
   * - clk_core
     - clk_div4
     - cmd_stage_valid, cmd_stage_write, cmd_stage_id, cmd_stage_addr, cpl_ready_req
     - media queues
   * - clk_div4
     - clk_core
     - credit_in, cpl_in_valid, cpl_in_id, cpl_in_status
     - media queues
   * - clk_div2
     - clk_core
     - deadline, credits
     - registers
   * - clk_core
     - clk_div2
     - count_reads, count_writes, count_poisons, count_late, count_write_errors,
       count_link_resets, status_link_rst, status_replay, status_entries
     - registers
   * - clk_div2, clk_div4
     - clk_core
     - div2_rst and div4_rst into link_rst
     - clock and reset

There is no path between clk_div2 and clk_div4. The 512-bit media data registers cross in
both directions, so the skew between the core tree and the clk_div2 tree hits setup and hold
at once on more than a thousand paths. The crossing registers are balanced between the trees
for that reason (see the clock tree).

The only timing exceptions are at the asynchronous pins. The reset pins land only on
synchronizer first stages and get a one-period maximum delay and no hold check. scan_in and
scan_out get a one-period maximum delay and no hold check in func, because the tester is
detached in that mode. scan_clk and clk_core are asynchronous in shift.

Resets
======

Each reset pin is asynchronous and active low. In every domain that uses it, it passes a
two-flop synchronizer and a reset flop, and all flops reset synchronously, because the ASAP7
scan flops have no asynchronous reset. A pin therefore reaches the flops of a domain four or
five edges of that domain's clock after it changes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Reaches
   * - rst_clkdiv_n
     - The divider and the phase flops (core domain).
   * - rst_core_n
     - Everything functional: host side, tracker, buffers, watchdog, counters (core_rst),
       the register file (regs_rst), both media units (div2_rst, div4_rst).
   * - rst_div2_n
     - Both media units and their crossing stages in the core (a media-link reset).
   * - rst_div4_n
     - The same as rst_div2_n.

At power-on every reset is asserted, and rst_clkdiv_n is released at least 16 clk_core cycles
before the others. The divided domains take a synchronous reset only while their clocks run.
The first clk_div4 edge comes four or five core cycles after rst_clkdiv_n rises, so its
synchronizers see the other resets asserted at three edges within the 16 cycles. The
synchronizer and reset flop then hold the clk_div4 domain in reset through its fourth to
sixth edges, whenever the others are released. The expander asserts rst_clkdiv_n at no
other time. Asserted alone, it stops both divided clocks low and the divided domains hold
their state. The core follows the divider's phase, so it
sends nothing to them and takes nothing from them until the clocks run again.

The register file is reset by rst_core_n alone, so a media-link reset changes no register and
drops no AXI response. The core sees the media link in reset through link_rst, a core flop set
while div2_rst or div4_rst is set.

Media-link reset and replay
---------------------------

Either media reset resets both media units and their crossing stages, and the media
controller's port is reset with it. The media keeps every write whose data it has accepted,
together with its command, and drops every other command. It answers nothing from before the
reset.

On entry the tracker stops issuing, empties the issue queue and the crossing stages and
ignores anything still in them. Req and RwD readies go low. When both media domains are out of
reset and the tag-read queue is empty, the tracker replays in these steps.

1. The credit count is reloaded from CREDITS.
2. Every WR_SENT entry is freed, because its data is with the media.
3. Every write still in the write buffer is replayed in ring order, which is NDR order. The
   command goes first and the data follows once the command is captured, as in normal
   operation. The TRK replay read supplies each command's address.
4. The entries are walked by index. A RD_EXPIRED entry is freed, since its late answer will
   not come. A RD_TAGREAD entry is waited for until its poison is queued and is then freed.
   Every RD_WAIT entry is reissued even if its deadline has passed, and it keeps its arrival
   time, so the watchdog may still poison it.
5. Req and RwD are accepted again.

Because writes replay before reads, a replayed read can return the data of a write whose NDR
came after the read was accepted. DRS responses, NDRs and poisons keep flowing during a link
reset. The outcome seen at the ports is specified in the interface specification.

Floorplan
=========

Die size
--------

The macro areas follow from their LEF sizes.

.. list-table::
   :header-rows: 1
   :widths: 20 20 18 14 10 18

   * - Macros
     - Kit cell
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
   * - WB0 to WB3, RB0 to RB3
     - fakeram7_64x256
     - 33.25 x 46.80
     - 1,556.1
     - 8
     - 12,448.8
   * - TRK0, TRK1
     - fakeram_256x128
     - 16.72 x 84.00
     - 1,404.5
     - 2
     - 2,809.0
   * - TS0, TS1
     - fakeram7_256x32
     - 8.36 x 42.00
     - 351.1
     - 2
     - 702.2
   * - all macros
     -
     -
     -
     - 12
     - 15,960.0

With about 6,800 um2 of standard cells (an estimate from the planned 50,000 cells, two thirds
of it in about 12,000 scan flops), utilization is counted as cells plus macros over the core
area, as the OpenROAD floorplan command counts it. At 52% the core is
(6,800 + 15,960) / 0.52 = 43,770 um2. With a height of 1.2 times the width this gives a core
of about 191 x 229 um.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Placement
   * - write-buffer band
     - WB0 to WB3 along the north edge, flush with it, x from about 13 to 176 um.
   * - read-buffer band
     - RB0 to RB3 along the south edge, flush with it, same x range.
   * - tracker cluster
     - TRK0, TRK1, TS0 and TS1 against the west edge, centred in height (y about 72 to
       157 um), pins facing east into the tracker logic.
   * - media strip
     - A strip about 15 um wide along the east edge (x from 176 to 191 um) with the media
       port registers.
   * - corridor
     - The space between the bands, about 136 um high, holds the core logic. No macro sits in
       it east of the tracker cluster.

The macros have all their pins on one vertical edge. Each band is therefore two face-to-face
pairs (WB0 with WB1, WB2 with WB3, and the same for RB), the macros of a pair mirrored so that
their pin edges face a channel of standard cells about 15 um wide. A band is
4 x 33.25 + 2 x 15 = 163 um wide, which with the 15 um media strip fits the 191 um core.
Macros are flush with the core edge so that no short row is left without a tap.

The pair's write fan-out, read mux and pin flops sit in its channel. A pair has 1,042 signal
pins, which the channel reduces to about 530 nets (256 write data, 256 read data and about 18
address and control) leaving through its open end. The channel is 15 x 46.8 um, and its cells
(about 530 flops and 256 muxes, roughly 250 um2) fill about a third of it. The vertical tracks
through a 15 um opening are counted below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Layer
     - Pitch (um)
     - Tracks in 15 um
     - Note
   * - M3
     - 0.036
     - 416
     -
   * - M5
     - 0.048
     - 312
     -
   * - M7
     - 0.064
     - 156
     - two thirds of 234, every third track kept
   * - total
     -
     - 884
     - about 660 usable at three quarters

The 660 usable tracks carry the 530 nets with about 20% to spare. A 10 um channel would give
only about 440.

No macro sits in the east-west corridor between the bands, so the 512-bit media buses run on
every layer from M2 to M7 and never over a macro on M6 alone. The corridor is about 136 um
high, which gives about 2,800 M4 and 2,100 M6 tracks against about 1,340 east-edge nets.

The tracker cluster is four macros with about 42 um of macro width and 84 um of height. Since
every macro has its pins on its west edge, TS0 and TS1 stack into one column, and each column
of the cluster (TS, TRK0, TRK1) is mirrored to face east with a channel of cells in front of
it. The nets of the western channels leave eastward over the next macro on M5 to M7, because
the macros block only M1 to M4.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Pins
     - Order
   * - west
     - 694
     - RwD (326) and Req (68) in the north half above the tracker cluster, towards the write
       buffer. DRS (279) and NDR (21) in the south half below it, from the read buffer. No
       pins in front of the cluster.
   * - east
     - 1,338
     - media_wr (525) in the north half, media_cmd (235) and media_cpl (53) in the middle,
       media_rd (525) in the south half.
   * - south
     - 148
     - AXI (106), resets, phase outputs, test_mode, scan_enable, scan_in and scan_out (40),
       clk_core and scan_clk at the pair channel of the read-buffer band nearest the centre.

The west and east pins are on M4 and M6. Above and below the tracker cluster there are about
72 um of edge each, which puts the 394 northern host pins at about 184 nm and the 300 southern
ones at about 242 nm. The east pins average 171 nm. The read-buffer band covers most of the
south edge, so the south pins sit in its openings on M3 and M5: the 13 um west of the band,
the two pair channels and the foot of the media strip.

Routing layers
--------------

Signals use M2 to M7. Every third M7 track is kept free over the whole block for the top's
channel feeds to the CXL controller. Of the roughly 2,980 M7 tracks across the 191 um width,
about 990 are kept. The kept tracks are the M7 tracks with index 0 modulo 3, counted from the
block's origin on the kit's M7 grid (offset 0.016 um, pitch 0.064 um), so at
x = 0.016 + 0.192 k um. M8 and M9 carry power only.

Power grid
==========

The standard-cell rows have M1 and M2 rails. Straps on M5 run over the macros and connect to
their M4 supply pins. The mesh on M8 and M9 carries the supply across the block, and its M9
straps are the block's power pins. Via stacks from M8 down to the rails pass M7 only between
the kept tracks.

Static IR drop must stay within 3% per rail, about 19 mV at the 0.63 V SS supply, with 3 mW in
each SRAM macro (36 mW for the twelve). The standard cells' share comes from the activity of
the workload run. The macro power is an assumed figure, so the IR result is an estimate.

Clock tree
==========

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - Measured from
   * - clk_core insertion
     - 350 ps
     - clk_core pin
   * - clk_div2 and clk_div4 insertion
     - 420 ps
     - clk_core pin
   * - skew within each domain
     - 80 ps
     - SS and FF
   * - skew between clk_core and each divided clock at crossing registers
     - 80 ps
     - SS and FF

The divided trees start after the core mux, the divider flop, the clock buffer and their own
mux, so they are built shallower than the core tree by that delay. The crossing registers at
the east edge and in the register file are balanced between the trees. Clock nets use M5 and
M6. The macros' clock pins join the core tree after it is built, so they do not get a
balanced tree of their own.

Scan
====

There are sixteen chains (scan_in[15:0] to scan_out[15:0]), each within one functional clock
domain, so no chain needs a lockup latch in shift. Chains are shared among the domains in
proportion to their flops. At the planned counts (about 10,000 clk_core, 1,700 clk_div2 and
300 clk_div4 flops) this is 12, 3 and 1 chains of at most about 830 flops. Flops are swapped
to SDFH cells after floorplan and the chains are stitched by placement after global placement.
The divider flops and the first stage of every synchronizer stay off the chains.

In shift, test_mode and scan_enable are 1 and scan_clk reaches every register through the
three test-mode muxes. Functional outputs are timed against scan_clk in that mode.

Size
====

The planned count is 50,000 placed cells, about 12,000 of them flops (port registers, media
data registers, host skid buffers, entry state). Placement, repair and hold fixing add cells
that synthesis never sees, mostly hold buffers on the macros' 2,484 inputs and padding on the
512-bit crossings, about 8,000 to 15,000 cells. The first synthesis is read with that growth
in mind.

TRACKER_DEPTH is a multiple of 128. The supported values are 384 and 512, with two TRK and two
TS macros. The planned value is 512. Entry state and allocation scale with the depth. Note
that depth 384 reaches line rate only with media read latencies below about 750 core cycles
(see throughput). The specification's ceiling is 100,000 cells.

Protocol models
===============

The entry protocol is the block's main job, so it is model-checked in Murphi
(``model/protocol/``) before the tracker's RTL is written. ``make model`` runs both models
with rumur, outside CI. Each model is run at the smallest size at which requests collide.

The message model has the host, the tracker, the issue queue and the media controller
exchanging messages, and a message that a state does not expect is an error. It covers
allocation, issue, media answers, write data and completions, expiry, late answers, media-link
reset and replay, and same-line reads and writes. It checks that an entry id is never reused
while the media may still answer it, that each read returns data allowed by the ordering rule
(including the replay exception), that one line's commands execute in queue order, and that
every accepted request gets exactly one answer with no deadlock.

The pipeline model steps the entry-state update cycle by cycle with the entry-state table, the
TRK and TS slots, the tag-read queue and the issue queue. It has only the stalls and bypasses
stated here (the answer winning over an expiry, the discarded scan result, the allocation stall
behind a full TRK write queue). It checks the same properties at that level.

No model results are recorded in this version. Each counterexample becomes a testbench case.
