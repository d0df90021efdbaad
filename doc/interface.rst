============================
Brotula-VMA interface
============================

``brotula_vma`` has four host links to the CXL controller on the west edge, four media links
to the persistent-media controller on the east edge, and an AXI4-Lite register port, the
divider phase outputs, clocks, resets and scan on the south edge. Directions are as seen by
the block. Every input lands in a flop with no logic in front of it, and every output is
driven straight from a flop. The one exception is the ready input of an output channel
(s2m_ndr_ready, s2m_drs_ready, media_wr_ready, axi_bready, axi_rready), which also lets that
channel's output register load its next value. The register loads whenever it is empty, so
valid can rise while ready is 0.

Interfaces
==========

.. list-table::
   :header-rows: 1
   :widths: 20 12 18 12 14 24

   * - Interface
     - Edge
     - Ports
     - Clock
     - Budget in and out
     - Reset that holds it
   * - host links
     - west
     - ``m2s_*``, ``s2m_*``
     - clk_core
     - 470 ps
     - rst_core_n, and Req and RwD also during a media-link reset
   * - media data
     - east
     - ``media_wr_*``, ``media_rd_*``
     - clk_div2
     - 1.18 ns
     - rst_core_n, rst_div2_n, rst_div4_n
   * - media queues
     - east
     - ``media_cmd_*``, ``media_cpl_*``
     - clk_div4
     - 2.1 ns
     - rst_core_n, rst_div2_n, rst_div4_n
   * - registers
     - south
     - ``axi_*``
     - clk_div2
     - 1.29 ns
     - rst_core_n
   * - phase outputs
     - south
     - div2_phase, div4_phase
     - clk_core
     - 470 ps (out)
     - rst_clkdiv_n
   * - clocks, resets, test
     - south
     - see below
     -
     -
     -

A budget is the maximum external input or output delay, counted from the clock's edge at the
boundary. Ports on the divided clocks are constrained against clk_div2 and clk_div4 themselves.
Minimum input and output delays are 0. Both count against the mean clock arrival, so the
tree's insertion delay is not charged to the neighbour.

In the port tables the Reset column gives the value of an output while the logic behind it is
in reset. "Undefined" means that the output is meaningful only while its valid is 1 and must
not be checked otherwise.

Host links
==========

A line crosses the host links as two 256-bit beats. The first beat carries bytes 0 to 31 and
the second bytes 32 to 63.

M2S Req
-------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - m2s_req_valid
     - in
     - 1
     -
     - Request valid.
   * - m2s_req_ready
     - out
     - 1
     - 0
     - The block can take a request. Reads are taken at one per two cycles, so it is high
       in about every second cycle even when the block is idle.
   * - m2s_req_opcode
     - in
     - 4
     -
     - 4'h1 MemRd, 4'h2 MemRdData. Only reads are served, and any other code is treated as
       MemRd.
   * - m2s_req_tag
     - in
     - 16
     -
     - Host tag, echoed on DRS.
   * - m2s_req_addr
     - in
     - 46
     -
     - 64-byte line address.

M2S RwD
-------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - m2s_rwd_valid
     - in
     - 1
     -
     - Write beat valid.
   * - m2s_rwd_ready
     - out
     - 1
     - 0
     - The block can take a beat.
   * - m2s_rwd_opcode
     - in
     - 4
     -
     - 4'h1 MemWr. Any other code is treated as MemWr.
   * - m2s_rwd_tag
     - in
     - 16
     -
     - Host tag, echoed on NDR. Taken from the first beat.
   * - m2s_rwd_addr
     - in
     - 46
     -
     - Line address. Taken from the first beat.
   * - m2s_rwd_data
     - in
     - 256
     -
     - Beat data.
   * - m2s_rwd_last
     - in
     - 1
     -
     - 0 on the first beat, 1 on the second. A line is exactly two beats.
   * - m2s_rwd_poison
     - in
     - 1
     -
     - The line is poisoned if either beat has poison 1.

S2M NDR
-------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - s2m_ndr_valid
     - out
     - 1
     - 0
     - Completion valid.
   * - s2m_ndr_ready
     - in
     - 1
     -
     - Load enable of the NDR output register.
   * - s2m_ndr_opcode
     - out
     - 3
     - undefined
     - 3'b000 Cmp.
   * - s2m_ndr_tag
     - out
     - 16
     - undefined
     - Host tag of the write.

