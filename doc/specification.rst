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
has about 109,000 placed standard cells (the first plan's 50,000 is corrected under Size) and
12 SRAM macros. What is seen at the ports and registers,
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
     - Entry and buffer allocation, entry state, write ids and completions, the issue queue
       and replay after a media-link reset.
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
which also lets that channel's output register load. The register loads whenever it is empty.

Tracker entries
---------------

The tracker holds ``TRACKER_DEPTH`` entries, 512 in the planned build. A TRK row holds the
line address and host tag of its entry, nothing more. Entry e lives in row e>>1 of macro
TRK(e&1), so even and odd entries sit in different macros. The arrival timestamp of a read
lives in the same row of TS(e&1).

The entry state lives in flops, three bits an entry, because a media answer and a watchdog
expiry on one entry must both be settled in a single core cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Meaning
   * - FREE
     - Not in use.
   * - RESERVED
     - Free, and waiting in its parity's queue of free indices.
   * - RD_WAIT
     - Read issued, waiting for the media's answer.
   * - RD_TAGREAD
     - Read expired, its host tag not yet read for the poison.
   * - RD_LATE
     - The media answered after the expiry but before the tag read. The answer was dropped,
       and the tag read frees the entry.
   * - RD_EXPIRED
     - Poison queued or sent, waiting for the late media answer.
   * - WR_HELD
     - Held by a write, from before its first beat until the media accepts its data.

One entry-state update per cycle handles two reservations and two allocations (one of each
per parity, by row), a read-return check, two watchdog
expiries (one per TS macro) and one mark, each but the reservations and allocations on its own
entry index. The mark port is shared, in this priority, by the
data-accepted mark of a write, the tag-read mark and the replay walk. When a read return and an
expiry hit one entry in the same cycle, the return wins. A read return and the tag-read mark on
one entry in the same cycle both apply, and the entry is freed (design review M-2). This
happens when a late answer arrives in the cycle of its entry's poison tag read, because a late
answer takes no TRK slot.

Each parity has a finder that picks free entries a group of sixteen rows at a time, marks them
RESERVED and pushes their indices into a small queue. The group pick wraps at the number of
groups, which is 12 at TRACKER_DEPTH 384. An index is therefore handed out once,
even when the state maps lag the allocations by a cycle or two. Reads take an index at
acceptance and alternate between even and odd entries, using the other parity when the wanted
one has no index ready. The write buffer keeps two spare entries in WR_HELD. It takes them from
the parity that the next read will not use, or in a cycle with a read allocation from the other
parity than that read, and keeps back the index that a read already admitted may still need.
At line rate in both directions a read and a spare entry are taken every two cycles. Because a
spare can be taken beside a read, a cycle in which Req is closed and both spares are held costs
nothing, and reads that catch up afterwards on consecutive cycles do not hold back the write
buffer.

Media ids
---------

A media id is 10 bits. A read's id has bit 9 at 0 and its tracker entry in bits 8:0. A write's
id has bit 9 at 1 and its write id in bits 8:0. Reads are answered on media_rd and writes on
media_cpl, so the two kinds never meet on one link.

Write ids come from a table of 512 pending bits. They are handed out in NDR order, so the write
id of a line is the number of writes before it since rst_core_n, modulo 512. An id becomes pending when the
write's command enters the issue queue and is freed by its completion on media_cpl. An NDR
waits while the id it would take is still pending. A completion for an id that is not pending
is dropped. A completion with a nonzero status is counted in WRITE_ERRORS.

A write therefore holds its tracker entry and its write-buffer line only until the media
accepts its data, and its write id until the completion. Reads alone hold entries for the media
latency (see throughput).

Request flow and issue order
----------------------------

A read is allocated an entry when it is accepted. In the same pass its address and tag are
queued for a TRK write, its timestamp (a free-running 32-bit count of core cycles) is written to
TS, and its command enters the issue queue.

A write takes a spare entry and the tail line of the write-buffer ring on its first beat, and
queues its TRK write. The two beats are written into the line, and once both are in, the NDR is
queued with the next write id. The command enters the issue queue when the NDR transfers.

Commands therefore leave in the order in which their requests became visible to the host, a
read at acceptance and a write at its NDR. The issue queue is one in-order FIFO of 16 commands
(media id, write flag, address). When a read is accepted in the same cycle as a write's NDR,
the write enters first. The queue drains one command per core cycle into the four command slots
of the next clk_div4 beat, slot 0 first, as long as a credit is held. The media controller
executes commands to one line in queue order, so a read returns the data of every write whose
NDR came before it, and the write buffer is never searched by address.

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
     - Entry-state check (an answer whose id is not a RD_WAIT entry is dropped here and
       counted as late). The next line of the read-buffer ring is taken. The TRK read for the
       host tag is issued in this stage on TRK(e&1).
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
E5. The read buffer is a ring of 128 lines, filled and drained in arrival order, and a line is
freed after its second beat leaves. A line that meets a busy DRS channel waits in the read
buffer, and the lines behind it wait too.

Write path
----------

The write path runs from RwD to the media in these steps.

1. The first beat takes one of the two spare WR_HELD entries and the tail line of the
   write-buffer ring. The TRK write of its address and tag is queued.
2. Each beat is written into its half of the line (first beat to the even macro of the pair,
   second to the odd one) in the fill phase described under the port schedule.
3. Once both halves are in, the NDR is queued with the next write id.
4. When the NDR transfers, the command enters the issue queue and the write id becomes
   pending.
5. The command goes out in a clk_div4 slot. The line may be drained from the second clk_div4
   edge after its command was staged, when the media is known to have captured the command.
6. Lines are drained in ring order into the two-entry write FIFO of the media data unit,
   which offers them on media_wr.
7. When media_wr transfers, the line is freed, and the data-accepted mark crosses to the core
   and frees the entry.
8. The completion on media_cpl frees the write id.

The mark reaches the entry state at least a cycle before the completion can, because the
completion needs a later clk_div4 edge.

Poison path
-----------

Each TS macro has its own scan pointer. A scanned row whose entry is RD_WAIT and whose
``now - ts`` (32-bit modular) has reached DEADLINE becomes an expiry, and the entry moves to
RD_TAGREAD. A scan result is discarded when its entry was allocated or answered while the read
was in flight, so a new read never sees the previous owner's timestamp. The two macros can each
give an expiry in the same cycle. An expiry enters the tag-read queue, the TRK read fetches the
host tag, the entry moves to RD_EXPIRED and the poison goes to the poison DRS queue. The scan
waits while the tag-read queue could not take the results already in flight. The DRS arbiter alternates between read data and poisons when both are waiting.

An RD_EXPIRED entry is freed when its late answer arrives. An answer that comes after the
expiry but before the tag read is dropped and moves the entry to RD_LATE. The entry must stay
allocated until the tag read, because a queued tag read of a reused entry would send the poison
to the wrong host tag. The tag read then frees it.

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
     - Line address and host tag, entry e in row e>>1 of TRK(e&1)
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
     - 128 read lines as a ring in arrival order, same organisation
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

1. DRS tag read, in its fixed slot at E2 of the read-return pipeline. An answer whose read
   has expired is dropped there and takes no slot.
2. Poison tag read from the tag-read queue, in a cycle without a data-accepted mark on the
   entry-state mark port and with room in the poison DRS queue. It uses its macro while the
   allocation queue there is empty, or holds one write for another row that no poison tag
   read has passed before; that write then waits.
3. Allocation write, from a queue of four per macro. Req and the first beat of a write wait
   while the queue of their macro has no room.
4. Replay read after a media-link reset, on a macro whose allocation queue is empty.

The DRS tag read takes at most every second cycle and a queue head is passed at most once,
so a head waits at most three cycles (asserted in simulation) and a queued write reaches its
macro within ten cycles, while an answer cannot reach its DRS tag read sooner than twelve
cycles after the read's allocation. A poison tag read passes only a write for another row,
and a replay read waits for an empty queue. No tag read therefore finds a row whose write is
still queued.

At line rate in both directions the two allocation writes and one DRS tag read take three of
the four slots in two cycles. Because reads and writes take opposite parities, the two
allocation writes land on different macros. Data-accepted marks and DRS tag reads share one
phase of the clk_div2 cycle, so poison tag reads go in the other phase, the one the
allocation writes use; a poison that passes a lone write moves it into a later cycle, the next
one unless a DRS tag read takes the macro there. The fourth slot thus carries poison and
replay reads, and with reads on both macros neither host channel waits for a poison.

Req waits for a poison in three cases only, where line rate leaves the poisons no room:

- The last two reads took the same macro. When every read is on one macro, which happens
  when the other parity has no free entry, that macro has an allocation write and one tag
  read (DRS or poison) for each read, which fills every slot at line rate. DRS is full in the
  same way, since every read takes one DRS line, data or poison. The hold gives each poison
  its TRK slot and its DRS slot at the cost of about one read.
- The scan waits for room in the tag-read queue while the read buffer holds no data line.
  DRS then carries poisons alone, and reads at line rate would add expiries faster than
  poisons leave; the hold keeps the tag-read queue from stopping the scan for long.
- The scan has found a read TRACKER_DEPTH cycles or more after its deadline (about 1.5 sweeps
  at line rate), and the tag-read queue has not emptied since. That marks a backlog, as a DRS
  stall or a lowered DEADLINE leaves it: DRS carries one line per read at line rate, so the
  backlog drains only while Req waits, and Req then waits until the queue is empty. The age of
  the queue is no measure here, because with one read in two expiring at line rate the queue
  can stay non-empty for hundreds of cycles while the scan keeps up. At depth 512 the scan
  still falls that far behind now and then under that load.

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
tag-read queue, the TRK read, the poison queue, the DRS arbiter and the output register add
about ten cycles. Waiting for the allocation queue of the macro, which Req's wait lets drain,
adds up to eight, and waiting behind one data line at the arbiter two more. The poison's first
beat therefore leaves within about 535 cycles of the deadline, inside the 640 allowed. The
testbench measures this case sustained, with every read on one macro at line rate and a share
of them expiring (bench_poison_cycles). At TRACKER_DEPTH 384 a macro has 192
rows and the bound falls to 384 cycles plus the pipeline.

Throughput and latency
======================

The line rate is one 64-byte line per two core cycles in each direction, 64 B / 2.352 ns =
27.2 GB/s. On the host side this is one 256-bit beat per core cycle on RwD and on DRS, one
Req and one NDR per two cycles. On the media side it is one 512-bit line per clk_div2 cycle
on media_wr and on media_rd, and four command slots per clk_div4 cycle, which carry two reads
and two writes.

Buffers hold lines only briefly. A read-buffer line is taken when the media returns the data
and freed after its second DRS beat. A write-buffer line is freed when the media accepts its
data. Outstanding work is therefore bounded by tracker entries for reads and by write ids for
writes.

At line rate a read is accepted every two cycles, so ``TRACKER_DEPTH >= 0.5 x L`` entries are
needed, where L is the time in core cycles that an entry is held. For a read, L is the media
read latency plus the block's own share (issue, slots, crossings and E0 to E2), which we take
as ten cycles. A write holds its entry only from before its first beat until the media accepts
its data, about 30 cycles, so writes at line rate hold about 15 entries plus the two spares.
The media's write completion latency costs write ids instead of entries, and the 512 write ids
need ``0.5 x (L_write + 10) <= 512``.

For the workload run, with 850 cycles (1 us) of media read latency and of write completion
latency and both directions at line rate, the reads hold 0.5 x 860 = 430 entries and the
writes about 17, which is about 447 of 512. The write ids in use are 0.5 x 860 = 430 of 512.
The limits that follow are approximate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Line rate holds while
     - TRACKER_DEPTH 512
     - TRACKER_DEPTH 384
   * - media read latency, both directions loaded
     - about 980 cycles (1.15 us)
     - about 720 cycles (0.85 us)
   * - media read latency, reads only
     - about 1,000 cycles (1.2 us)
     - about 750 cycles (0.9 us)
   * - write completion latency
     - about 1,000 cycles (1.2 us)
     - about 1,000 cycles (1.2 us)

Write ids are handed out in NDR order, so a single completion that stays out while 511 later
writes are issued stops the NDRs until it arrives. With shared entries, as first built, a write
held its entry until its completion, and the workload needed about 430 read entries plus about
430 write entries, more than the largest depth allowed (768).

Commands are sent against credits. At line rate one command leaves per core cycle, so CREDITS
must cover the time from a command's slot to its credit's return. The block's own part of that
loop is about ten core cycles (next clk_div4 edge, credit input flop, core update). The media
controller returns a credit when the command leaves its queue, and with the reset value of 32
credits it must do so within about 20 core cycles of capturing the command. This figure is an
estimate.

The read-return latency from E0 to the first DRS beat is 8 cycles (see the pipeline). The
poison latency is bounded by the sweep at about 535 cycles (see above).

Clocking
========

clk_core enters on the south edge. A test-mode mux (``vma_clock_mux``, select test_mode)
takes scan_clk in its place, and the divider flops sit right behind it. The divider flop for
clk_div2 toggles on every clk_core edge. The one for clk_div4 toggles at each clk_core edge
at which the clk_div2 flop rises, so clk_div4 rises together with every second rising edge of
clk_div2. Each divided clock is taken from a kit clock buffer (``vma_clock_buf``) after its
divider flop, never from the flop's own output, and passes a test-mode mux of its own before
its tree. The three clocks are edge-aligned from any start.

In test mode the divided clocks' muxes take the core mux's output, not the scan_clk pin.
scan_clk therefore enters the block at one mux only, and each divided tree sees it from the
point of the core tree where its divider flop is clocked, through a few buffers that stand in
for the flop and its clock buffer. Each tree then sees scan_clk in the relation in which it
sees its functional clock, so the crossings between the trees hold in shift as they do in
func. In func the core tree reaches these mux inputs too, and the mux holds them off with
test_mode at 0.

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
synchronizer first stages and get a one-period maximum delay and no hold check. In func,
scan_in and scan_out are timed as south pins on clk_core, with the 470 ps budget and a hold
check. scan_clk and clk_core are asynchronous in shift. The func constraints
also cut the divided muxes' test inputs, and the shift constraints the core mux's clk_core
input. Case analysis on test_mode already holds the AND term of those inputs at 0, so the cuts
remove no real path. They stand so that no second clock reaches a tree if the timer keeps a
deselected clock arc, and a cut that matches no cell fails the placed-design gate.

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
sixth edges, whenever the others are released. The media link leaves reset together with the
core, so the replay below runs over the empty tracker and the host readies come up only when
its walk ends.

The expander asserts rst_clkdiv_n at no other time, apart from the power-on sequence that
follows test mode (see scan). Asserted alone in func, it stops both divided clocks low and the
divided domains hold their state. In test mode the divided trees run on scan_clk whatever the
divider does. The core follows the divider's phase, so
it sends nothing to them and takes nothing from them until the clocks run again.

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
ignores anything still in them. Req and RwD readies go low. A data-accepted mark already on its
way to the core is still taken, because losing it would send that write twice. When both media
domains are out of reset and the tag-read queue, the read-return pipeline and the completion
slots are empty, the tracker replays in these steps.

1. The credit count is reloaded from CREDITS.
2. Every pending write id is cleared, in one cycle and before any write is reissued. A write
   whose data the media accepted has already freed its entry and line, and its completion will
   not come.
3. Every write still in the write buffer whose NDR went out is reissued in ring order, which is
   NDR order, one every two cycles. Its command takes its write id again (the same value, given
   by its place in NDR order) as it enters the issue queue, and the TRK replay read supplies the
   address. The data follows once the command is captured, as in normal operation.
4. The entries are walked by index, sixteen at a time, and each read is settled by its entry
   state alone. Every RD_WAIT entry is reissued even if its deadline has passed, and it keeps
   its arrival time, so the watchdog may still poison it.
   A RD_EXPIRED entry is freed, since its late answer will not come. A RD_TAGREAD entry moves
   to RD_LATE, so that its tag read sends the poison and frees it. The walk keeps a copy of
   its group's states, and an expiry in that group turns a read that is not yet reissued into
   one that the walk frees. So the watchdog goes on while the walk waits for the issue queue,
   which it does for good with CREDITS 0.
5. Req and RwD are accepted again.

Because writes replay before reads, a replayed read can return the data of a write whose NDR
came after the read was accepted. DRS responses and poisons keep flowing during a link reset,
and so do NDRs already queued. The outcome seen at the ports is specified in the interface
specification.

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

The netlist came out larger than the estimate, and the same rule on release 1.0's netlist gave
a die of 216 x 259.2 um (core 211.68 x 254.88 um, edges on a 2.16 um grid that meets both the
row pitch and the M4 track pitch). The die is now fixed at that size, so that the chip top's
outline does not move when the netlist changes. The repaired netlist (RTL 558595c) fills 51.8%
of the core, and the floorplan stage stops above 54%.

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

The channel holds only the logic with pins on its own pair. Left to itself, global placement
put the read buffer's write-data flops and their repair buffers in the east read channel,
driving the west pair across two macros, and about 1,000 nets then ran through that channel
(run s2, 3,228 overflows there). Global placement therefore sees a partial blockage of 15%
density over each channel, removed before legalisation, so that the clock tree and hold repair
can still place cells beside the macro pins. The mouths then carry 63% to 71% of their tracks
with no overflow (run s3).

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
channel feeds to the CXL controller. Of the 3,375 M7 tracks across the 216 um die, 1,125
are kept. The kept tracks are the M7 tracks with index 0 modulo 3, counted from the
block's origin on the kit's M7 grid (offset 0.016 um, pitch 0.064 um), so at
x = 0.016 + 0.192 k um. M8 and M9 carry power only.

Power grid
==========

The block is fed only at its M9 pins, where the top connects its supply. From there the
current runs down an M9 and M8 mesh, one-track M7 straps and single-cut via stacks to the M1
and M2 rails of the rows and to the M4 supply pins of the macros. M8 and M9 carry no signals.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 22 38

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Connection to the layer below
   * - M9 (pins)
     - vertical
     - 1.6
     - 21.6
     - V8 array of 14 x 14 cuts at 0.114 um on each M8 strap
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - V7 array of 21 cuts at 0.078 um on each M7 strap
   * - M7, everywhere
     - vertical
     - 0.032
     - 5.76 (90 tracks), VSS 2.88 from VDD
     - stack of V2 to V6 at every rail that the strap crosses
   * - M7, tracker cluster
     - vertical
     - 0.032
     - 1.92 (30 tracks), VSS 0.96 from VDD
     - stack of V4 to V6 at every M4 supply pin of TRK0, TRK1, TS0 and TS1
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (a rail on each 0.27 um row edge)
     - V1 along the rails

Every M7 strap is one wire wide on a track with index 1 modulo 3, so it never covers a kept
track. A wider strap does not fit. The next M7 width that the kit allows is 0.16 um and needs
0.072 um of spacing, while two kept tracks leave 0.16 um between them. The grid therefore gets
its strength from the number of M7 straps and from M8, which has no signals to displace. The
cluster straps repeat on the phase of the core straps, so where the two meet they carry the
same net. Over the other macros the core straps alone drop stacks to the M4 pins.

Load and limit
--------------

The sign-off IR check loads every instance with its power at the typical corner from the
workload run, adds the assumed 3 mW to each SRAM, and feeds each net over its M9 pins at
0.7 V with the kit's resistances. The 3% limit is then 21 mV. The top's drop from its bumps to
these pins adds to the block's, so we design the block for half of the limit, 10.5 mV (1.5%).
The macro power is an assumed figure, so every IR result here is an estimate.

.. list-table:: Loads at the typical corner (run s4e)
   :header-rows: 1
   :widths: 30 16 16 16 22

   * - Load
     - Power (mW)
     - Current (mA)
     - Area (um2)
     - Density (uA/um2)
   * - block
     - 108.7
     - 155
     - 53,950
     - 2.9
   * - standard cells
     - 42.5
     - 60.7
     - 38,000
     - 1.6, and 4.9 in the densest 10 um square
   * - one 64x256 macro
     - 5.5 to 5.7
     - 7.8 to 8.2
     - 1,556
     - 5.0 to 5.3
   * - TRK0 or TRK1
     - 5.4
     - 7.8
     - 1,405
     - 5.5
   * - TS0 or TS1
     - 5.4
     - 7.75
     - 351
     - 22

A timestamp macro draws fourteen times the cell average through an 8.4 um wide footprint, so
the tracker cluster sets the grid over the macros and the densest cells set it elsewhere.

The resistances are 0.401 ohm per square on M7 to M9, which gives 12.5 ohm/um for a one-track
M7 strap and 0.25 ohm/um for a 1.6 um M8 strap, and 28 ohm/um for the M1 and M2 rails in
parallel. A cut is 17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7 and 6.3 on V8. A
stack from M7 to a rail is therefore 66 ohm, and one to a macro pin 31.8 ohm.

Path to the timestamp macros
----------------------------

TS0 was the worst point of the old grid. Its current reaches it from the VDD pin at x = 16 um
along the M8 straps that cross it, then down the M7 straps into its M4 pins, which lie 0.768 um
apart. Each M7 strap over the macro is a ladder of 9.6 ohm of M7 between stacks of 31.8 ohm.
Seen from the point where an M8 strap crosses it, such a ladder is about 13 ohm in each
direction, or about 6 ohm for both. The current falls to about 0.6 of its value at each stack,
so the few stacks next to each crossing carry most of it, and only more crossings (M7 straps
times M8 straps) lower that part of the drop. The macro sees a crossing at its top edge from
one side only, which counts as half.

.. list-table:: Drop on VDD at TS0, 7.75 mA
   :header-rows: 1
   :widths: 26 26 24 24

   * - Segment
     - Resistance
     - Old grid (run s4e)
     - New grid
   * - V8 at the pin
     - 0.03 ohm an array
     - under 0.1 mV
     - under 0.1 mV
   * - M8 from the pin to the macro, about 9 um
     - about 1.8 ohm, with the path from the next pin east in parallel
     - 2 straps of 3.9 mA, 7.2 mV
     - 3.5 straps of 2.2 mA, 3.8 mV
   * - V7 at each crossing
     - 0.39 ohm
     - 3.9 mA, 1.5 mV
     - 0.55 mA, 0.2 mV
   * - M7 and stacks into the pins
     - 6 ohm a crossing
     - 1 strap x 2 crossings, 23 mV
     - 4 straps x 3.5 crossings, 3.3 mV
   * - total
     -
     - 32 mV (4.5%)
     - 7.3 mV (1.0%)

Standard cells
--------------

Away from the macros each M7 strap collects the cells of a 5.76 um column and each M8 strap
those of a 10.8 um band. At the average density the segments of one net add up as follows,
and the densest cells draw about three times as much.

.. list-table:: Drop in the standard-cell area at 1.6 uA/um2
   :header-rows: 1
   :widths: 34 33 33

   * - Segment
     - Old grid (run s4e)
     - New grid
   * - M8 between pins 21.6 um apart
     - 0.75 mA, 0.5 mV
     - 0.37 mA, 0.25 mV
   * - M7 between M8 straps
     - 21.6 um, 0.2 mA, 6.7 mV
     - 10.8 um, 0.1 mA, 1.7 mV
   * - stack to a rail, 5 uA
     - 0.3 mV
     - 0.3 mV
   * - rails between stacks 5.76 um apart
     - 0.1 mV
     - 0.1 mV
   * - total, average cells
     - 7.6 mV
     - 2.4 mV
   * - total, densest cells
     - about 23 mV
     - about 7.3 mV

The M7 run between M8 straps was the largest part of the old grid's drop over the cells, which
is why M8 now has twice as many straps. Halving its pitch quarters that drop and costs no
signal track.

Check against the drop map
--------------------------

Run s4g is the s4e database with its grid removed and rebuilt by the power grid stage. It was
analysed with analyze_power_grid, loaded with s4e's power per instance plus 3 mW per SRAM, fed
at the M9 pins and given the check's resistances. The same analysis of the old grid gives the
sign-off figures of s4e exactly, so the two runs compare directly. The figures below are the
worst instance drop in mV.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Point
     - s4e VDD
     - s4e VSS
     - s4g VDD
     - s4g VSS
   * - worst of the rail
     - 30.8 (4.40%)
     - 27.4 (3.92%)
     - 8.2 (1.17%)
     - 8.7 (1.25%)
   * - TS0
     - 30.8
     - 16.0
     - 8.0
     - 4.1
   * - TS1
     - 15.8
     - 27.4
     - 5.8
     - 5.6
   * - TRK0, TRK1
     - 7.4
     - 6.7
     - 2.2
     - 1.8
   * - write and read buffer macros
     - 10.1
     - 10.1
     - 5.2
     - 4.7
   * - standard cells
     - 18.9
     - 20.8
     - 8.2
     - 8.7

The derivation gives 32 and 7.3 mV at TS0 against 30.8 and 8.0 mV on the map, and 23 and
7.3 mV for the densest cells against 20.8 and 8.7 mV. On the new grid the worst points are
standard cells in the write-buffer pair channels (VDD in the top row of the east pair's
channel, VSS in the west pair's), and TS0 comes next. Both rails stay within the 10.5 mV that
the block keeps for itself.

Routing cost
------------

Below M8 the new grid changes only the tracker cluster, and there it adds nothing below M5.
The cluster straps take 8 of the 87 free M7 tracks over a timestamp macro and 17 of the 174
over a tracker macro (3 and 6 before), 2,234 um of M7 in all. Their 2,762 stacks put pads on
M5 under the straps and on M6 at the rows of the macros' supply pins, where the core straps'
stacks already cut the M6 tracks. M8 has twice as many straps but carries no signals. A global
route of the s4e netlist with the flow's layer settings on each grid (run s4g, on the same
database with its detailed wires dropped) shows the cost per layer.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 12 16 16

   * - Layer
     - Resources, old grid
     - Resources, new grid
     - Change
     - Usage, old grid
     - Usage, new grid
   * - M2
     - 1,007,678
     - 1,007,678
     - 0
     - 40.2%
     - 40.2%
   * - M3
     - 1,422,304
     - 1,422,307
     - 0
     - 39.2%
     - 39.2%
   * - M4
     - 1,179,641
     - 1,179,565
     - -0.01%
     - 27.7%
     - 27.6%
   * - M5
     - 1,414,056
     - 1,411,038
     - -0.21%
     - 12.4%
     - 12.4%
   * - M6
     - 1,152,324
     - 1,149,288
     - -0.26%
     - 18.7%
     - 18.8%
   * - M7
     - 788,186
     - 784,100
     - -0.52%
     - 3.2%
     - 3.2%

Resources are the router's derated track counts over its tiles. Neither grid leaves an
overflow.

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
balanced tree of their own. A fakeram clock pin loads about 25 fF, as much as fifty register
clock pins, so each one gets a buffer of its own beside the pin, fed from the nearest tree net.

The tree cells, the root driver and the cells of the divider path are SLVT. In LVT the core
tree took seven levels of about 37 ps at SS and missed 350 ps (run s2: 427 ps). In SLVT a level
takes about 32 ps. The SLVT share of all cells stays under 1%, far inside the 32% limit. Nothing
on the core tree reads the divider flops, which sit at its root: the core reads copies of the
divider state that run in step with it from the same reset.

In test mode each divided mux takes the core tree at its divider's tap through a test clock
chain, a few SLVT buffers beside the divider's clock buffer. The clock tree stage sizes each
chain so that its delay at SS matches the divider flop's clock-to-output, its inverter, the
clock buffer and their wire, and reports the match at SS and FF. In shift the skew between the
trees at the crossing registers is then the func skew plus that mismatch. It is judged through
the hold and setup slack of the paths between the trees in the shift crossing report, at SS and
FF, since all three trees run on scan_clk there.

Scan
====

There are sixteen chains (scan_in[15:0] to scan_out[15:0]), each within one functional clock
domain, so no chain needs a lockup latch in shift. Chains are shared among the domains in
proportion to their flops. At the planned counts (about 10,000 clk_core, 1,700 clk_div2 and
300 clk_div4 flops) this is 12, 3 and 1 chains of at most about 830 flops. Flops are swapped
to SDFH cells after floorplan and the chains are stitched by placement after global placement.
The divider flops and the first stage of every synchronizer stay off the chains.

In shift, test_mode and scan_enable are 1 and scan_clk reaches every register through the
core mux, and the divided domains' registers through their test-mode muxes behind it.
Functional outputs are timed against scan_clk in that mode. Capture (test_mode 1, scan_enable
0) has no timing view of its own. Its clock relation between the trees is the one of shift, and
that is the func relation to within the match of the test clock chains (see the clock tree).

test_mode changes only while clk_core and scan_clk are both held low. The muxes are plain
AO22 cells, so a change with a clock running gives runt pulses on the trees, and while
test_mode rises the divided trees briefly take the core tree as well. The divider flops stay
off the chains while their core copies and the phase flops are on them, so leaving test mode
is followed by the power-on reset sequence, which brings them back in step.

Size
====

The first plan estimated 50,000 placed cells. That estimate is corrected: at TRACKER_DEPTH
512 the block is about 93,000 cells at synthesis (93,259 on run s6) and about 109,000 placed
standard cells after the clock tree, timing repair and hold fixing, without taps and fill. The
breakdown below is from the final database of run s8 (scripts/cell_mix.tcl groups the cells by
role).

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Cells
     - Count
     - Notes
   * - Flops
     - 16,575
     - About 13,000 have an enable, which ASAP7 builds as a flop and a mux cell, so the
       enables add about as many cells again to the logic below. The port registers and the
       512-bit media data registers that cross between clk_core and clk_div2 in both
       directions are among them.
   * - Logic
     - 81,450
     - Everything else from synthesis, enable muxes included, after resizing.
   * - Hold buffers
     - 7,459
     - From the clock tree stage's hold repair and the ECO.
   * - Port buffers
     - 2,162
     - One on each port.
   * - Clock tree
     - 856
     - Tree, SRAM clock and delay buffers, and the ECO's 64 crossing-skew buffers.
   * - Other repair buffers
     - 494
     - Slew, capacitance and long-wire buffers.
   * - Total
     - 108,996
     - Also 7,049 tap cells and the 12 SRAMs.

The design is neither padded nor cut to a size. Clock gating of the wide registers would remove
most of the enable muxes, and is left to a later power and area step.

TRACKER_DEPTH is a multiple of 128. The supported values are 384 and 512, with two TRK and two
TS macros. The planned value is 512. Entry state and allocation scale with the depth. Note
that depth 384 reaches line rate in both directions only with media read latencies below
about 720 core cycles (see throughput). The specification's ceiling of 100,000 cells applies
to synthesis.

Protocol models
===============

The entry protocol is the block's main job, so it was model-checked in Murphi before the
tracker's RTL was written. ``make model`` runs both models with rumur, outside CI, each at the
smallest size at which requests collide. The message model follows every message of one line
address, and a message that a state does not expect is an error. The entry-update model steps
the entry-state update cycle by cycle with its tables, queues and stale marks. Their sizes,
checks and recorded results are in ``model/protocol/README.rst``.

What the models found is part of this specification: the RD_LATE state, a read return and the
tag-read mark in one cycle both applying, free indices handed out once, one expiry per TS macro
in a cycle with a drop when the tag-read queue is full, the scan's stale mark, clearing the
accepted writes in one step before any write is reissued, and taking a data-accepted mark that
is in flight at a link reset. Each counterexample is a testbench case (see the design review).

The models were written before writes got ids of their own. In them a write's completion
frees its tracker entry, and they have not been run again with the write-id table. They also
leave out the read-buffer ring, the TRK port arbitration, timestamp arithmetic and the
640-cycle bound, clock ratios, and resets of the core or the divider.
