==========================
Brotula-VMA design review
==========================

The architecture was reviewed before any design work by readers who had no part in it. They
worked concrete cases through it by reading and arithmetic, with nothing run, and cases 1 to 10
come from that review. Cases R2-1 to R2-6 came from a second reading of the plan after the
micro-architecture had changed it in places, again with nothing run. Case W-1 was found while
deriving the workload run, and the first RTL showed it on the testbench. Cases M-1 to M-8 were
found by the two protocol models (``model/protocol/README.rst``). Every fix is in the
specification. The last column names the testbench run (``+test=NAME``) or flow run that
covers each case.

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
     - The line is taken when the media returns the data, and media_rd_ready falls only when
       lines run short.
     - +test=workload
   * - 2
     - A write-buffer line held until the media completion filled all 128 lines after 256
       cycles at a 1 us completion latency, then ran at 8.2 GB/s.
     - serious
     - The line is freed when the media accepts its data.
     - +test=workload
   * - 3
     - The sweep figure assumed reads spread over both TS macros. With every read on even
       entries at line rate, TS0 scans one slot in two (512 cycles), and poison tag reads
       competed with allocation for TRK0.
     - minor
     - A scan pointer per TS macro and reads alternating between parities. The bound is 512
       cycles plus the pipeline, inside 640.
     - +test=latency, every read on one TS macro, bench_poison_cycles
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
     - On a media-link reset the credit count is reloaded, the pending write ids are cleared,
       expired reads are freed and the rest is replayed in order.
     - +test=media_load, +test=reset_div2, +test=reset_div4, message model
   * - 7
     - The register file shared the media data reset. With a B response pending, rst_div2_n
       cleared bvalid, so the AXI master waited for ever and DEADLINE returned to its default.
     - serious
     - The register file is reset by rst_core_n alone.
     - +test=registers (B response pending across rst_div2_n), +test=reset_div2
   * - 8
     - Pair channels of 10 um gave 442 usable vertical tracks for about 530 nets out of the
       1,042 pins of a macro pair.
     - serious
     - Channels of 15 um holding the write fan-out, read mux and pin flops, about 660 usable
       tracks. Bands of 163 um still fit the 191 um core.
     - Global route of runs s2 and s3 (runs/s2_clock_tree.rst, runs/s3_channels_and_tree.rst):
       the mouths carry 63% to 78% of their tracks in both. s2 overflowed inside the east read
       channel, where placement had put logic with no pin on that pair; with partial placement
       blockages over the channels, s3 has no overflow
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
     - +test=ordering (poisoned host writes read back), message model
   * - R2-2
     - The plan let the media echo an id on either answer port. A read error reported on
       media_cpl left the read waiting for the watchdog, and a write completed on its command
       alone let its entry be reused while the line still waited in the write buffer.
     - serious
     - A read is answered on media_rd only and a write on media_cpl only, each exactly once,
       and a write only after its data has been accepted.
     - The testbench's media model keeps the rule in every run, message model
   * - R2-3
     - Write data on clk_div2 could reach the media before its command on clk_div4. A link
       reset between them left the media with data and no command, which it dropped, while
       the block counted the write as complete after its NDR.
     - serious
     - Write data is offered only after the clk_div4 edge that captured its command, in
       command order. The media keeps accepted data with its command through a reset.
     - Media model check of the media_wr order in every run, +test=ordering, +test=media_load,
       message model
   * - R2-4
     - The plan replayed every unanswered command "in its original order", but the tracker
       keeps no issue order. Walking the entries by index sent two writes to one line in
       either order, so the media could keep the older line after the host had the newer NDR.
     - serious
     - Writes replay first, from the write-buffer ring, which is NDR order. Reads follow in
       entry-index order.
     - +test=ordering (two writes to one line still buffered at a link reset), message model
   * - R2-5
     - rst_div2_n alone left the clk_div4 queue running with a staged command and captured
       completions. The media then answered the stale command as well as its replay, and the
       second answer could reach an entry already reused by a new read.
     - serious
     - Either media reset resets both media units and their clk_core crossing stages.
     - +test=reset_div2, +test=reset_div4, +test=media_load
   * - R2-6
     - The replay freed expired reads and reissued only those inside their deadline. A read
       past its deadline that the sweep had not yet reached was neither, so the host never got
       a DRS for it.
     - serious
     - The replay decides by entry state alone. Expired reads are freed, and every other read
       is reissued, even past its deadline, keeping its arrival time.
     - Message model, and +test=watchdog, which holds 48 reads past their deadline across a
       media link reset (rst_div4_n) with the DRS stalled: some have their poison at the
       reset, some wait for their tag read and some are not yet scanned, and the replay must
       reissue only the reads still waiting (the bench's counters and scoreboard check each
       read gets exactly one DRS line).
   * - W-1
     - Both directions at line rate with 850-cycle read and write-completion latencies need
       about 430 outstanding reads plus 430 outstanding writes, above any allowed depth (384
       to 768). With entries shared, the first RTL ran the workload at 4.7 cycles per read
       line and 2.8 per write line.
     - serious
     - Write completions use their own ids. Bit 9 of the media id marks a write, whose bits
       8:0 come from a table of 512 write ids. The entry is freed when the media accepts the
       data and the write id by the completion.
     - +test=workload
   * - M-1
     - Found by the message model. An answer after an expiry but before the poison tag read
       freed the entry, so the queued tag read found a reused entry and the poison went to
       the wrong host tag.
     - serious
     - The entry moves to RD_LATE, and the tag read frees it.
     - +test=watchdog (answers swept across the deadline on both parities), message model
       (``make -C model check-broken``)
   * - M-2
     - Found by the update model. With a read return taking priority over the tag-read mark
       on one entry in one cycle, the entry stayed RD_LATE for ever and the next replay never
       ended.
     - serious
     - Both apply, and the entry is freed.
     - +test=watchdog (late answers aimed at entry 170's tag read)
   * - M-3
     - Found by the update model. A pre-registered free index loaded from the previous state
       handed out an entry allocated in the current cycle a second time.
     - serious
     - Free entries are marked RESERVED as they enter a per-parity queue of indices, so each
       is handed out once.
     - +test=workload, +test=random (seeds 1 and 2)
   * - M-4
     - Found by the update model. A read and a write needing the same parity's index in one
       cycle took one entry twice.
     - serious
     - Writes take their spare entries only in cycles without a read allocation and keep back
       the index that an admitted read may need.
     - +test=latency (reads with one parity full), update model
       (``make -C model check-broken``)
   * - M-5
     - Found by the update model. The two TS macros can each give an expiry in one cycle, and
       an update that took one lost the other until the next sweep, past the 640-cycle bound.
     - serious
     - The update takes one expiry per macro. A result that finds the tag-read queue full is
       dropped and found again.
     - +test=watchdog (32 reads answered long after the deadline)
   * - M-6
     - Found by the update model. Freeing the accepted writes by a walk that overlapped the
       reissue freed a replayed write whose data had just been accepted again, and its
       completion reached a free or reused entry.
     - serious
     - All of them are cleared in one cycle before any write is reissued. With write ids this
       is the clearing of every pending id.
     - +test=media_load, +test=ordering
   * - M-7
     - Found by the message model. A data-accepted mark in flight when a link reset started
       was lost, and the replay sent that write a second time. The data stayed right.
     - minor
     - The mark is still taken.
     - +test=ordering, +test=media_load
   * - M-8
     - Found by the update model. An entry freed and allocated again while its TS read was in
       flight expired the new read from the old timestamp.
     - serious
     - A scan result is discarded when its entry was allocated or answered while it was in
       flight.
     - +test=watchdog, +test=random (seeds 1 and 2)

The bench reproduces the model counterexamples through the ports: +test=watchdog stalls the DRS
channel while about 200 late answers arrive before their tag reads (M-1), +test=latency runs
DEADLINE 0 and 300 with entries freed and reused at line rate (M-8), and +test=ordering asserts a
media-link reset right after media_wr transfers, with the media taking its own reset a few cycles
after the block (M-7). That last case found one more fault: a media_wr transfer at the first
edge that sampled the block's media reset was accepted by the media but not recorded, and the
write was replayed. The acceptance is now recorded at that edge. M-2 (a read return and a tag-read
mark on one entry in one cycle) occurs when a late answer arrives in the cycle of its entry's
poison tag read.

These cases were also worked through in the first review and found sound: fill and drain of a
buffer pair at full rate in both directions, the read return within 8 core cycles, command and
completion slots at full rate, the switch between shift and func, a completion and an expiry
on one entry in one cycle, late answers after expiry, timestamp wrap, DEADLINE writes in
mid-traffic, die size and pin counts per edge, port budgets with 3% uncertainty, and the
divided clocks' insertion budget with LVT tree cells.

Clock entry change
==================

After RTL freeze the shift hold report showed scan_clk reaching the clk_div2 tree 57 ps after
the clk_core tree at FF (runs s4n and s4e), because scan_clk entered each tree at its own mux.
The divided muxes now take the core mux's output in test mode (see the specification, clocking).
The change was reviewed before it was built, by a reader who had no part in it, with only the
specification and the change. The reader worked through func, shift and capture, both edges of
test_mode, and each reset alone and together, and simulated ``vma_clock_reset`` alone in Icarus
with behavioural cell delays: 96 test_mode rises and 96 falls swept over four clk_core periods,
before and after the change, and power-on, each reset alone and rst_clkdiv_n in test mode after
it. The reader did not run STA, CTS or layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Finding
     - Severity
     - Fix
     - Covered by
   * - C-1
     - The stand-in for the divider flop and its clock buffer was only in the text. Without it
       the divided trees run early in shift, and if CTS balanced the test inputs as sinks they
       would run late by most of the core insertion.
     - serious
     - The clock tree stage takes the test inputs off the root net before CTS and feeds each
       from its divider's tap through a buffer chain beside the divider, grown until its
       delay at SS matches the divider path. It reports the match at SS and FF.
     - cts stage log of run s5 (four stages kept for each chain: clk_div2 within 7.8 ps of
       the divider path at SS and 2.0 at FF, clk_div4 within 5.6 and 3.0), shift crossing
       report
   * - C-2
     - The clock tree targets covered func only, and nothing bounded the chain's mismatch.
     - minor
     - The clock tree section states where the chain sits and what it matches, and shift is
       judged by the slack between the trees at SS and FF.
     - shift crossing report
   * - C-3
     - While test_mode rises, both AND terms of a divided mux are open for an inverter delay,
       so the divided trees can take core edges. The simulation gave 12 of 96 short clk_div2
       periods and 17 of clk_div4 (none before the change).
     - note
     - Covered by the mode change rule of C-4.
     - specification rule only, no gate-level run
   * - C-4
     - No rule said when test_mode may change, and after shift the divider flops (off the
       chains) and their copies and phase flops (on the chains) are out of step. 56 of 96
       test_mode falls gave a runt on clk_div2, before and after the change alike.
     - minor
     - test_mode changes only with clk_core and scan_clk held low, and leaving test mode is
       followed by the power-on reset sequence (specification, scan and resets; interface,
       test_mode).
     - specification rule only, no gate-level run
   * - C-5
     - In func the core tree now toggles the two test inputs and their chains, a few uW, and
       a test_mode glitch would put core edges on the divided trees.
     - note
     - Accepted. The chains are in the netlist that the power check reads.
     - sign-off power check
   * - C-6
     - The reason given for the func cut may be wrong, since OpenSTA drops arcs that a
       constant mux select blocks, and a cut that matched no cell would be lost silently.
     - note
     - The reason is reworded as a safeguard. A cut that matches nothing warns while the SDC is
       read, and the placed-design gate fails on that warning.
     - make check-placed
   * - C-7
     - Capture (test_mode 1, scan_enable 0) has no timing view. shift.sdc holds scan_enable at
       1.
     - minor
     - Stated in the specification. Capture shares shift's clock relation, which matches func
       to within the chain's mismatch. No capture view was added.
     - open: not timed in a view of its own
   * - C-8
     - The resets are unchanged, but the text read as if rst_clkdiv_n stopped the divided
       clocks in every mode.
     - note
     - The sentence now says func, and test mode is described.
     - reset simulation of the review
   * - C-9
     - An unwrapped line, scan_clk said to be used in shift only, and the RTL header claiming
       the tap that only the flow makes.
     - note
     - Text corrected.
     - none needed

Repairs after release 1.0
=========================

Four defects were found at the ports of release 1.0 (cases D-1 to D-4). Their repairs change
the TRK port arbitration and the replay walk, so the change was reviewed before layout by a
reader who had no part in it, with the specification, the defects and the RTL change. The
reader worked the cases through by hand, simulated the entry finder alone and ran the
testbench with added monitors (case D-5). Case D-6, found at the ports of the repaired RTL,
changes the TRK arbitration again; its mend (commit e9e0164, with 4f2edea) was reviewed the same
way, with a bench build that checks every DRS, poison and replay tag read against the rows
still queued, new traffic (DRS stalls, DEADLINE changes, link resets, answers at the least
media latency) and an exhaustive search of one macro's arbitration (case D-7).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D-1
     - At TRACKER_DEPTH 384 the entry finder's group index (4 bits, 12 groups) wrapped at 16,
       so reads and writes took entries 384 to 511 and entries already held. Reads went
       unanswered and writes went to the wrong line.
     - serious
     - The group pick wraps at the number of groups.
     - make test-depth384 (latency and ordering runs check every command id against the
       tracker's entries)
   * - D-2
     - With every read on TRK0 at line rate, the poison tag read got only the slots that
       other accesses left, and a late answer still took a DRS tag-read slot. Poisons fell
       behind without bound (about 4,100 cycles after the deadline by cycle 7,000).
     - serious
     - A late answer takes no TRK slot. Req waits while a poison waits for its tag read and
       the last two reads took one macro.
     - +test=latency (sustained, every read on TS0, then on TS1, gives bench_poison_cycles),
       +test=watchdog (every read expired)
   * - D-3
     - CREDITS 0 at a media-link exit stopped the replay walk in a loaded group, and the
       watchdog dropped every expiry in that group, so seven reads were never poisoned.
     - serious
     - The watchdog no longer holds expiries back. The walk's copy of its group turns a read
       that expires before its reissue into one that the walk frees.
     - +test=reset_div2
   * - D-4
     - STATUS bits 25:16 counted writes until their completion, after they had left the
       tracker (60 in place of 0 to 2).
     - minor
     - The count is the tracker entries in use.
     - +test=registers
   * - D-5
     - Found in the review of the repair. The first Req hold applied only while the poison
       DRS queue had room. With DRS full at line rate the hold let go, the tag-read queue
       filled, both scans stalled, and one poison left 643 cycles after its deadline.
     - serious
     - Req waits for any waiting poison while the last two reads took one macro, whether or
       not the poison DRS queue has room (worst poison 501 to 517 cycles on seeds 1 to 8 of
       +test=latency at commit 4f2edea).
     - +test=latency
   * - D-6
     - Found at the ports after the repairs. The holds of D-2 and D-5 applied with reads on
       both macros too: Req waited for every poison and each first beat for a poison that
       needed its macro. With one read in six kept until its poison, both directions at line
       rate gave 2.48 to 2.63 cycles per RwD line and 2.05 to 2.08 per DRS line at depth
       512 (2.37 to 2.44 and 2.21 to 2.24 at 384).
     - serious
     - A poison tag read may go ahead of a lone queued allocation write of another row, once
       per write, and takes the fourth TRK slot. The first-beat hold is gone. Req waits for a
       poison only while the last two reads took one macro, while the scan waits for room in
       the tag-read queue and the read buffer holds no data line (every read expiring), and
       while a backlog drains (case D-7). What this left short of line rate is case D-8.
     - +test=watchdog (measure_line_rate; fails on the RTL before the mend), make
       test-depth384
   * - D-7
     - Found in the review of the D-6 mend (commit e9e0164, with 4f2edea). With both
       directions at line rate a backlog never drained, since DRS carried one line per read:
       one read in three kept until its poison and DRS stalled for 600 cycles left 725 poisons
       of later reads over the bound at depth 512, for as long as the traffic lasted.
     - serious
     - Req waits from a backlog mark until the tag-read queue is empty (commit 2ed5da1). The
       mark is a scan result found TRACKER_DEPTH cycles or more after its deadline since
       case D-8. No poison of a read accepted from 64 cycles after the stall is over the
       bound (worst 371 cycles at 512, +test=watchdog at commit baff9fc).
     - +test=watchdog (measure_after_stall; fails on 4f2edea at both depths)
   * - D-8
     - Found at the ports of the D-6 and D-7 mends. With both directions at line rate and
       reads expiring, RwD took 2.009 to 2.147 cycles per line over four seeds at both
       depths (one read in twenty kept to every read expiring), and DRS 2.04 to 2.09 with one
       read in two kept. A cycle with Req closed and both spare write entries held allocated
       nothing, and reads then caught up on consecutive cycles while the write buffer, which
       took entries only in cycles without a read, ran out of spares. The backlog wait of D-7
       (a tag-read queue not empty for 128 cycles) also fired with one read in two or three
       kept and reads on both macros.
     - serious
     - The entry state takes one allocation per parity, and a spare write entry can be taken
       in a cycle with a read, on the other parity (still two spares at most). The backlog
       mark is a late scan result (commit baff9fc). RwD 2.000 cycles per line in every case
       at both depths, every poison within 599 cycles of its deadline at 512. DRS is not at
       line rate: 2.005 to 2.030 cycles per line with one read in two kept, and 1 or 2 lines
       under the limit at some seeds with one in six (make line-rate at baff9fc; README, open
       items).
     - +test=watchdog and +test=line_rate (line_rate_passes, seeds 1 to 4; RwD fails on
       2ed5da1 at every seed), make test-depth384; make line-rate checks DRS and fails

The bench's scoreboard kept the writes that the media took before a link reset until their
ids came back, so a new write on such an id, with an address equal by chance to the old line's
(the reset runs use 256 lines), was taken for a replayed one. The D-8 mend's timing hit this
at reset_div2 and reset_div4, seed 1. The record is now dropped when the first new write is
mapped, as the replay sends its writes ahead of every new one (commit baff9fc); a replay
started one line early still fails both runs.

The reviews found these sound: every index the finder hands out at depths 384 and 512, and
the other per-group and per-row pointers; no tag read meets a row whose allocation write is
still queued (the monitor found none in every bench run at both depths and in the review's
runs; the search gives at most ten cycles from a push to its write, and an answer reached its
DRS tag read no sooner than twelve cycles after the allocation); no TRK queue holds more than
four writes, since the room checks count the queue and this cycle's pushes and never a pop;
no Req hold without end (the longest seen, with DRS stalls, 662 cycles); the replay walk's
copy at the load cycle, with an expiry in the cycle of its read's issue (the issue stands and
its answer frees the entry as a late one), with a late grant and with a link reset in
mid-walk. A late answer can meet its entry's poison tag read in one cycle (case M-2), and
the entry-state update frees the entry.

Mutation survivors
==================

Two of the 30 mutants that the sign-off mutants check drew in run s8 survived every bench run,
and its own proofs of both stopped at their time limit without a verdict. Mutant 29 cannot
reach an output, so no test can catch it. ``make formal`` (tests/formal/run.sh) repeats its
proof with a control whose widened assertion must fail. Mutant 26 became reachable with the
repairs after release 1.0, and +test=watchdog now catches it.

At commit 2ed5da1 the check drew a new mutant 12 in the TRK arbitration: bit 0 of a TRK
queue's count stuck at 0 where a pass is recorded, so a lone queued allocation write can be
passed by poison tag reads more than once and land after its row's DRS tag read. It survived
every bench run up to commit a0683ad. In 58b454a and 3b2608b the sustained case of
+test=latency gained passes at the least media latency with one read in four and one in three
kept, whose poisons come close together, first with every read on TS0 and TRK0 and then with
the parities swapped. The check's own mutated netlist passes every TS0 pass and fails the TS1
pass with one read in three kept (a DRS tag that matches no outstanding read). RTL builds with
the change on TRK0 fail at seeds 1 to 6, and with it on TRK1 at seeds 1, 2, 5 and 6 (3 and 4
pass), so the catch rests on the seed that the check uses. The function checks at 3b2608b
caught 29 of 30 mutants; mutant 29 is the only survivor.

The review of D-6 also measured a case that the specification does not promise line rate for:
with one parity full, writes land on the reads' macro too, and with writes at line rate and one
read in six kept Req took 3.56 cycles per read and RwD 2.41 per line (3.12 and 3.21 before the
mend). It is left as it is.

.. list-table::
   :header-rows: 1
   :widths: 8 36 40 16

   * - Mutant
     - Change
     - Reach
     - Covered by
   * - 26
     - vma_entry_state.sv:123, entry 170. In RD_TAGREAD, a mark that is not a walk mark
       together with a read return leads to RD_WAIT in place of FREE.
     - A late answer takes no TRK slot, so it can arrive in the cycle of its entry's poison
       tag read (case M-2). The entry is then expired again, and a second poison leaves with
       the tag of a read that already has its DRS.
     - +test=watchdog
   * - 29
     - vma_core.sv:351. The select of push_b_id ignores walk_push_write, so a replay write
       push would rename a host read pushed in the same cycle.
     - A replay write push comes only in REPLAY_WRITES, and host_open needs LINK_RUN, so no
       host read is pushed beside it. Proved on vma_replay by k-induction with every input
       free. The bench runs make 909 replay write pushes, none with host_open high.
     - make formal

The mutant changes one entry only, so the watchdog run aims late answers at the tag reads of
entry 170. The media holds back the answers of the other even entries, which expire and stay
allocated, so every even read takes entry 170. TS0 then scans the entry's row every 257 cycles
(256 rows and one cycle lost to the read allocation on the macro), and the poison of one read
gives the cycle of the next read's tag read, six cycles before that poison's first beat.
Fourteen reads get their answers from three cycles before the tag read to three after, each
offset at both clk_div2 phases. Two of them reach the entry in the tag-read cycle, which the
run prints and checks from the port timing. With the mutant, the run fails on the second poison
and on the entry that no later read can take, and the mutants check catches 29 of 30 (20 of 20
in control logic).