S2M DRS
-------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - s2m_drs_valid
     - out
     - 1
     - 0
     - Data beat valid.
   * - s2m_drs_ready
     - in
     - 1
     -
     - Load enable of the DRS output register.
   * - s2m_drs_opcode
     - out
     - 3
     - undefined
     - 3'b000 MemData.
   * - s2m_drs_tag
     - out
     - 16
     - undefined
     - Host tag of the read, the same on both beats.
   * - s2m_drs_data
     - out
     - 256
     - undefined
     - Beat data. Zero on both beats of a watchdog poison.
   * - s2m_drs_last
     - out
     - 1
     - undefined
     - 0 on the first beat, 1 on the second.
   * - s2m_drs_poison
     - out
     - 1
     - undefined
     - The same on both beats: media_rd_error of the line, or 1 for a watchdog poison.

Media links
===========

A media id is 10 bits and names a read or a write.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bit 9
     - Bits 8:0
   * - 0
     - A read: its tracker entry, 0 to TRACKER_DEPTH - 1.
   * - 1
     - A write: its write id, 0 to 511. The id is taken when the write's command enters the
       issue queue (at its NDR, or when the replay reissues it) and is pending until its
       completion on media_cpl.

The block never has two pending commands with one id. A line crosses the media data links as
one 512-bit beat, byte 0 in bits 7:0.

Media data
----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - media_wr_valid
     - out
     - 1
     - 0
     - Write data valid.
   * - media_wr_ready
     - in
     - 1
     -
     - Load enable of the write output register.
   * - media_wr_id
     - out
     - 10
     - undefined
     - Media id of the write (bit 9 is 1).
   * - media_wr_data
     - out
     - 512
     - undefined
     - The line.
   * - media_wr_poison
     - out
     - 1
     - undefined
     - The host poisoned this line.
   * - media_rd_valid
     - in
     - 1
     -
     - Read data valid.
   * - media_rd_ready
     - out
     - 1
     - 0
     - The block can take read data.
   * - media_rd_id
     - in
     - 10
     -
     - Media id of the read being answered (bit 9 is 0).
   * - media_rd_data
     - in
     - 512
     -
     - The line.
   * - media_rd_error
     - in
     - 1
     -
     - The line is poisoned or unreadable. The DRS carries poison 1.

Media queues
------------

The queues carry four slots in each clk_div4 cycle. Slot k of a field of width W is in bits
[k*W +: W].

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - media_cmd_valid
     - out
     - 4
     - 0
     - Slot k holds a command.
   * - media_cmd_write
     - out
     - 4
     - undefined
     - 1 write, 0 read.
   * - media_cmd_id
     - out
     - 40
     - undefined
     - 4 x 10, media id.
   * - media_cmd_addr
     - out
     - 184
     - undefined
     - 4 x 46, line address.
   * - media_cmd_credit
     - in
     - 3
     -
     - 0 to 4 command credits returned in this clk_div4 cycle.
   * - media_cpl_valid
     - in
     - 4
     -
     - Slot k holds a write completion.
   * - media_cpl_id
     - in
     - 40
     -
     - 4 x 10, media id of the write.
   * - media_cpl_status
     - in
     - 8
     -
     - 4 x 2. 2'b00 written, any other value failed. A failure is counted in WRITE_ERRORS,
       since the host already has its NDR.
   * - media_cpl_ready
     - out
     - 1
     - 0
     - One ready for all four slots.

Registers port
==============

AXI4-Lite with a 12-bit byte address and 32-bit data. The block takes one write and one read
at a time. A ready is 1 for a single clk_div2 cycle, one cycle after the block has captured
its valid, and W is taken only after AW.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - axi_awvalid
     - in
     - 1
     -
     -
   * - axi_awready
     - out
     - 1
     - 0
     -
   * - axi_awaddr
     - in
     - 12
     -
     - Byte address.
   * - axi_wvalid
     - in
     - 1
     -
     -
   * - axi_wready
     - out
     - 1
     - 0
     -
   * - axi_wdata
     - in
     - 32
     -
     -
   * - axi_wstrb
     - in
     - 4
     -
     - Byte enables of RW registers.
   * - axi_bvalid
     - out
     - 1
     - 0
     -
   * - axi_bready
     - in
     - 1
     -
     - Load enable of the B output register.
   * - axi_bresp
     - out
     - 2
     - undefined
     - 2'b00 OKAY, 2'b10 SLVERR.
   * - axi_arvalid
     - in
     - 1
     -
     -
   * - axi_arready
     - out
     - 1
     - 0
     -
   * - axi_araddr
     - in
     - 12
     -
     - Byte address.
   * - axi_rvalid
     - out
     - 1
     - 0
     -
   * - axi_rready
     - in
     - 1
     -
     - Load enable of the R output register.
   * - axi_rdata
     - out
     - 32
     - undefined
     -
   * - axi_rresp
     - out
     - 2
     - undefined
     - 2'b00 OKAY, 2'b10 SLVERR.

