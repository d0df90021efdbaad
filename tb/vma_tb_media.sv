// Media controller model: command and completion queues on the clk_div4 edges, data ports on
// the clk_div2 edges, both taken from the block's phase outputs
module vma_tb_media (
  input  logic         clk,
  input  longint       cycle,
  input  int unsigned  seed,
  input  logic         div2_phase,
  input  logic         div4_phase,
  input  logic         rst_core_n,
  input  logic         rst_div2_n,
  input  logic         rst_div4_n,

  input  logic         media_wr_valid,
  output logic         media_wr_ready,
  input  logic [9:0]   media_wr_id,
  input  logic [511:0] media_wr_data,
  input  logic         media_wr_poison,

  output logic         media_rd_valid,
  input  logic         media_rd_ready,
  output logic [9:0]   media_rd_id,
  output logic [511:0] media_rd_data,
  output logic         media_rd_error,

  input  logic [3:0]   media_cmd_valid,
  input  logic [3:0]   media_cmd_write,
  input  logic [39:0]  media_cmd_id,
  input  logic [183:0] media_cmd_addr,
  output logic [2:0]   media_cmd_credit,

  output logic [3:0]   media_cpl_valid,
  output logic [39:0]  media_cpl_id,
  output logic [7:0]   media_cpl_status,
  input  logic         media_cpl_ready
);

  import vma_tb_pkg::*;

  typedef struct {
    bit           write;
    logic [9:0]   id;
    logic [45:0]  addr;
    longint       captured;
    bit           has_data;
    logic [511:0] data;
    bit           poison;
    bit           executed;
    int           previous;
    int           following;
    longint       due;
    logic [511:0] result;
    bit           error;
    bit           until_poison;
  } command_t;

  // knobs set by the test
  int  read_latency = 40;
  int  read_jitter = 0;
  int  read_sweep_step = 0;
  int  read_sweep_span = 0;
  int  write_latency = 40;
  int  write_jitter = 0;
  bit  completion_after_data = 0;  // write latency counted from the data transfer, not the command
  int  write_ready_percent = 100;
  bit  hold_write_data = 0;
  bit  random_order = 0;
  bit  hold_reads = 0;
  int  release_id = -1;            // one read id answered even while reads are held
  longint release_from = 0;        // and not before this cycle
  int  late_percent = 0;           // share of reads answered after late_latency instead
  int  late_latency = 0;
  int  answer_parity = -1;         // -1 every read, 0 or 1 only reads on entries of that parity
  int  poison_hold_period = 0;     // every Nth answered read waits for poison_seen() on its id
  int  hold_completions = 0;       // 0 none, 1 all, 2 odd ids only
  int  completion_error_percent = 0;
  int  credit_delay_min = 2;       // clk_div4 cycles
  int  credit_delay_max = 3;
  int  credits_register = CREDITS_RESET;

  // statistics for the test
  int unsigned commands_captured = 0;
  int unsigned reads_answered = 0;
  int unsigned strays_sent = 0;
  int unsigned completions_sent = 0;
  int unsigned write_errors_sent = 0;
  int unsigned errors = 0;

  // model state
  command_t     commands[int];
  int           next_sequence = 0;
  int           line_tail[logic [45:0]];
  int           active_id[int];
  int           write_data_order[$];
  int           read_answers[$];
  int           completions[$];
  logic [512:0] memory[logic [45:0]];
  longint       credit_due[$];
  int           held_commands = 0;
  int           credit_limit = CREDITS_RESET;
  int unsigned  read_number = 0;
  int unsigned  answered_number = 0;
  logic [9:0]   stray_ids[$];
  bit           in_reset = 1;

  // driven state, copied to the ports at the falling edge
  logic         wr_ready_q = 0;
  logic         rd_valid_q = 0;
  int           rd_sequence = -1;
  logic [9:0]   rd_id_q = '0;
  logic [511:0] rd_data_q = '0;
  logic         rd_error_q = 0;
  logic [2:0]   credit_q = '0;
  logic [3:0]   cpl_valid_q = '0;
  int           cpl_sequence[4];
  logic [39:0]  cpl_id_q = '0;
  logic [7:0]   cpl_status_q = '0;

  int unsigned  rng = 1;
  bit           seeded = 0;

  function automatic int unsigned random32();
    if (!seeded) begin
      rng = seed * 32'h2C1B_3C6D + 32'h9876_5431;
      seeded = 1;
    end
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic bit chance(input int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("ERROR cycle %0d media: %s", cycle, text);
  endfunction

  function automatic logic [512:0] stored_line(input logic [45:0] addr);
    if (memory.exists(addr)) begin
      return memory[addr];
    end
    return {1'b0, initial_line(addr)};
  endfunction

  // Backdoor for the test: the line as the media holds it
  function automatic logic [511:0] peek_data(input logic [45:0] addr);
    logic [512:0] line;
    line = stored_line(addr);
    return line[511:0];
  endfunction

  function automatic void show_outstanding();
    foreach (commands[position]) begin
      $display("  media holds %s id %0d addr %h captured %0d data %0d executed %0d due %0d",
               commands[position].write ? "write" : "read", commands[position].id, commands[position].addr,
               commands[position].captured, commands[position].has_data, commands[position].executed,
               commands[position].due);
    end
  endfunction

  function automatic int reads_held(input bit parity);
    int count;
    count = 0;
    foreach (commands[position]) begin
      if (!commands[position].write && commands[position].id[0] == parity) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit holds_read(input logic [9:0] id);
    foreach (commands[position]) begin
      if (!commands[position].write && commands[position].id == id) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void inject_stray(input logic [9:0] id);
    stray_ids.push_back(id);
  endfunction

  // The block's poison for the read on this id has left on DRS
  function automatic void poison_seen(input logic [9:0] id);
    if (active_id.exists(int'(id))) begin
      if (commands.exists(active_id[int'(id)])) begin
        commands[active_id[int'(id)]].until_poison = 0;
      end
    end
  endfunction

  function automatic int outstanding();
    return commands.num();
  endfunction

  // Associative arrays are read only behind an exists test in a statement of its own. The
  // simulator may evaluate both sides of a logical operator, and a read adds the missing key.
  function automatic int tail_of(input logic [45:0] addr);
    if (line_tail.exists(addr)) begin
      return line_tail[addr];
    end
    return -1;
  endfunction

  function automatic bit command_pending(input int position);
    if (position < 0) begin
      return 0;
    end
    if (!commands.exists(position)) begin
      return 0;
    end
    return !commands[position].executed;
  endfunction

  function automatic bit data_head_is(input logic [9:0] id);
    if (write_data_order.size() == 0) begin
      return 0;
    end
    return commands[write_data_order[0]].id == id;
  endfunction

  function automatic bit waits_for_data(input logic [9:0] id);
    if (!active_id.exists(int'(id))) begin
      return 0;
    end
    if (!commands.exists(active_id[int'(id)])) begin
      return 0;
    end
    return commands[active_id[int'(id)]].write && !commands[active_id[int'(id)]].has_data;
  endfunction

  // Executes a command and then the later ones on its line, in queue order, as far as they can go
  function automatic void execute_from(input int position);
    int current;
    int after;
    logic [512:0] line;
    current = position;
    while (current >= 0 && commands.exists(current)) begin
      if (commands[current].executed) begin
        return;
      end
      after = commands[current].previous;
      if (command_pending(after)) begin
        return;
      end
      if (commands[current].write && !commands[current].has_data) begin
        return;
      end
      commands[current].executed = 1;
      if (commands[current].write) begin
        memory[commands[current].addr] = {commands[current].poison, commands[current].data};
        commands[current].due = (completion_after_data ? cycle : commands[current].captured) + write_latency
                                + (write_jitter > 0 ? random32() % (write_jitter + 1) : 0);
        completions.push_back(current);
      end else begin
        line = stored_line(commands[current].addr);
        commands[current].result = line[511:0];
        commands[current].error = line[512] | line_unreadable(commands[current].addr);
        commands[current].due = commands[current].captured + read_latency
                                + (read_jitter > 0 ? random32() % (read_jitter + 1) : 0)
                                + (read_sweep_span > 0 ? (read_number * read_sweep_step) % read_sweep_span : 0);
        if (late_percent > 0 && chance(late_percent)) begin
          commands[current].due = commands[current].captured + late_latency;
        end
        if (poison_hold_period > 0 && (answer_parity < 0 || commands[current].id[0] == 1'(answer_parity))) begin
          commands[current].until_poison = answered_number % poison_hold_period == 0;
          answered_number++;
        end
        read_number++;
        read_answers.push_back(current);
      end
      current = commands[current].following;
    end
  endfunction

  // Link reset: writes whose data came are kept, everything else is forgotten
  function automatic void enter_reset();
    foreach (commands[position]) begin
      if (commands[position].write && commands[position].has_data && !commands[position].executed) begin
        memory[commands[position].addr] = {commands[position].poison, commands[position].data};
      end
    end
    commands.delete();
    line_tail.delete();
    active_id.delete();
    write_data_order.delete();
    read_answers.delete();
    completions.delete();
    credit_due.delete();
    stray_ids.delete();
    held_commands = 0;
    rd_valid_q = 0;
    rd_sequence = -1;
    cpl_valid_q = '0;
    credit_q = '0;
    wr_ready_q = 0;
  endfunction

  function automatic void capture_command(input logic write, input logic [9:0] id, input logic [45:0] addr);
    command_t command;
    int position;
    longint due;
    if (active_id.exists(int'(id))) begin
      fail($sformatf("command for id %0d while its earlier command is still outstanding", id));
    end
    position = next_sequence++;
    command.write = write;
    command.id = id;
    command.addr = addr;
    command.captured = cycle;
    command.has_data = 0;
    command.data = '0;
    command.poison = 0;
    command.executed = 0;
    command.previous = tail_of(addr);
    command.following = -1;
    command.due = 0;
    command.result = '0;
    command.error = 0;
    command.until_poison = 0;
    commands[position] = command;
    if (command.previous >= 0) begin
      if (commands.exists(command.previous)) begin
        commands[command.previous].following = position;
      end
    end
    line_tail[addr] = position;
    active_id[int'(id)] = position;
    commands_captured++;
    held_commands++;
    due = cycle + 4 * (credit_delay_min + random32() % (credit_delay_max - credit_delay_min + 1));
    if (credit_due.size() > 0 && credit_due[$] > due) begin
      due = credit_due[$];
    end
    credit_due.push_back(due);
    if (write) begin
      write_data_order.push_back(position);
    end else begin
      execute_from(position);
    end
  endfunction

  function automatic void retire(input int position);
    if (commands.exists(position)) begin
      active_id.delete(int'(commands[position].id));
      if (tail_of(commands[position].addr) == position) begin
        line_tail.delete(commands[position].addr);
      end
      commands.delete(position);
    end
  endfunction

  function automatic void choose_read_answer();
    int eligible[$];
    int pick;
    if (stray_ids.size() > 0) begin
      rd_valid_q = 1;
      rd_sequence = -1;
      rd_id_q = stray_ids.pop_front();
      rd_data_q = {16{random32()}};
      rd_error_q = 0;
      return;
    end
    if (release_id >= 0 && cycle >= release_from) begin
      foreach (read_answers[index]) begin
        if (commands[read_answers[index]].id == 10'(release_id) && commands[read_answers[index]].due <= cycle) begin
          rd_sequence = read_answers[index];
          read_answers.delete(index);
          release_id = -1;
          rd_valid_q = 1;
          rd_id_q = commands[rd_sequence].id;
          rd_data_q = commands[rd_sequence].result;
          rd_error_q = commands[rd_sequence].error;
          return;
        end
      end
    end
    if (hold_reads) begin
      return;
    end
    foreach (read_answers[index]) begin
      if (answer_parity >= 0 && commands[read_answers[index]].id[0] != 1'(answer_parity)) begin
        continue;
      end
      if (commands[read_answers[index]].until_poison) begin
        continue;
      end
      if (commands[read_answers[index]].due <= cycle) begin
        eligible.push_back(index);
        if (!random_order || eligible.size() >= 16) begin
          break;
        end
      end
    end
    if (eligible.size() == 0) begin
      return;
    end
    pick = eligible[random_order ? random32() % eligible.size() : 0];
    rd_sequence = read_answers[pick];
    read_answers.delete(pick);
    rd_valid_q = 1;
    rd_id_q = commands[rd_sequence].id;
    rd_data_q = commands[rd_sequence].result;
    rd_error_q = commands[rd_sequence].error;
  endfunction

  function automatic void choose_completions();
    int slot;
    int filled;
    int index;
    logic [1:0] status;
    filled = 0;
    index = 0;
    while (index < completions.size() && filled < 4) begin
      if (commands[completions[index]].due <= cycle
          && hold_completions != 1
          && !(hold_completions == 2 && commands[completions[index]].id[0])) begin
        slot = random_order ? random32() % 4 : filled;
        while (cpl_valid_q[slot]) begin
          slot = (slot + 1) % 4;
        end
        status = 2'b00;
        if (completion_error_percent > 0 && chance(completion_error_percent)) begin
          status = 2'(1 + random32() % 3);
        end
        cpl_valid_q[slot] = 1;
        cpl_sequence[slot] = completions[index];
        cpl_id_q[slot*10 +: 10] = commands[completions[index]].id;
        cpl_status_q[slot*2 +: 2] = status;
        completions.delete(index);
        filled++;
      end else begin
        index++;
      end
    end
  endfunction

  always @(posedge clk) begin
    bit reset_now;
    int returned;
    reset_now = !rst_core_n || !rst_div2_n || !rst_div4_n;

    // Write data may only be on the port after the edge that captured its command, in command order.
    if (!in_reset && media_wr_valid) begin
      if (!data_head_is(media_wr_id)) begin
        if (waits_for_data(media_wr_id)) begin
          fail($sformatf("write data for id %0d offered out of command order", media_wr_id));
        end else begin
          fail($sformatf("write data for id %0d offered before its command was captured", media_wr_id));
        end
      end
    end

    // data ports at clk_div2 edges
    if (!in_reset && div2_phase) begin
      if (media_wr_valid && wr_ready_q) begin
        if (data_head_is(media_wr_id)) begin
          commands[write_data_order[0]].has_data = 1;
          commands[write_data_order[0]].data = media_wr_data;
          commands[write_data_order[0]].poison = media_wr_poison;
          execute_from(write_data_order.pop_front());
        end
      end
      if (rd_valid_q && media_rd_ready) begin
        if (rd_sequence >= 0) begin
          reads_answered++;
          retire(rd_sequence);
        end else begin
          strays_sent++;
        end
        rd_valid_q = 0;
        rd_sequence = -1;
      end
    end

    // queues at clk_div4 edges
    if (!in_reset && div4_phase) begin
      if (cpl_valid_q != 0 && media_cpl_ready) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (cpl_valid_q[slot]) begin
            completions_sent++;
            if (cpl_status_q[slot*2 +: 2] != 2'b00) begin
              write_errors_sent++;
            end
            retire(cpl_sequence[slot]);
          end
        end
        cpl_valid_q = '0;
      end
      held_commands -= credit_q;
      for (int slot = 0; slot < 4; slot++) begin
        if (media_cmd_valid[slot]) begin
          capture_command(media_cmd_write[slot], media_cmd_id[slot*10 +: 10], media_cmd_addr[slot*46 +: 46]);
        end
      end
      if (held_commands > credit_limit) begin
        fail($sformatf("%0d commands held against %0d credits", held_commands, credit_limit));
      end
    end

    // resets
    if (!rst_core_n) begin
      credits_register = CREDITS_RESET;
    end
    if (reset_now) begin
      if (!in_reset) begin
        enter_reset();
      end
      in_reset = 1;
    end else begin
      if (in_reset) begin
        credit_limit = credits_register;
      end
      in_reset = 0;
    end

    // next outputs
    if (!in_reset && div2_phase) begin
      wr_ready_q = !hold_write_data && chance(write_ready_percent);
      if (!rd_valid_q) begin
        choose_read_answer();
      end
    end
    if (!in_reset && div4_phase) begin
      returned = 0;
      while (credit_due.size() > 0 && credit_due[0] <= cycle && returned < 4) begin
        void'(credit_due.pop_front());
        returned++;
      end
      credit_q = 3'(returned);
      if (cpl_valid_q == 0) begin
        choose_completions();
      end
    end
  end

  always @(negedge clk) begin
    media_wr_ready   <= wr_ready_q;
    media_rd_valid   <= rd_valid_q;
    media_rd_id      <= rd_id_q;
    media_rd_data    <= rd_data_q;
    media_rd_error   <= rd_error_q;
    media_cmd_credit <= credit_q;
    media_cpl_valid  <= cpl_valid_q;
    media_cpl_id     <= cpl_id_q;
    media_cpl_status <= cpl_status_q;
  end

endmodule
