module report_tb;

  localparam logic [7:0] PACKET_TYPE = 8'h81;
  localparam logic [7:0] REPLY_TYPE = 8'h90;

  typedef enum int {
    BANK_IDLE,
    BANK_FULL,
    BANK_RANDOM
  } bank_mode_t;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_BURSTS
  } ready_mode_t;

  logic             clk = 1'b0;
  logic             reset = 1'b1;

  logic [3:0]       report_valid = '0;
  logic [3:0]       report_valid_next = '0;
  logic [3:0][511:0] report_data = '0;
  logic [3:0]       report_pop;
  logic             reply_valid = 1'b0;
  logic             reply_valid_next = 1'b0;
  logic [511:0]     reply_data = '0;
  logic [511:0]     reply_data_next = '0;
  logic             reply_pop;
  logic             count_report;
  logic [511:0]     m_axis_tdata;
  logic             m_axis_tvalid;
  logic             m_axis_tlast;
  logic             m_axis_tready = 1'b0;

  pnr_report dut (
    .core_clk      (clk),
    .core_reset    (reset),
    .port_reset    (reset),
    .west_reset    (reset),
    .east_reset    (reset),
    .report_valid  (report_valid),
    .report_valid_next (report_valid_next),
    .report_data   (report_data),
    .report_pop    (report_pop),
    .reply_valid   (reply_valid),
    .reply_valid_next (reply_valid_next),
    .reply_data    (reply_data),
    .reply_pop     (reply_pop),
    .count_report  (count_report),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  always #0.4165 clk = ~clk;

  // SCOREBOARD

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic error(input string message);
    if (errors < 20)
      $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // A report carries its bank and number in the key field and random bits
  // elsewhere, so a corrupted or mixed word shows up.
  function automatic logic [511:0] make_report(input int bank, input int number);
    logic [511:0] word;
    for (int k = 0; k < 16; k++)
      word[32*k +: 32] = $urandom();
    word[7:0] = PACKET_TYPE;
    word[95:64] = 32'(bank);
    word[127:96] = 32'(number);
    word[176 +: 32] = word[255:224] ^ word[415:384] ^ 32'(number);
    return word;
  endfunction

  function automatic logic [511:0] make_reply(input int number);
    logic [511:0] word;
    word = '0;
    word[7:0] = REPLY_TYPE;
    word[31:16] = 16'(number);
    word[63:32] = ~32'(number);
    return word;
  endfunction

  function automatic bit report_intact(input logic [511:0] word);
    return word[176 +: 32] == (word[255:224] ^ word[415:384] ^ word[127:96]);
  endfunction

  // BANK FIFOS
  // A bank registers the pop and frees its head an edge later, as pnr_bank
  // does, so its valid and data still show the report taken for one cycle.
  // The pushes of the next edge are drawn one edge early, so that the model
  // can show report_valid_next as the bank does.

  bank_mode_t  bank_mode [4];
  logic [3:0]  pop_seen = '0;
  int          bank_percent [4];
  logic [511:0] bank_fifo [4][$];
  int          bank_made [4];
  int          pushes_planned [4];
  longint      bank_popped [4];
  longint      cycle = 0;

  initial begin
    for (int b = 0; b < 4; b++) begin
      bank_mode[b] = BANK_IDLE;
      bank_percent[b] = 30;
      bank_made[b] = 0;
      pushes_planned[b] = 0;
      bank_popped[b] = 0;
    end
  end

  always @(posedge clk) begin
    int size_next;
    cycle++;
    for (int b = 0; b < 4; b++) begin
      if (pop_seen[b] & (bank_fifo[b].size() != 0)) begin
        void'(bank_fifo[b].pop_front());
        bank_popped[b]++;
      end
      if (report_pop[b] & ~report_valid[b])
        error($sformatf("bank %0d popped while empty", b));
      if (report_pop[b] & pop_seen[b])
        error($sformatf("bank %0d popped again before it saw the last pop", b));
      pop_seen[b] <= ~reset & report_pop[b];
      repeat (pushes_planned[b]) begin
        bank_fifo[b].push_back(make_report(b, bank_made[b]));
        bank_made[b]++;
      end

      size_next = bank_fifo[b].size();
      if (~reset & report_pop[b] & (size_next != 0))
        size_next--;
      pushes_planned[b] = 0;
      if (~reset) begin
        case (bank_mode[b])
          BANK_FULL: pushes_planned[b] = 4 - size_next;
          BANK_RANDOM: begin
            if ((size_next < 4) & ($urandom_range(0, 99) < bank_percent[b]))
              pushes_planned[b] = 1;
          end
          default: ;
        endcase
      end
      size_next += pushes_planned[b];

      report_valid[b] <= ~reset & (bank_fifo[b].size() != 0);
      report_valid_next[b] <= ~reset & (size_next != 0);
      report_data[b] <= (bank_fifo[b].size() != 0) ? bank_fifo[b][0] : '0;
    end
  end

  // READ REPLIES

  int  reply_credits = 4;
  int  reply_percent = 0;
  int  replies_made = 0;
  int  reply_pops = 0;

  always @(posedge clk) begin
    int credits;
    credits = reply_credits;
    if (reply_pop)
      reply_pops++;
    if (~reset & reply_pop)
      credits++;
    // A reply is announced a cycle ahead of its valid bit, as the registers do.
    if (~reset & (credits != 0) & ($urandom_range(0, 99) < reply_percent)) begin
      reply_valid_next <= 1'b1;
      reply_data_next <= make_reply(replies_made);
      replies_made++;
      credits--;
    end else begin
      reply_valid_next <= 1'b0;
    end
    reply_valid <= reply_valid_next;
    reply_data <= reply_data_next;
    reply_credits = credits;
  end

  // SINK

  ready_mode_t ready_mode = READY_HIGH;
  int          burst_left = 0;
  int          next_number [4];
  int          next_reply = 0;
  longint      taken [4];
  longint      reports_taken = 0;
  longint      replies_taken = 0;
  longint      counted = 0;
  longint      transfers = 0;
  bit          held_valid = 1'b0;
  logic [511:0] held_data;
  int          last_bank = -1;
  int          same_pair_runs = 0;

  initial begin
    for (int b = 0; b < 4; b++) begin
      next_number[b] = 0;
      taken[b] = 0;
    end
  end

  always @(posedge clk) begin
    int bank;
    int number;
    if (count_report)
      counted++;

    // AXI rule: a beat waiting for ready stays as it is
    if (~reset & held_valid & (~m_axis_tvalid | (m_axis_tdata !== held_data)))
      error("a waiting beat changed before it moved");
    held_valid = ~reset & m_axis_tvalid & ~m_axis_tready;
    held_data = m_axis_tdata;

    if (~reset & m_axis_tvalid & ~m_axis_tlast)
      error("tlast low on a beat");

    if (~reset & m_axis_tvalid & m_axis_tready) begin
      transfers++;
      if (m_axis_tdata[7:0] == REPLY_TYPE) begin
        replies_taken++;
        if (m_axis_tdata !== make_reply(next_reply))
          error($sformatf("reply %0d out of order or corrupt", next_reply));
        next_reply++;
      end else begin
        bank = int'(m_axis_tdata[95:64]);
        number = int'(m_axis_tdata[127:96]);
        reports_taken++;
        if ((bank > 3) | (m_axis_tdata[7:0] != PACKET_TYPE) | ~report_intact(m_axis_tdata)) begin
          error("corrupt report");
        end else begin
          taken[bank]++;
          if (number != next_number[bank])
            error($sformatf("bank %0d report %0d arrived, expected %0d", bank, number, next_number[bank]));
          next_number[bank] = number + 1;
          if ((last_bank >= 0) & ((last_bank % 2) == (bank % 2)))
            same_pair_runs++;
          last_bank = bank;
        end
      end
    end

    case (ready_mode)
      READY_HIGH: m_axis_tready <= 1'b1;
      READY_LOW: m_axis_tready <= 1'b0;
      READY_RANDOM: m_axis_tready <= 1'($urandom_range(0, 1));
      default: begin
        if (burst_left == 0) begin
          m_axis_tready <= ~m_axis_tready;
          burst_left = $urandom_range(1, 40);
        end else begin
          burst_left--;
        end
      end
    endcase
  end

  // HELPERS

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic set_banks(input bank_mode_t mode0, input bank_mode_t mode1,
                           input bank_mode_t mode2, input bank_mode_t mode3);
    bank_mode[0] = mode0;
    bank_mode[1] = mode1;
    bank_mode[2] = mode2;
    bank_mode[3] = mode3;
  endtask

  function automatic bit all_delivered();
    bit good;
    good = (next_reply == replies_made) & (reply_pops == replies_made);
    for (int b = 0; b < 4; b++)
      good &= (next_number[b] == bank_made[b]) & (bank_fifo[b].size() == 0);
    return good;
  endfunction

  task automatic drain();
    int waited;
    set_banks(BANK_IDLE, BANK_IDLE, BANK_IDLE, BANK_IDLE);
    reply_percent = 0;
    ready_mode = READY_HIGH;
    waited = 0;
    while (~all_delivered() & (waited < 2000)) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(4);
  endtask

  task automatic apply_reset(input int cycles);
    @(negedge clk);
    reset = 1'b1;
    repeat (cycles) @(negedge clk);
    for (int b = 0; b < 4; b++) begin
      bank_fifo[b].delete();
      pop_seen[b] = 1'b0;
      pushes_planned[b] = 0;
      bank_made[b] = 0;
      next_number[b] = 0;
    end
    replies_made = 0;
    next_reply = 0;
    reply_pops = 0;
    reply_credits = 4;
    counted = 0;
    reports_taken = 0;
    held_valid = 1'b0;
    reset = 1'b0;
  endtask

  function automatic longint sum_taken();
    return taken[0] + taken[1] + taken[2] + taken[3];
  endfunction

  // TESTS

  task automatic test_full_rate(input bank_mode_t mode0, input bank_mode_t mode1,
                                input bank_mode_t mode2, input bank_mode_t mode3, input string name);
    longint start;
    longint start_taken [4];
    int spread;
    longint expected;
    int errors_before;
    errors_before = errors;
    ready_mode = READY_HIGH;
    set_banks(mode0, mode1, mode2, mode3);
    wait_cycles(20);
    start = transfers;
    for (int b = 0; b < 4; b++)
      start_taken[b] = taken[b];
    wait_cycles(4000);
    spread = 0;
    for (int b = 0; b < 4; b++) begin
      if (bank_mode[b] == BANK_FULL) begin
        for (int c = 0; c < 4; c++) begin
          if ((bank_mode[c] == BANK_FULL)
              & (int'((taken[b] - start_taken[b]) - (taken[c] - start_taken[c])) > spread))
            spread = int'((taken[b] - start_taken[b]) - (taken[c] - start_taken[c]));
        end
      end
    end
    // A bank gives at most one report every second cycle, as it issues.
    expected = 0;
    for (int pair = 0; pair < 2; pair++)
      expected += ((bank_mode[pair] == BANK_FULL) + (bank_mode[pair + 2] == BANK_FULL) >= 2) ? 4000
                : ((bank_mode[pair] == BANK_FULL) | (bank_mode[pair + 2] == BANK_FULL)) ? 2000 : 0;
    if (expected > 4000)
      expected = 4000;
    $display("%s: %0d reports in 4000 cycles, spread between banks %0d", name, transfers - start, spread);
    drain();
    check((transfers - start >= expected - 1) & (spread <= 2) & all_delivered() & (errors == errors_before),
          $sformatf("full rate (%0d in 4000 cycles) and even shares, %s", expected, name));
  endtask

  task automatic test_alternation();
    int errors_before;
    errors_before = errors;
    ready_mode = READY_HIGH;
    set_banks(BANK_FULL, BANK_FULL, BANK_FULL, BANK_FULL);
    wait_cycles(20);
    same_pair_runs = 0;
    last_bank = -1;
    wait_cycles(2000);
    drain();
    check((same_pair_runs == 0) & (errors == errors_before),
          "final stage alternates between the pair streams when both wait");
  endtask

  task automatic test_ready_toggle(input ready_mode_t mode, input string name);
    int errors_before;
    errors_before = errors;
    for (int round = 0; round < 6; round++) begin
      for (int b = 0; b < 4; b++) begin
        bank_mode[b] = (round == 0) ? BANK_FULL : BANK_RANDOM;
        bank_percent[b] = $urandom_range(5, 100);
      end
      reply_percent = (round < 2) ? 0 : $urandom_range(1, 30);
      ready_mode = mode;
      wait_cycles(3000);
    end
    drain();
    check(all_delivered() & (errors == errors_before) & (counted == reports_taken),
          $sformatf("%s: no loss, no duplicate, order per bank, replies in order, counts match", name));
  endtask

  task automatic test_replies();
    int errors_before;
    longint replies_before;
    errors_before = errors;
    replies_before = replies_taken;
    set_banks(BANK_FULL, BANK_FULL, BANK_FULL, BANK_FULL);
    reply_percent = 100;
    ready_mode = READY_HIGH;
    wait_cycles(1000);
    reply_percent = 20;
    ready_mode = READY_RANDOM;
    wait_cycles(3000);

    // Replies pile up behind a stalled port and leave once it moves
    ready_mode = READY_LOW;
    reply_percent = 100;
    wait_cycles(1000);
    drain();
    check(all_delivered() & (errors == errors_before) & (replies_taken - replies_before > 100),
          $sformatf("read replies among reports: %0d replies, each once and in order",
                    replies_taken - replies_before));
  endtask

  task automatic test_reset();
    bit quiet;
    int errors_before;
    errors_before = errors;
    set_banks(BANK_FULL, BANK_FULL, BANK_FULL, BANK_FULL);
    reply_percent = 10;
    ready_mode = READY_RANDOM;
    wait_cycles(500);
    @(negedge clk);
    reset = 1'b1;
    quiet = 1'b1;
    @(negedge clk);
    repeat (8) begin
      quiet &= ~m_axis_tvalid & (report_pop == 4'd0) & ~reply_pop & ~count_report;
      @(negedge clk);
    end
    set_banks(BANK_IDLE, BANK_IDLE, BANK_IDLE, BANK_IDLE);
    reply_percent = 0;
    apply_reset(2);
    check(quiet, "no beat, pop or count while in reset");

    // Nothing left over from before the reset
    ready_mode = READY_HIGH;
    wait_cycles(50);
    check(~m_axis_tvalid & all_delivered() & (errors == errors_before),
          "empty after reset");
    test_full_rate(BANK_FULL, BANK_FULL, BANK_FULL, BANK_FULL, "after reset");
  endtask

  // MAIN

  initial begin
    apply_reset(4);
    test_full_rate(BANK_FULL, BANK_FULL, BANK_FULL, BANK_FULL, "four banks");
    test_full_rate(BANK_FULL, BANK_IDLE, BANK_IDLE, BANK_IDLE, "bank 0 alone");
    test_full_rate(BANK_IDLE, BANK_IDLE, BANK_IDLE, BANK_FULL, "bank 3 alone");
    test_full_rate(BANK_FULL, BANK_IDLE, BANK_FULL, BANK_IDLE, "west pair alone");
    test_full_rate(BANK_IDLE, BANK_FULL, BANK_IDLE, BANK_FULL, "east pair alone");
    test_full_rate(BANK_FULL, BANK_FULL, BANK_IDLE, BANK_IDLE, "banks 0 and 1");
    test_alternation();
    test_ready_toggle(READY_RANDOM, "tready random");
    test_ready_toggle(READY_BURSTS, "tready in bursts");
    test_replies();
    test_reset();
    check(errors == 0, $sformatf("no stream errors (%0d)", errors));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "report unit bench failed");
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "report unit bench timed out");
  end

endmodule