Clocks, resets, phase and test
==============================

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - clk_core
     - in
     - 1
     -
     - 850 MHz (1.176 ns), the master clock.
   * - scan_clk
     - in
     - 1
     -
     - 200 MHz (5.0 ns), asynchronous, used in test mode only and held low otherwise.
   * - rst_clkdiv_n
     - in
     - 1
     -
     - Divider reset, asynchronous, active low.
   * - rst_core_n
     - in
     - 1
     -
     - Functional reset, asynchronous, active low.
   * - rst_div2_n
     - in
     - 1
     -
     - Media data reset, asynchronous, active low.
   * - rst_div4_n
     - in
     - 1
     -
     - Media queue reset, asynchronous, active low.
   * - div2_phase
     - out
     - 1
     - 0
     - High in the clk_core cycle that ends in a rising edge of clk_div2.
   * - div4_phase
     - out
     - 1
     - 0
     - High in the clk_core cycle that ends in a rising edge of clk_div4.
   * - test_mode
     - in
     - 1
     -
     - 1 selects scan_clk for every clock tree. 0 in func. Changes only with clk_core and
       scan_clk held low, and leaving test mode is followed by the power-on reset sequence.
   * - scan_enable
     - in
     - 1
     -
     - 1 shifts the scan chains. 0 in func.
   * - scan_in
     - in
     - 16
     -
     - Chain inputs.
   * - scan_out
     - out
     - 16
     - 0
     - Chain outputs. Tied low in the RTL and connected when the chains are stitched.

The block has 694 pins on the west edge, 1,338 on the east edge and 148 on the south edge.

Link protocols
==============

Valid and ready
---------------

On every valid/ready link a transfer happens at a rising edge of the link's clock at which
valid and ready are both 1. Once valid is 1 it stays 1, with its payload unchanged, until the
transfer. Ready may fall at any time, and a receiver may wait for valid before it raises
ready. The block keeps this rule on its outputs, and the testbench checks it.

The links of the divided clocks are seen at the ports only at clk_div2 or clk_div4 edges. A
neighbour on clk_core transfers at the clk_core edge that follows a cycle with the matching
phase output at 1 (see the phase outputs).

Host lines
----------

Req and RwD are independent channels. The two beats of a write line are consecutive transfers
on RwD, which idle cycles may separate, so lines never interleave, and both beats carry the same opcode, tag and address. The block
sends the two beats of a DRS line on consecutive transfers of the DRS channel, with no other
line's beat between them. Each accepted read gets exactly one DRS line and each accepted write
line exactly one NDR.

Media commands and credits
--------------------------

The command queue has no ready. The block places a command in a slot only while it holds a
credit, and each valid slot uses one credit. A command is on the pins for exactly one clk_div4
cycle, and the media controller must capture every valid slot. Within a beat slot 0 comes
first, and beats follow in time order. The credit count is loaded from CREDITS when the
replay begins after a media-link reset (step 1 of the replay), and media_cmd_credit returns credits at up to four per clk_div4
cycle.

Media completions
-----------------

A completion beat is taken at a clk_div4 edge at which media_cpl_ready and any media_cpl_valid
bit are 1. All valid slots of the beat are taken together.

Media write data
----------------

The block offers a write's data on media_wr only after the clk_div4 edge at which the media
controller captured that write's command, and offers write data in command order. A write
command takes effect with the data that comes with its id on media_wr.

Phase outputs
=============

The divider's flop for clk_div2 toggles on every clk_core edge, and its flop for clk_div4
toggles on each clk_core edge at which clk_div2 rises. div2_phase and div4_phase are flops on
clk_core. While rst_clkdiv_n holds the divider, both divided clocks are low and both phase
outputs are 0.

