// Reference of the block's transactions: watches every port and predicts each DRS, NDR and
// media transfer from the host requests and the media's answers
module vma_tb_scoreboard (
  input  logic         clk,
  input  longint       cycle,
  input  bit           live,
  input  logic         div2_phase,
  input  logic         div4_phase,
  input  logic         rst_core_n,
  input  logic         rst_div2_n,
  input  logic         rst_div4_n,

  input  logic         m2s_req_valid,
  input  logic         m2s_req_ready,
  input  logic [3:0]   m2s_req_opcode,
  input  logic [15:0]  m2s_req_tag,
  input  logic [45:0]  m2s_req_addr,
  input  logic         m2s_rwd_valid,
  input  logic         m2s_rwd_ready,
  input  logic [15:0]  m2s_rwd_tag,
  input  logic [45:0]  m2s_rwd_addr,
  input  logic [255:0] m2s_rwd_data,
  input  logic         m2s_rwd_last,
  input  logic         m2s_rwd_poison,
  input  logic         s2m_ndr_valid,
  input  logic         s2m_ndr_ready,
  input  logic [2:0]   s2m_ndr_opcode,
  input  logic [15:0]  s2m_ndr_tag,
  input  logic         s2m_drs_valid,
  input  logic         s2m_drs_ready,
  input  logic [2:0]   s2m_drs_opcode,
  input  logic [15:0]  s2m_drs_tag,
  input  logic [255:0] s2m_drs_data,
  input  logic         s2m_drs_last,
  input  logic         s2m_drs_poison,

  input  logic         media_wr_valid,
  input  logic         media_wr_ready,
  input  logic [9:0]   media_wr_id,
  input  logic [511:0] media_wr_data,
  input  logic         media_wr_poison,
  input  logic         media_rd_valid,
  input  logic         media_rd_ready,
  input  logic [9:0]   media_rd_id,
  input  logic [511:0] media_rd_data,
  input  logic         media_rd_error,
  input  logic [3:0]   media_cmd_valid,
  input  logic [3:0]   media_cmd_write,
  input  logic [39:0]  media_cmd_id,
  input  logic [183:0] media_cmd_addr,
  input  logic [3:0]   media_cpl_valid,
  input  logic [39:0]  media_cpl_id,
  input  logic [7:0]   media_cpl_status,
  input  logic         media_cpl_ready,

  input  logic         axi_awvalid,
  input  logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [1:0]   axi_bresp
);

  import vma_tb_pkg::*;

  // A write counts as ordered before a read when its last beat came more than this many cycles
  // after the read's request; closer pairs may go either way inside the block.
  localparam int ORDER_SLACK = 32;

  // Watchdog poison bound after the deadline, with DRS ready throughout. A lowered DEADLINE
  // can expire hundreds of reads at once, so reads accepted soon after a change are exempt.
  localparam int POISON_BOUND = 640;

  typedef struct {
    logic [15:0]  tag;
    logic [45:0]  addr;
    longint       accepted;
    bit           mapped;
    int           id;
    int           map_epoch;
    bit           done;
    bit           poisoned;
    int           answers;
    longint       answer_cycle;
    logic [511:0] answer_data;
    bit           answer_error;
    logic [511:0] earlier_data;
    bit           earlier_error;
    int           deadline_min;
    int           deadline_max;
  } read_t;

  typedef struct {
    logic [15:0]  tag;
    logic [45:0]  addr;
    logic [511:0] data;
    bit           poison;
    longint       last_cycle;
    longint       ndr_cycle;
    int           previous;
    bit           mapped;
    int           id;
    int           map_epoch;
    bit           data_accepted;
    bit           media_done;
    bit           abandoned;
  } write_t;

  // switches and results for the test
  bit          measure_return = 0;
  bit          measure_poison = 0;
  int          max_read_return = -1;
  int          max_poison = -1;
  int unsigned poisons_over_bound = 0;
  longint      bound_after = -1;        // with it set, only reads accepted after this cycle count below
  int unsigned poisons_after = 0;
  int unsigned poisons_over_after = 0;
  int          max_poison_after = -1;
  int          poisoned_ids[$];
  int unsigned errors = 0;

  // counts the registers must agree with
  int unsigned reads_accepted = 0;
  int unsigned writes_accepted = 0;
  int unsigned data_responses = 0;
  int unsigned poison_responses = 0;
  int unsigned ndr_count = 0;
  int unsigned expected_late = 0;
  int unsigned write_errors = 0;
  int unsigned link_resets = 0;
  int unsigned abandoned = 0;

  // window counts for the throughput figures
  int unsigned drs_lines = 0;

  int           deadline_now = DEADLINE_RESET;
  int           reads_open = 0;

  read_t        reads[int];
  int           read_count = 0;
  int           read_by_tag[logic [15:0]];
  int           read_by_id[int];
  int           unmapped_reads[$];

  write_t       writes[int];
  int           write_count = 0;
  int           write_by_serial[int];
  int           write_by_id[int];
  int           unmapped_writes[$];
  int           ndr_waiting[$];
  int           line_last[logic [45:0]];
  int           core_barrier = -1;

  int           accepted_at_reset[int];
  int           link_epoch = 0;
  int           freed[$];
  longint       last_reset_cycle = -1;
  longint       last_reset_end = -1;
  bit           link_in_reset = 1;
  bit           core_in_reset = 1;

  bit           drs_open = 0;
  logic [15:0]  drs_tag;
  logic [255:0] drs_beat0;
  bit           drs_poison0;
  longint       drs_first_cycle;

  // DRS arbitration history
  longint       drs_stall_cycle = 0;
  longint       deadline_change_cycle = 0;
  longint       media_read_cycle = -1000;
  longint       line_end_cycle[$];
  bit           last_line_poison = 0;
  longint       poison_pairs[$];

  bit           rwd_open = 0;
  logic [15:0]  rwd_tag;
  logic [45:0]  rwd_addr;
  logic [255:0] rwd_beat0;
  bit           rwd_poison0;

  logic [11:0]  aw_addr_q;
  logic [31:0]  w_data_q;
  logic [3:0]   w_strb_q;
  bit           aw_seen = 0;
  bit           w_seen = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR cycle %0d scoreboard: %s", cycle, text);
  endfunction

  function automatic int pending_host();
    return ndr_waiting.size() + reads_open;
  endfunction

  function automatic int pending_writes();
    return ndr_waiting.size();
  endfunction

  // A read poisoned after a link reset may or may not be reissued by the replay walk, so its
  // entry is not counted as waiting for the media.
  function automatic int pending_media();
    int count;
    count = write_by_id.num();
    foreach (read_by_id[id]) begin
      if (!(reads[read_by_id[id]].done && reads[read_by_id[id]].map_epoch != link_epoch)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Open reads still without DRS more than bound cycles after their deadline
  function automatic int overdue_reads(input int bound);
    int count;
    count = 0;
    foreach (read_by_tag[tag]) begin
      if (reads[read_by_tag[tag]].accepted + reads[read_by_tag[tag]].deadline_max + bound < cycle) begin
        count++;
      end
    end
    return count;
  endfunction

  // every accepted request answered
  function automatic void final_check();
    foreach (reads[index]) begin
      if (!reads[index].done) begin
        fail($sformatf("read tag %h addr %h accepted at %0d got no DRS", reads[index].tag, reads[index].addr,
                       reads[index].accepted));
      end
    end
    foreach (ndr_waiting[index]) begin
      fail($sformatf("write tag %h got no NDR", writes[ndr_waiting[index]].tag));
    end
  endfunction

  // Associative arrays are read only behind an exists test in a statement of its own. The
  // simulator may evaluate both sides of a logical operator, and a read adds the missing key.
  function automatic int last_write_of(input logic [45:0] addr);
    if (line_last.exists(addr)) begin
      return line_last[addr];
    end
    return -1;
  endfunction

  function automatic int write_of_serial(input int serial);
    if (write_by_serial.exists(serial)) begin
      return write_by_serial[serial];
    end
    return -1;
  endfunction

  function automatic bit write_with_data(input int id);
    if (!write_by_id.exists(id)) begin
      return 0;
    end
    return writes[write_by_id[id]].data_accepted;
  endfunction

  // The next read or write that has no media command yet; all ones when there is none. Reads
  // accepted before the last link reset ended are left to the replay, so the next read in
  // order is the first one accepted after it.
  function automatic int next_read_position();
    foreach (unmapped_reads[position]) begin
      if (reads[unmapped_reads[position]].accepted > last_reset_end) begin
        return position;
      end
    end
    return -1;
  endfunction

  function automatic logic [45:0] next_read_addr();
    int position;
    position = next_read_position();
    if (position < 0) begin
      return '1;
    end
    return reads[unmapped_reads[position]].addr;
  endfunction

  function automatic logic [45:0] next_write_addr();
    if (unmapped_writes.size() == 0) begin
      return '1;
    end
    return writes[unmapped_writes[0]].addr;
  endfunction

  // A write survives a core reset only when the media already had its data.
  // A reset of the link or core came between this cycle and now, or the block is still in one.
  function automatic bit reset_since(input longint start);
    return link_in_reset || last_reset_end >= start;
  endfunction

  function automatic bit write_certain(input int index);
    return index > core_barrier || writes[index].data_accepted;
  endfunction

  function automatic void set_deadline(input int value);
    if (value != deadline_now) begin
      deadline_change_cycle = cycle;
    end
    deadline_now = value;
    foreach (reads[index]) begin
      if (!reads[index].done) begin
        if (value < reads[index].deadline_min) begin
          reads[index].deadline_min = value;
        end
        if (value > reads[index].deadline_max) begin
          reads[index].deadline_max = value;
        end
      end
    end
  endfunction

  // Which write a read may return: from the last one whose NDR the host had seen to the last
  // one the block could have ordered ahead of it.
  function automatic void check_version(input int index, input logic [511:0] data, input bit poison);
    read_t  read;
    int     version;
    int     lower;
    int     upper;
    int     walk;
    int     serial;
    bit     expected_poison;
    read = reads[index];

    // which write the data came from
    serial = data[31:0];
    if (serial == 0) begin
      version = -1;
      if (data != initial_line(read.addr)) begin
        fail($sformatf("DRS tag %h addr %h: data matches no write of the line", read.tag, read.addr));
        return;
      end
    end else begin
      version = write_of_serial(serial);
      if (version < 0) begin
        fail($sformatf("DRS tag %h addr %h: data matches no write of the line", read.tag, read.addr));
        return;
      end
      if (writes[version].addr != read.addr || writes[version].data != data) begin
        fail($sformatf("DRS tag %h addr %h: data matches no write of the line", read.tag, read.addr));
        return;
      end
    end

    lower = -2;
    walk = last_write_of(read.addr);
    while (walk >= 0) begin
      if (writes[walk].ndr_cycle >= 0 && writes[walk].ndr_cycle <= read.accepted && write_certain(walk)) begin
        lower = walk;
        break;
      end
      walk = writes[walk].previous;
    end

    upper = -1;
    walk = last_write_of(read.addr);
    if (reset_since(read.accepted)) begin
      upper = walk;
    end else begin
      while (walk >= 0) begin
        if (writes[walk].last_cycle <= read.accepted + ORDER_SLACK) begin
          upper = walk;
          break;
        end
        walk = writes[walk].previous;
      end
    end

    if (lower >= -1 && version < lower) begin
      fail($sformatf("DRS tag %h addr %h: returned %s, older than write tag %h whose NDR came before the read",
                     read.tag, read.addr, version < 0 ? "the initial line" : $sformatf("write tag %h", writes[version].tag),
                     writes[lower].tag));
    end
    if (version > upper) begin
      fail($sformatf("DRS tag %h addr %h: returned write tag %h, which came after the read",
                     read.tag, read.addr, writes[version].tag));
    end

    expected_poison = line_unreadable(read.addr) | (version >= 0 && writes[version].poison);
    if (poison != expected_poison) begin
      fail($sformatf("DRS tag %h addr %h: poison %0d, expected %0d", read.tag, read.addr, poison, expected_poison));
    end
  endfunction

  function automatic bit answer_matches(input int index, input logic [511:0] data, input bit poison);
    if (reads[index].answers == 0) begin
      return 0;
    end
    if (data == reads[index].answer_data && poison == reads[index].answer_error) begin
      return 1;
    end
    return reads[index].answers > 1 && data == reads[index].earlier_data && poison == reads[index].earlier_error;
  endfunction

  // Reads of one line that were both reissued by a replay are told apart by entry order only, so
  // the scoreboard may have paired them the other way round. The media answers are swapped then.
  function automatic void take_twin_answer(input int index, input logic [511:0] data, input bit poison);
    read_t mine;
    foreach (reads[other]) begin
      if (other != index && !reads[other].done && reads[other].addr == reads[index].addr
          && reads[other].answers > 0 && reads[other].answer_data == data && reads[other].answer_error == poison) begin
        mine = reads[index];
        reads[index].answers = reads[other].answers;
        reads[index].answer_cycle = reads[other].answer_cycle;
        reads[index].answer_data = reads[other].answer_data;
        reads[index].answer_error = reads[other].answer_error;
        reads[index].earlier_data = reads[other].earlier_data;
        reads[index].earlier_error = reads[other].earlier_error;
        reads[index].mapped = reads[other].mapped;
        reads[index].id = reads[other].id;
        reads[index].map_epoch = reads[other].map_epoch;
        reads[other].answers = mine.answers;
        reads[other].answer_cycle = mine.answer_cycle;
        reads[other].answer_data = mine.answer_data;
        reads[other].answer_error = mine.answer_error;
        reads[other].earlier_data = mine.earlier_data;
        reads[other].earlier_error = mine.earlier_error;
        reads[other].mapped = mine.mapped;
        reads[other].id = mine.id;
        reads[other].map_epoch = mine.map_epoch;
        if (reads[index].mapped) begin
          read_by_id[reads[index].id] = index;
        end
        if (reads[other].mapped) begin
          read_by_id[reads[other].id] = other;
        end
        return;
      end
    end
  endfunction

  // Read data and poisons alternate on DRS while both wait. Two poisons in a row are recorded
  // when no media answer was near, and any data line that was already waiting before the
  // first of them was chosen fails at its own DRS. The first poison was chosen no earlier
  // than the last beat of the line three places before it, since at most four beats are
  // outstanding at a choice.
  function automatic void note_poison_pair();
    longint chosen_after;
    if (last_line_poison && line_end_cycle.size() >= 4) begin
      chosen_after = line_end_cycle[line_end_cycle.size() - 4];
      if (media_read_cycle + 8 < chosen_after) begin
        poison_pairs.push_back(chosen_after);
        if (poison_pairs.size() > 64) begin
          void'(poison_pairs.pop_front());
        end
      end
    end
    last_line_poison = 1;
  endfunction

  function automatic void check_poison_pairs(input int index);
    if (reads[index].answers != 1 || reset_since(reads[index].accepted)) begin
      return;
    end
    foreach (poison_pairs[position]) begin
      if (reads[index].answer_cycle + 8 <= poison_pairs[position]) begin
        fail($sformatf("DRS tag %h: its data line waited from %0d while two poisons went in a row after %0d",
                       drs_tag, reads[index].answer_cycle, poison_pairs[position]));
        poison_pairs.delete();
        return;
      end
    end
  endfunction

  function automatic void finish_drs(input logic [511:0] data, input bit poison);
    int index;
    index = read_by_tag[drs_tag];
    read_by_tag.delete(drs_tag);
    reads[index].done = 1;
    reads_open--;

    if (poison && data == '0) begin
      // watchdog poison
      poison_responses++;
      reads[index].poisoned = 1;
      if (bound_after >= 0 && reads[index].accepted > bound_after) begin
        poisons_after++;
        if (int'(drs_first_cycle - reads[index].accepted - reads[index].deadline_max) > max_poison_after) begin
          max_poison_after = int'(drs_first_cycle - reads[index].accepted - reads[index].deadline_max);
        end
        if (drs_first_cycle > reads[index].accepted + reads[index].deadline_max + POISON_BOUND) begin
          poisons_over_after++;
        end
      end
      // A measuring test judges the bound itself from the count and the worst case.
      if (measure_poison) begin
        if (drs_first_cycle > reads[index].accepted + reads[index].deadline_max + POISON_BOUND) begin
          poisons_over_bound++;
        end
      end else if (!reset_since(reads[index].accepted) && drs_stall_cycle + 64 < reads[index].accepted
                   && deadline_change_cycle + POISON_BOUND < reads[index].accepted
                   && drs_first_cycle > reads[index].accepted + reads[index].deadline_max + POISON_BOUND) begin
        fail($sformatf("DRS tag %h poisoned %0d cycles after its deadline with DRS ready throughout",
                       drs_tag, drs_first_cycle - reads[index].accepted - reads[index].deadline_max));
      end
      note_poison_pair();
      if (drs_first_cycle < reads[index].accepted + reads[index].deadline_min) begin
        fail($sformatf("DRS tag %h poisoned %0d cycles after acceptance, before the deadline of %0d",
                       drs_tag, drs_first_cycle - reads[index].accepted, reads[index].deadline_min));
      end
      if (reads[index].answers > 0 && !reset_since(reads[index].accepted)
          && reads[index].answer_cycle + 16 < reads[index].accepted + reads[index].deadline_min) begin
        fail($sformatf("DRS tag %h poisoned although the media answered at %0d, well inside the deadline",
                       drs_tag, reads[index].answer_cycle));
      end
      if (measure_poison) begin
        if (drs_first_cycle - (reads[index].accepted + reads[index].deadline_max) > max_poison) begin
          max_poison = drs_first_cycle - (reads[index].accepted + reads[index].deadline_max);
        end
      end
      // An answer from after the last link reset was taken in and dropped as late. One from
      // before it may have been lost in the reset instead.
      if (reads[index].answers > 0 && (!reset_since(reads[index].accepted) || reads[index].answer_cycle > last_reset_end)) begin
        expected_late++;
      end
      if (reads[index].mapped && reads[index].answers > 0) begin
        read_by_id.delete(reads[index].id);
        reads[index].mapped = 0;
      end
      if (reads[index].mapped) begin
        poisoned_ids.push_back(reads[index].id);
      end
    end else begin
      data_responses++;
      check_poison_pairs(index);
      last_line_poison = 0;
      if (!answer_matches(index, data, poison)) begin
        take_twin_answer(index, data, poison);
      end
      if (reads[index].answers == 0) begin
        fail($sformatf("DRS tag %h carries data but the media never answered its read", drs_tag));
      end else if (!((data == reads[index].answer_data && poison == reads[index].answer_error)
                     || (reads[index].answers > 1 && data == reads[index].earlier_data
                         && poison == reads[index].earlier_error))) begin
        fail($sformatf("DRS tag %h data or poison differs from the media's answer", drs_tag));
      end else begin
        check_version(index, data, poison);
      end
      if (!reset_since(reads[index].accepted) && reads[index].answers > 0
          && reads[index].answer_cycle > reads[index].accepted + reads[index].deadline_max + 1700) begin
        fail($sformatf("DRS tag %h: media answered %0d cycles after acceptance and the watchdog never fired",
                       drs_tag, reads[index].answer_cycle - reads[index].accepted));
      end
      if (measure_return && reads[index].answers > 0) begin
        if (drs_first_cycle - reads[index].answer_cycle > max_read_return) begin
          max_read_return = drs_first_cycle - reads[index].answer_cycle;
        end
      end
      if (reads[index].mapped) begin
        read_by_id.delete(reads[index].id);
        reads[index].mapped = 0;
      end
    end
  endfunction

  bit trace = 0;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge clk) begin
    if (trace) begin
      if (m2s_req_valid && m2s_req_ready) $display("%0d REQ tag %h addr %h", cycle, m2s_req_tag, m2s_req_addr);
      if (m2s_rwd_valid && m2s_rwd_ready) $display("%0d RWD tag %h addr %h last %0d", cycle, m2s_rwd_tag, m2s_rwd_addr, m2s_rwd_last);
      if (s2m_ndr_valid && s2m_ndr_ready) $display("%0d NDR tag %h", cycle, s2m_ndr_tag);
      if (s2m_drs_valid && s2m_drs_ready) $display("%0d DRS tag %h last %0d poison %0d data %h", cycle, s2m_drs_tag, s2m_drs_last, s2m_drs_poison, s2m_drs_data[63:0]);
      if (div4_phase) for (int k = 0; k < 4; k++) if (media_cmd_valid[k]) $display("%0d CMD %s id %0d addr %h", cycle, media_cmd_write[k] ? "W" : "R", media_cmd_id[k*10 +: 10], media_cmd_addr[k*46 +: 46]);
      if (div2_phase && media_rd_valid && media_rd_ready) $display("%0d ANS id %0d data %h", cycle, media_rd_id, media_rd_data[63:0]);
      if (div2_phase && media_wr_valid && media_wr_ready) $display("%0d WDATA id %0d", cycle, media_wr_id);
      if (div4_phase && media_cpl_valid != 0 && media_cpl_ready) $display("%0d CPL %b ids %h", cycle, media_cpl_valid, media_cpl_id);
    end
  end

  // host side
  task automatic host_edge();
    int index;
    write_t line;
    read_t request;

    if (m2s_req_valid && m2s_req_ready) begin
      if (read_by_tag.exists(m2s_req_tag)) begin
        fail($sformatf("host reused read tag %h", m2s_req_tag));
      end
      request.tag = m2s_req_tag;
      request.addr = m2s_req_addr;
      request.accepted = cycle;
      request.mapped = 0;
      request.id = -1;
      request.map_epoch = -1;
      request.done = 0;
      request.poisoned = 0;
      request.answers = 0;
      request.answer_cycle = -1;
      request.answer_data = '0;
      request.answer_error = 0;
      request.earlier_data = '0;
      request.earlier_error = 0;
      request.deadline_min = deadline_now;
      request.deadline_max = deadline_now;
      index = read_count++;
      reads[index] = request;
      read_by_tag[m2s_req_tag] = index;
      unmapped_reads.push_back(index);
      reads_accepted++;
      reads_open++;
    end

    if (m2s_rwd_valid && m2s_rwd_ready) begin
      if (!rwd_open) begin
        if (m2s_rwd_last) begin
          fail("RwD line began with last set");
        end
        rwd_open = 1;
        rwd_tag = m2s_rwd_tag;
        rwd_addr = m2s_rwd_addr;
        rwd_beat0 = m2s_rwd_data;
        rwd_poison0 = m2s_rwd_poison;
      end else begin
        rwd_open = 0;
        line.tag = rwd_tag;
        line.addr = rwd_addr;
        line.data = {m2s_rwd_data, rwd_beat0};
        line.poison = rwd_poison0 | m2s_rwd_poison;
        line.last_cycle = cycle;
        line.ndr_cycle = -1;
        line.previous = last_write_of(rwd_addr);
        line.mapped = 0;
        line.id = -1;
        line.map_epoch = -1;
        line.data_accepted = 0;
        line.media_done = 0;
        line.abandoned = 0;
        index = write_count++;
        writes[index] = line;
        line_last[rwd_addr] = index;
        write_by_serial[int'(line.data[31:0])] = index;
        unmapped_writes.push_back(index);
        ndr_waiting.push_back(index);
        writes_accepted++;
      end
    end

    if (s2m_ndr_valid && s2m_ndr_ready) begin
      if (s2m_ndr_opcode != 3'b000) begin
        fail($sformatf("NDR opcode %b", s2m_ndr_opcode));
      end
      if (ndr_waiting.size() == 0) begin
        fail($sformatf("NDR tag %h with no write waiting", s2m_ndr_tag));
      end else if (writes[ndr_waiting[0]].tag != s2m_ndr_tag) begin
        fail($sformatf("NDR tag %h, expected tag %h (writes are acknowledged in arrival order)",
                       s2m_ndr_tag, writes[ndr_waiting[0]].tag));
        foreach (ndr_waiting[position]) begin
          if (writes[ndr_waiting[position]].tag == s2m_ndr_tag) begin
            writes[ndr_waiting[position]].ndr_cycle = cycle;
            ndr_waiting.delete(position);
            break;
          end
        end
      end else begin
        writes[ndr_waiting[0]].ndr_cycle = cycle;
        void'(ndr_waiting.pop_front());
        ndr_count++;
      end
    end

    if (s2m_drs_valid && s2m_drs_ready) begin
      if (s2m_drs_opcode != 3'b000) begin
        fail($sformatf("DRS opcode %b", s2m_drs_opcode));
      end
      if (!drs_open) begin
        if (s2m_drs_last) begin
          fail($sformatf("DRS tag %h: first beat has last set", s2m_drs_tag));
        end else if (!read_by_tag.exists(s2m_drs_tag)) begin
          fail($sformatf("DRS tag %h matches no outstanding read", s2m_drs_tag));
        end else begin
          drs_open = 1;
          drs_tag = s2m_drs_tag;
          drs_beat0 = s2m_drs_data;
          drs_poison0 = s2m_drs_poison;
          drs_first_cycle = cycle;
        end
      end else begin
        drs_open = 0;
        if (!s2m_drs_last || s2m_drs_tag != drs_tag) begin
          fail($sformatf("DRS tag %h: second beat has tag %h last %0d", drs_tag, s2m_drs_tag, s2m_drs_last));
        end
        if (s2m_drs_poison != drs_poison0) begin
          fail($sformatf("DRS tag %h: poison differs between beats", drs_tag));
        end
        drs_lines++;
        finish_drs({s2m_drs_data, drs_beat0}, drs_poison0 | s2m_drs_poison);
        line_end_cycle.push_back(cycle);
        if (line_end_cycle.size() > 4) begin
          void'(line_end_cycle.pop_front());
        end
      end
    end
  endtask

  // Position in unmapped_reads of a read of this line accepted before the last link reset
  // ended. done picks reads that already have their DRS (0 or 1), or either (-1).
  function automatic int replay_candidate(input logic [45:0] addr, input int done = -1);
    foreach (unmapped_reads[position]) begin
      if (reads[unmapped_reads[position]].accepted <= last_reset_end && reads[unmapped_reads[position]].addr == addr
          && (done < 0 || reads[unmapped_reads[position]].done == 1'(done))) begin
        return position;
      end
    end
    return -1;
  endfunction

  // The replay's commands enter the issue queue before Req opens again, so once a later read
  // has its command, a read from before the reset that still has none will never get one. It
  // was poisoned before its replay turn, which needs its deadline to have passed by then.
  function automatic void drop_unissued_reads();
    int index;
    while (unmapped_reads.size() > 0 && reads[unmapped_reads[0]].accepted <= last_reset_end) begin
      index = unmapped_reads.pop_front();
      if (reads[index].accepted + reads[index].deadline_min > cycle) begin
        fail($sformatf("read tag %h addr %h accepted at %0d was not replayed, and its deadline had not passed",
                       reads[index].tag, reads[index].addr, reads[index].accepted));
      end
    end
  endfunction

  function automatic void map_read_command(input int id, input logic [45:0] addr);
    int index;
    int found;
    if (read_by_id.exists(id)) begin
      index = read_by_id[id];
      if (reads[index].answers > 0 && (reads[index].addr != addr || replay_candidate(addr) >= 0)) begin
        // mapped back after a reset, but the entry had been freed and taken by a new read
        read_by_id.delete(id);
        reads[index].mapped = 0;
      end
    end
    if (read_by_id.exists(id)) begin
      index = read_by_id[id];
      if (reads[index].done && reads[index].map_epoch != link_epoch) begin
        // poisoned while the replay walk was under way: reissued, or the entry was freed and reused
        if (reads[index].addr != addr || next_read_addr() == addr || replay_candidate(addr) >= 0) begin
          read_by_id.delete(id);
          reads[index].mapped = 0;
        end else begin
          reads[index].map_epoch = link_epoch;
          return;
        end
      end
    end
    if (read_by_id.exists(id)) begin
      index = read_by_id[id];
      if (reads[index].done) begin
        fail($sformatf("read command on entry %0d, which waits for a late answer", id));
      end else if (reads[index].map_epoch == link_epoch) begin
        fail($sformatf("read on entry %0d issued twice without a link reset", id));
      end else if (reads[index].addr != addr) begin
        fail($sformatf("replayed read on entry %0d has addr %h, expected %h", id, addr, reads[index].addr));
      end
      reads[index].map_epoch = link_epoch;
      return;
    end
    if (write_by_id.exists(id)) begin
      fail($sformatf("read command on entry %0d, which holds a write", id));
      return;
    end
    // After a link reset, reads that never left are reissued in entry order, ahead of every
    // later read. One of them that was already poisoned may instead never be issued.
    found = replay_candidate(addr, 0);
    if (found < 0 && next_read_addr() == addr) begin
      found = next_read_position();
    end
    if (found < 0) begin
      found = replay_candidate(addr, 1);
    end
    if (found < 0) begin
      fail($sformatf("read command entry %0d addr %h matches no accepted read (next expected addr %h)", id, addr,
                     next_read_addr()));
      foreach (unmapped_reads[position]) begin
        if (position < 3) begin
          $display("   unmapped read %0d tag %h addr %h accepted %0d done %0d", unmapped_reads[position],
                   reads[unmapped_reads[position]].tag, reads[unmapped_reads[position]].addr,
                   reads[unmapped_reads[position]].accepted, reads[unmapped_reads[position]].done);
        end
      end
      foreach (reads[index]) begin
        if (reads[index].addr == addr) begin
          $display("   read %0d tag %h accepted %0d mapped %0d id %0d epoch %0d done %0d answers %0d at %0d; reset %0d",
                   index, reads[index].tag, reads[index].accepted, reads[index].mapped, reads[index].id,
                   reads[index].map_epoch, reads[index].done, reads[index].answers, reads[index].answer_cycle,
                   last_reset_cycle);
        end
      end
      return;
    end
    index = unmapped_reads[found];
    unmapped_reads.delete(found);
    if (reads[index].accepted > last_reset_end) begin
      drop_unissued_reads();
    end
    if (reads[index].done) begin
      return;
    end
    reads[index].mapped = 1;
    reads[index].id = id;
    reads[index].map_epoch = link_epoch;
    read_by_id[id] = index;
  endfunction

  function automatic void map_write_command(input int id, input logic [45:0] addr);
    int index;
    if (read_by_id.exists(id)) begin
      index = read_by_id[id];
      if (reads[index].answers > 0 || (reads[index].done && reads[index].map_epoch != link_epoch)) begin
        // mapped back after a reset, but the entry had been freed and taken by a write
        read_by_id.delete(id);
        reads[index].mapped = 0;
      end
    end
    if (write_by_id.exists(id)) begin
      index = write_by_id[id];
      if (writes[index].data_accepted) begin
        fail($sformatf("write on entry %0d issued again after the media took its data", id));
      end else if (writes[index].map_epoch == link_epoch) begin
        fail($sformatf("write on entry %0d issued twice without a link reset", id));
      end else if (writes[index].addr != addr) begin
        fail($sformatf("replayed write on entry %0d has addr %h, expected %h", id, addr, writes[index].addr));
      end
      writes[index].map_epoch = link_epoch;
      return;
    end
    if (read_by_id.exists(id)) begin
      fail($sformatf("write command on entry %0d, which holds a read", id));
      return;
    end

    // The media kept this write through the link reset, so the replay must not send it. It
    // is tracked again so that one fault gives one error.
    if (accepted_at_reset.exists(id)) begin
      index = accepted_at_reset[id];
      accepted_at_reset.delete(id);
      if (writes[index].addr == addr) begin
        fail($sformatf("write id %0d (tag %h) sent again after the media took its data before the link reset",
                       id, writes[index].tag));
        writes[index].data_accepted = 0;
        writes[index].media_done = 0;
        writes[index].map_epoch = link_epoch;
        write_by_id[id] = index;
        return;
      end
    end
    if (next_write_addr() != addr) begin
      fail($sformatf("write command entry %0d addr %h matches no write line (next expected addr %h)", id, addr,
                     next_write_addr()));
      return;
    end
    index = unmapped_writes.pop_front();
    writes[index].mapped = 1;
    writes[index].id = id;
    writes[index].map_epoch = link_epoch;
    write_by_id[id] = index;

    // The replay sends its writes ahead of every new one, so an id that comes back later is a
    // new write that may by chance have the old address.
    accepted_at_reset.delete();
  endfunction

  // media side
  task automatic media_edge();
    int index;
    int id;
    if (link_in_reset) begin
      return;
    end
    if (div2_phase) begin
      if (media_wr_valid && media_wr_ready) begin
        id = media_wr_id;
        if (!write_by_id.exists(id)) begin
          fail($sformatf("media write data for entry %0d, which has no write", id));
        end else begin
          index = write_by_id[id];
          if (writes[index].data_accepted) begin
            fail($sformatf("media write data for entry %0d sent twice", id));
          end
          if (media_wr_data != writes[index].data || media_wr_poison != writes[index].poison) begin
            fail($sformatf("media write data for entry %0d (tag %h) differs from the host line", id, writes[index].tag));
          end
          writes[index].data_accepted = 1;
        end
      end
      if (media_rd_valid && media_rd_ready) begin
        media_read_cycle = cycle;
        id = media_rd_id;
        if (!read_by_id.exists(id)) begin
          expected_late++;
        end else begin
          index = read_by_id[id];
          if (reads[index].done) begin
            expected_late++;
            read_by_id.delete(id);
            reads[index].mapped = 0;
          end else begin
            reads[index].earlier_data = reads[index].answer_data;
            reads[index].earlier_error = reads[index].answer_error;
            reads[index].answers++;
            reads[index].answer_cycle = cycle;
            reads[index].answer_data = media_rd_data;
            reads[index].answer_error = media_rd_error;

            // The entry may be reused as soon as the answer is in, before its DRS leaves.
            read_by_id.delete(id);
            reads[index].mapped = 0;
          end
        end
      end
    end
    if (div4_phase) begin
      if (media_cpl_valid != 0 && media_cpl_ready) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (media_cpl_valid[slot]) begin
            id = media_cpl_id[slot*10 +: 10];
            if (media_cpl_status[slot*2 +: 2] != 2'b00) begin
              write_errors++;
            end
            if (write_with_data(id)) begin
              writes[write_by_id[id]].media_done = 1;
              write_by_id.delete(id);
            end else begin
              fail($sformatf("completion for entry %0d, which has no write with data", id));
            end
          end
        end
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (media_cmd_valid[slot]) begin
          if (media_cmd_write[slot]) begin
            map_write_command(media_cmd_id[slot*10 +: 10], media_cmd_addr[slot*46 +: 46]);
          end else begin
            if (media_cmd_id[slot*10 +: 10] >= 10'(ENTRIES)) begin
              fail($sformatf("read command id %0d addr %h is outside the tracker entries 0 to %0d",
                             media_cmd_id[slot*10 +: 10], media_cmd_addr[slot*46 +: 46], ENTRIES - 1));
            end
            map_read_command(media_cmd_id[slot*10 +: 10], media_cmd_addr[slot*46 +: 46]);
          end
        end
      end
    end
  endtask

  // DEADLINE writes seen on the register port
  task automatic axi_edge();
    logic [31:0] value;
    if (!div2_phase) begin
      return;
    end
    if (axi_awvalid && axi_awready) begin
      aw_addr_q = axi_awaddr;
      aw_seen = 1;
    end
    if (axi_wvalid && axi_wready) begin
      w_data_q = axi_wdata;
      w_strb_q = axi_wstrb;
      w_seen = 1;
    end
    if (axi_bvalid && axi_bready) begin
      if (aw_seen && w_seen && axi_bresp == RESP_OKAY && aw_addr_q == REG_DEADLINE) begin
        value = deadline_now;
        for (int lane = 0; lane < 4; lane++) begin
          if (w_strb_q[lane]) begin
            value[lane*8 +: 8] = w_data_q[lane*8 +: 8];
          end
        end
        set_deadline(value);
      end
      aw_seen = 0;
      w_seen = 0;
    end
  endtask

  function automatic void enter_link_reset();
    if (trace) begin
      $display("%0d LINK RESET with %0d writes and %0d reads on entries", cycle, write_by_id.num(), read_by_id.num());
    end
    link_epoch++;
    link_resets++;
    last_reset_cycle = cycle;

    // collect first, since entries must not be deleted inside a foreach over the same array
    freed.delete();
    accepted_at_reset.delete();
    foreach (write_by_id[id]) begin
      if (writes[write_by_id[id]].data_accepted) begin
        writes[write_by_id[id]].media_done = 1;
        accepted_at_reset[id] = write_by_id[id];
        freed.push_back(id);
      end
    end
    foreach (freed[position]) begin
      write_by_id.delete(freed[position]);
    end
    freed.delete();
    foreach (read_by_id[id]) begin
      if (reads[read_by_id[id]].done) begin
        reads[read_by_id[id]].mapped = 0;
        freed.push_back(id);
      end
    end
    foreach (freed[position]) begin
      read_by_id.delete(freed[position]);
    end
    remap_recent_answers();
  endfunction

  // An answer still in the block's crossing stages when a link reset begins is ignored, and its
  // read is issued again on the same entry. Such reads are mapped back to their entry.
  function automatic void remap_recent_answers();
    foreach (reads[index]) begin
      if (!reads[index].done && !reads[index].mapped && reads[index].answers > 0 && reads[index].id >= 0
          && reads[index].answer_cycle + 24 >= cycle) begin
        if (!read_by_id.exists(reads[index].id)) begin
          if (!write_by_id.exists(reads[index].id)) begin
            reads[index].mapped = 1;
            read_by_id[reads[index].id] = index;
          end
        end
      end
    end
  endfunction

  // A core reset loses every request the block still held.
  function automatic void leave_core_reset();
    foreach (reads[index]) begin
      if (!reads[index].done) begin
        reads[index].done = 1;
        abandoned++;
      end
    end
    reads_open = 0;
    read_by_tag.delete();
    read_by_id.delete();
    unmapped_reads.delete();
    foreach (ndr_waiting[position]) begin
      writes[ndr_waiting[position]].abandoned = 1;
      abandoned++;
    end
    ndr_waiting.delete();
    unmapped_writes.delete();
    write_by_id.delete();
    core_barrier = write_count - 1;
    drs_open = 0;
    line_end_cycle.delete();
    poison_pairs.delete();
    last_line_poison = 0;
    rwd_open = 0;
    aw_seen = 0;
    w_seen = 0;
    deadline_now = DEADLINE_RESET;
    last_reset_cycle = cycle;
  endfunction

  always @(posedge clk) begin
    if (!s2m_drs_ready) begin
      drs_stall_cycle = cycle;
    end
    // Ports carry no transfers until the power-on reset has reached every output flop,
    // and a gate-level start leaves them random before that.
    if (live) begin
      host_edge();
      media_edge();
      axi_edge();
    end

    if (!rst_core_n || !rst_div2_n || !rst_div4_n) begin
      if (!link_in_reset) begin
        if (rst_core_n) begin
          enter_link_reset();
        end else begin
          link_epoch++;
          last_reset_cycle = cycle;
          foreach (write_by_id[id]) begin
            if (writes[write_by_id[id]].data_accepted) begin
              writes[write_by_id[id]].media_done = 1;
            end
          end
        end
      end
      link_in_reset = 1;
      last_reset_end = cycle;
    end else begin
      link_in_reset = 0;
    end

    if (!rst_core_n) begin
      core_in_reset = 1;
    end else if (core_in_reset) begin
      core_in_reset = 0;
      if (cycle > 0) begin
        leave_core_reset();
      end
    end
  end

endmodule
