==========================
Brotula-VMA design review
==========================

The architecture was reviewed before any design work by engineers who had no part in it, working
concrete cases through it by reading and arithmetic. Cases 1 to 10 come from that review. The
micro-architecture that followed changed the architecture in places and was reviewed the same
way, which gave cases R2-1 to R2-6. Every fix is in the specification. The last column names
the testbench run (``+test=NAME``) or flow run that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A read-buffer line reserved at issue capped reads in flight at 128. At depth 512 with
       an 850-cycle media read latency, reads ran at 8.2 GB/s instead of 27.2 GB/s, and the
       depth no longer mattered.
     - serious
     - The line is taken from a free list when the media returns the data, and media_rd_ready
       falls only when lines run short. The id is the entry index alone.
     - +test=workload, reads only, media read latency 850 cycles
   * - 2
     - A write-buffer line held until the media completion filled all 128 lines after 256
       cycles at a 1 us completion latency, then ran at 8.2 GB/s.
     - serious
     - The line is freed when the media accepts its data. The tracker entry stays until the
       completion.
     - +test=workload, writes only, completion latency 850 cycles
   * - 3
     - The sweep figure assumed reads spread over both TS macros. With every read on even
       entries at line rate, TS0 scans one slot in two (512 cycles), and poison tag reads
       competed with allocation for TRK0.
     - minor
     - A scan pointer per TS macro, reads alternating between parities, poison tag reads
       above allocation. The bound is 512 cycles plus the pipeline, inside 640.
     - +test=latency, every read on one TS macro, bench_max_poison_cycles
   * - 4
     - No divided-clock edge was given at the boundary. A neighbour dividing clk_core itself
       can come up one core cycle off, leaving media_wr 74 ps instead of 1.18 ns and taking
       command slots twice.
     - serious
     - Outputs div2_phase and div4_phase on clk_core with a 470 ps budget, from which the
       neighbours take their divided edges.
     - Every bench run (media and AXI models clocked from the phase outputs), sign-off timing
       of both outputs
   * - 5
     - The divider held the divided clocks low during rst_core_n, so no divided flop saw the
       reset. AXI readies and media valids kept their power-up values until 9 cycles after
       release.
     - serious
     - The divider has its own reset, rst_clkdiv_n, released first at power-on. The divided
       clocks run through every functional reset.
     - Four-state simulation after each reset, +test=reset_clkdiv, +test=reset_core,
       +test=reset_div2, +test=reset_div4
   * - 6
     - After rst_div2_n at full load the media dropped its queue, but the credit count still
       showed every credit in use. The replay had no credit and Req and RwD stalled for good.
     - serious
     - On a media-link reset the credit count is reloaded, writes whose data the media
       accepted are complete, expired reads are freed and the rest is replayed in order.
     - +test=media_reset_load, message model
   * - 7
     - The register file shared the media data reset. With a B response pending, rst_div2_n
       cleared bvalid, so the AXI master waited for ever and DEADLINE returned to its default.
     - serious
     - The register file is reset by rst_core_n alone.
     - +test=reset_div2 with a B response pending, +test=registers
   * - 8
     - Pair channels of 10 um gave 442 usable vertical tracks for about 530 nets out of the
       1,042 pins of a macro pair.
     - serious
     - Channels of 15 um holding the write fan-out, read mux and pin flops, about 660 usable
       tracks. Bands of 163 um still fit the 191 um core.
     - First placement's global route with no overflow at the channel mouths (runs/)
   * - 9
     - The cell count was fixed at synthesis, before hold buffers on the macro inputs and
       padding on the 512-bit crossings add 8,000 to 15,000 cells.
     - minor
     - TRACKER_DEPTH is set so that the placed count comes nearest 50,000.
     - Cell counts at synthesis and after placement for the chosen depth (runs/)
   * - 10
     - A read of a line after a posted write to it had no stated outcome. Issued ahead of the
       write's media write, it returned old data after the NDR.
     - serious
     - One in-order issue queue in host-visibility order, and the media executes one line's
       commands in queue order. A read and a write's NDR in one cycle put the write first.
     - +test=ordering, also across a media-link replay, message model
   * - R2-1
     - The media write path had no poison bit. A line written with m2s_rwd_poison 1 came back
       clean on a later read.
     - serious
     - media_wr_poison added. The media stores the mark with the line and returns it as
       media_rd_error.
     - +test=ordering, a poisoned write followed by a read of the line
   * - R2-2
     - Nothing stopped the media from completing a write on its command alone. The entry was
       freed and reused while the line still waited in the write buffer, and the old data went
       out under the new owner's id.
     - serious
     - The media answers a write only after accepting its data. The entry moves from WR_HELD
       to WR_SENT on acceptance and is freed on the completion.
     - The testbench's media model checks the rule in every run, +test=media_reset_load,
       message model
   * - R2-3
     - Write data on clk_div2 could reach the media before its command on clk_div4. A link
       reset between them left the media with data and no command, which it dropped, while
       the block counted the write as complete after its NDR.
     - serious
     - Write data is offered only after the clk_div4 edge that captured its command, in
       command order. The media keeps accepted data with its command through a reset.
     - Bench check of the media_wr order in every run, +test=media_reset_load, message model
   * - R2-4
     - media_rd_ready fell only when no read-buffer line was free. Ready is a clk_div2 flop
       fed from a core register, and a line is counted only at E2, so up to two answers
       already transferred found no line and their reads got no DRS.
     - serious
     - media_rd_ready is 0 while fewer than 4 lines are free.
     - +test=workload with s2m_drs_ready throttled until the read buffer fills
   * - R2-5
     - rst_div2_n alone left the clk_div4 queue running with a staged command and captured
       completions. The media then answered the stale command as well as its replay, and the
       second answer could reach an entry already reused by a new read.
     - serious
     - Either media reset resets both media units and their crossing stages in the core.
     - +test=reset_div2, +test=reset_div4, +test=media_reset_load
   * - R2-6
     - The replay freed expired reads and reissued only those inside their deadline. A read
       past its deadline that the sweep had not yet reached was neither, so the host never got
       a DRS for it.
     - serious
     - Every read still waiting is reissued whatever its deadline and keeps its arrival time.
       A read waiting for its poison tag read is freed after the poison is queued.
     - +test=media_reset_load with a read held past its deadline across the reset, message
       model

These cases were also worked through and found sound: fill and drain of a buffer pair at full
rate in both directions, the read return within 8 core cycles, command and completion slots at
full rate, the switch between shift and func, a completion and an expiry on one entry in one
cycle, late answers after expiry, timestamp wrap, DEADLINE writes in mid-traffic, die size and
pin counts per edge, port budgets with 3% uncertainty, and the divided clocks' insertion
budget with LVT tree cells.