In the example below, edge 0 is the clk_core edge at which the synchronized rst_clkdiv_n is
released inside the block, one or two edges after the pin rises. Each row gives the values
just after that clk_core edge.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - clk_core edge
     - clk_div2
     - clk_div4
     - div2_phase
     - div4_phase
     - Neighbour transfers
   * - 0
     - 0
     - 0
     - 0
     - 0
     -
   * - 1
     - 0
     - 0
     - 1
     - 1
     -
   * - 2
     - 1 (rises)
     - 1 (rises)
     - 0
     - 0
     - media data, AXI, queues
   * - 3
     - 0
     - 1
     - 1
     - 0
     -
   * - 4
     - 1 (rises)
     - 0
     - 0
     - 0
     - media data, AXI
   * - 5
     - 0
     - 0
     - 1
     - 1
     -
   * - 6
     - 1 (rises)
     - 1 (rises)
     - 0
     - 0
     - media data, AXI, queues
   * - 7
     - 0
     - 1
     - 1
     - 0
     -
   * - 8
     - 1 (rises)
     - 0
     - 0
     - 0
     - media data, AXI

The pattern repeats every four edges. A neighbour uses the phase output that it samples as the
clock enable of its own clk_core flops. At edge 4 in the example, its media_wr, media_rd and
AXI flops load because div2_phase was 1 during the cycle from edge 3 to edge 4, so they move
exactly at the rising edges of clk_div2. The phase outputs are timed with a 470 ps output
budget, which is the time the neighbour has before its capturing edge.

Registers
=========

The registers are 32 bits wide at word offsets. An offset that is not in the table is
unmapped, and so is any address with bits 1:0 not zero.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 16 48

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - RO
     - 0x564D_0100
     - Block identity and version.
   * - 0x004
     - DEADLINE
     - RW
     - 0x0000_0800
     - Watchdog deadline in clk_core cycles after a read's acceptance (2048 at reset).
   * - 0x008
     - CREDITS
     - RW, bits 5:0
     - 32
     - Media command credits, loaded when the replay begins after a media-link reset. 0 is
       stored as given, and then no command is sent.
   * - 0x00C
     - STATUS
     - RO
     - live
     - Bit 0 media link in reset, bit 1 replay running, bits 25:16 tracker entries in use.
       The count is a sweep of the entries: each is counted as it was at some cycle of the
       last 64 core cycles, and the entries that the write buffer holds ahead for its next
       writes (up to two) are left out.
   * - 0x010
     - READS
     - RO
     - 0
     - Reads answered with media data (media_rd_error included).
   * - 0x014
     - WRITES
     - RO
     - 0
     - NDRs sent.
   * - 0x018
     - POISONS
     - RO
     - 0
     - Reads poisoned by the watchdog.
   * - 0x01C
     - LATE
     - RO
     - 0
     - Media read answers dropped because their id was not a waiting read.
   * - 0x020
     - WRITE_ERRORS
     - RO
     - 0
     - Write completions with nonzero status.
   * - 0x024
     - LINK_RESETS
     - RO
     - 0
     - Media-link resets. Pulses that overlap inside the block count once.

Counters are 32 bits and wrap. A counter moves within 10 core cycles of the transfer of its
event on the pins (NDR, media_rd, media_cpl). POISONS counts a poison when it is queued for
DRS, before its DRS line. A read returns a counter's value as of the last clk_div2 edge. Unused bits read 0. wstrb selects the bytes written in a RW
register (only wstrb[0] matters for CREDITS). A write to a RO or unmapped offset, and a read of
an unmapped offset, answer SLVERR with no effect and rdata 0. Everything else answers OKAY. A
DEADLINE write takes effect within 4 core cycles of the clk_div2 edge at which axi_bvalid
rises, for every read that is waiting at that time.

Resets
======

Each reset pin is asynchronous and active low, and each pulse must last at least 8 clk_core
cycles. A pin reaches the flops of a domain four or five edges of that domain's clock after
it changes. While the reset behind a port is in effect, the
port's ready outputs and valid outputs are 0, so no port accepts a transfer while the logic
behind it is in reset. The port's readies return after the reset ends, and the testbench must
hold a valid offered in the first cycle after a reset until it is taken.

The output registers fall at the first edge that samples the reset, so media_wr_valid can still
be high at that one edge. A media_wr transfer there counts: the block records it and treats the
write as accepted, as the media does.

Power-on
--------

Every reset is asserted together. rst_clkdiv_n is released at least 16 clk_core cycles
before the other three, which may then be released in any order. clk_core runs throughout.
The media link leaves reset with the core and the replay walks the empty tracker, so
m2s_req_ready and m2s_rwd_ready rise about 81 clk_core cycles after rst_core_n is released.

rst_clkdiv_n alone
------------------

The divider stops with clk_div2 and clk_div4 low, and both phase outputs are 0. The media
links and the register port see no clock edge, so they hold their state and transfer nothing.
The core keeps running and sends nothing to the divided domains and takes nothing from them
until the clocks run again. Req goes on accepting reads until the tracker or the issue queue
fills, and reads can still expire and be poisoned. RwD takes at most two lines, which fill
its input buffer, and their NDRs wait until the clocks run again. When the
divider is released, traffic resumes with no request lost or duplicated.

rst_core_n alone
----------------

Every functional unit is reset: host links, tracker, buffers, watchdog, counters, the register
file and both media links. Every request in the block is dropped without an answer. The media
controller is reset with it. After release the registers hold their reset values, the credit
count is loaded from CREDITS when the replay begins, and the block starts empty.
The divider and the phase outputs keep running.

rst_div2_n or rst_div4_n alone
------------------------------

Either pin is a media-link reset, and either one resets both media links. A pulse must last at
least 8 clk_core cycles, so that both divided domains see it. Pulses on the two pins must
either overlap or be at least 32 clk_core cycles apart. While it is in effect
media_wr_valid, media_rd_ready, media_cmd_valid and media_cpl_ready are 0, and STATUS bit 0 is
1. m2s_req_ready and m2s_rwd_ready are 0 from the start of the link reset to the end of the
replay (STATUS bit 1). A write whose first beat was taken before the link reset finishes
normally afterwards. DRS lines and poisons keep flowing throughout, and so do NDRs already
queued. The register file is not reset, so no register changes and no AXI response is dropped.

When both media links are out of reset, the block replays what the media did not keep.

1. The credit count is loaded from CREDITS.
2. Every pending write id is cleared. Writes whose data the media accepted on media_wr before
   the reset are complete, and their completions will not come.
3. Every other write whose NDR was sent is sent again, command and data, in NDR order. Each
   takes a write id again as its command enters the issue queue.
4. Every read that is still waiting for its media answer is sent again in entry-index order,
   even if its deadline has passed, and keeps its arrival time for the watchdog. A read that
   the watchdog has poisoned is not sent again.
5. Req and RwD are accepted again.

Every accepted request still gets exactly one answer across a link reset.

Media controller obligations
============================

The block relies on the media controller for these rules.

1. It clocks media_wr and media_rd on the clk_core edges that follow a cycle with
   div2_phase 1, and media_cmd and media_cpl on those that follow a cycle with div4_phase 1.
   The AXI master clocks its transfers from div2_phase in the same way.
2. It captures every valid command slot, holds up to CREDITS commands, and returns each credit
   on media_cmd_credit when it takes the command out of its queue, not when it answers it.
3. It executes commands to one line in command-queue order.
4. It answers each read exactly once on media_rd, errors included, and each write exactly once
   on media_cpl, only after the write's data has been accepted on media_wr.
5. It answers in any order, but only commands issued since the last media-link reset.
6. It stores media_wr_poison with the line and returns it as media_rd_error on every later
   read of that line.
7. Its port is reset with rst_core_n and with each media-link reset. Through a link reset it
   keeps every write whose data it has accepted, with its command, drops every other command
   and answers no command from before the reset.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Read of a line whose Req transfers after the NDR of a write to it
     - Returns that write's data or a later write's.
   * - Read of a line whose Req transfers before the NDR of a write to it
     - Order free. It returns the data from before that write or the write's data, always a
       whole line of one of them. Inside the block the read is ordered by its acceptance and
       the write by its NDR, and a read accepted in the same cycle as the NDR comes after the
       write.
   * - The same read across a media-link replay
     - Writes replay before reads, so a replayed read may return the data of a write whose NDR
       came after the read was accepted.
   * - Two writes to one line
     - Executed in NDR order, which is their order on RwD. The last one wins.
   * - Media answer and watchdog expiry for one entry in one cycle
     - The answer wins. The DRS carries the media data and no poison is sent.
   * - Media answer after the read expired
     - Dropped before it takes a read-buffer line, counted in LATE. The host gets the poison
       and nothing more.
   * - Media read answer whose id is not a waiting read (a free entry, or bit 9 set)
     - Dropped and counted in LATE.
   * - Write completion for a write id that is not pending
     - Dropped and not counted.
   * - Read data and a poison ready for DRS together
     - They alternate, line by line. After a DRS stall, up to three data lines that passed the
       arbiter before ready fell leave first.
   * - Two outstanding requests with one host tag
     - Not checked. Each is answered on its own, in any order.
   * - Media answers to different reads
     - Order free. DRS lines may leave in any order, and the host matches them by tag.
   * - Media read returns with fewer than 4 read-buffer lines free
     - media_rd_ready is 0 until lines are freed by DRS. The lines are counted in the
       read-buffer ring, and lines in the DRS output stage (up to three) count as free.
       media_rd_ready is also 0 in reset, and after a media-link reset until the replay
       begins, which waits until queued poisons and DRS lines have left.
   * - No free tracker entry, no free write-buffer line, a full issue queue or a stalled NDR
       channel
     - m2s_req_ready or m2s_rwd_ready is 0 until one frees. m2s_req_ready is also 0 while a
       poison waits for its tag read and either the last two reads took one TRK macro, poisons
       alone fill DRS (the watchdog scan waits for room in its tag-read queue and no data line
       is buffered), or poisons have waited without a break for 128 cycles (a backlog after a
       DRS stall or a lowered DEADLINE, until it has drained). RwD takes up to three more beats
       into its input buffer first, so its ready falls once that buffer is full too. With
       s2m_ndr_ready 0, RwD stops after about six lines.
   * - The write id for the next NDR still pending (511 later writes issued before its
       completion)
     - The NDR waits until that completion arrives.
   * - No credit held
     - No command is sent. Reads wait and are poisoned by the watchdog as usual, also while a
       replay waits for credits.
   * - DEADLINE written while reads wait
     - Within 4 core cycles of the clk_div2 edge at which axi_bvalid rises, every waiting read
       is compared against the new value.
   * - AXI read and write of one register at once
     - Order free. The read returns the old or the new value.

Performance
===========

The testbench checks these figures at the ports. Cycles are clk_core cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Figure
     - Limit
     - Condition
   * - bench_read_cycles_per_line
     - 2.0
     - Sustained cycles per DRS line, with the media latencies inside the tracker depth (see
       below).
   * - bench_write_cycles_per_line
     - 2.0
     - Sustained cycles per RwD line under the same load.
   * - bench_read_return_cycles
     - 8
     - The longest, over the run, from the clk_div2 edge at which media_rd transfers to the
       clk_core edge at which the first DRS beat of that line transfers, with s2m_drs_ready 1
       and no other DRS traffic.
   * - bench_poison_cycles
     - 640
     - The longest, over the run, from DEADLINE cycles after the Req transfer to the transfer
       of the first poison beat, with s2m_drs_ready 1, also with every read on one TS macro at
       line rate.

The read return and the poison are bounded together. A read whose media answer transfers at
least 8 cycles before DEADLINE cycles have passed since its Req transfer gets the media data.
A read that has no answer by DEADLINE + 640 cycles after its Req transfer has its poison by
then. In between either outcome is correct, but there is exactly one DRS line. No poison comes
before DEADLINE cycles have passed. The bound assumes DEADLINE unchanged and s2m_drs_ready 1
since before the read arrived. A lowered DEADLINE or a DRS stall leaves a backlog of overdue
reads, which drains at one DRS line per two cycles.

Line rate needs tracker entries for the reads in flight, about half the media read latency
in core cycles, and write ids for the writes, about half the write completion latency. At
depth 512 both directions reach line rate with a media read latency up to about 980 core cycles
and a write completion latency up to about 1,000. With the reset value of CREDITS the media
controller must return a credit within about 20 core cycles of capturing its command. Reads
that expire keep RwD at line rate, every read expiring included. DRS falls short of line rate
while reads expire: with one read in two kept until its poison it takes 2.005 to 2.030 cycles
per line at depths 512 and 384, and with one in six it can lose a line or two in 8,000 cycles
(make line-rate at commit baff9fc). Req gives up about one read per poison while reads
fall on one macro (the other parity has no free entry) or poisons alone fill DRS, and waits
while a backlog that a DRS stall or a lowered DEADLINE left drains.
