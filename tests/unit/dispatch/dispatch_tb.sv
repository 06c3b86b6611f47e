module dispatch_tb;

  parameter int QUEUE_DEPTH = 4;

  localparam int THROUGHPUT_CYCLES = 200000;

  typedef logic [145:0] entry_t;

  typedef enum int {
    POP_EVERY_CYCLE,
    POP_EVEN_CYCLES,
    POP_RANDOM,
    POP_NEVER
  } pop_mode_t;

  logic             clk = 1'b0;
  logic             reset = 1'b1;

  logic             frame_valid = 1'b0;
  logic             frame_credit;
  logic [63:0]      frame_key = '0;
  logic [2:0]       frame_hop = '0;
  logic [55:0]      frame_record = '0;
  logic             frame_end = 1'b0;
  logic             frame_drop = 1'b0;
  logic [12:0]      frame_seq = '0;

  logic [3:0]       entry_valid;
  logic [3:0][145:0] entry_data;
  logic [3:0]       credit = '0;

  pnr_dispatch #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) dut (
    .core_clk     (clk),
    .core_reset   (reset),
    .frame_valid  (frame_valid),
    .frame_credit (frame_credit),
    .frame_key    (frame_key),
    .frame_hop    (frame_hop),
    .frame_record (frame_record),
    .frame_end    (frame_end),
    .frame_drop   (frame_drop),
    .frame_seq    (frame_seq),
    .entry_valid  (entry_valid),
    .entry_data   (entry_data),
    .credit       (credit)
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

  // REFERENCE CRC-32C

  function automatic logic [31:0] crc32c(input byte unsigned data [], input int length);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int n = 0; n < length; n++) begin
      crc ^= {24'd0, data[n]};
      for (int k = 0; k < 8; k++)
        crc = crc[0] ? (crc >> 1) ^ 32'h82F6_3B78 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] key_crc(input logic [63:0] key);
    byte unsigned bytes [];
    bytes = new[8];
    for (int n = 0; n < 8; n++)
      bytes[n] = key[8*n +: 8];
    return crc32c(bytes, 8);
  endfunction

  function automatic int bank_of(input logic [63:0] key);
    logic [31:0] crc;
    crc = key_crc(key);
    return int'(crc[1:0]);
  endfunction

  function automatic entry_t expected_entry(input logic [63:0] key, input logic [2:0] hop,
                                            input logic last, input logic drop,
                                            input logic [12:0] seq, input logic [55:0] record);
    logic [31:0] crc;
    crc = key_crc(key);
    return {crc[9:2], key, hop, last, drop, seq, record};
  endfunction

  function automatic logic [63:0] random_key();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [63:0] key_for_bank(input int bank);
    logic [63:0] key;
    do
      key = random_key();
    while (bank_of(key) != bank);
    return key;
  endfunction

  // SOURCE
  // The source sends against the dispatcher's input credits as the checker
  // does, deciding in the cycle and spending a credit in the cycle it
  // arrives. It drives at the falling edge, after the credit has settled.

  localparam int INPUT_PLACES = 2;

  entry_t     source_queue [$];
  bit         source_always = 1'b0;   // endless random frames
  int         source_gap_percent = 0;
  longint     accepted = 0;
  entry_t     expected [4][$];
  int         source_credits = INPUT_PLACES;
  realtime    last_accept_time;

  task automatic load_frame(input entry_t entry);
    frame_key <= entry[137:74];
    frame_hop <= entry[73:71];
    frame_end <= entry[70];
    frame_drop <= entry[69];
    frame_seq <= entry[68:56];
    frame_record <= entry[55:0];
  endtask

  function automatic entry_t random_entry();
    return expected_entry(random_key(), 3'($urandom_range(0, 5)), 1'($urandom()), 1'($urandom()),
                          13'($urandom()), {$urandom(), 24'($urandom())});
  endfunction

  always @(posedge clk) begin
    if (~reset & frame_valid) begin
      accepted++;
      last_accept_time = $realtime;
      expected[bank_of(frame_key)].push_back(expected_entry(frame_key, frame_hop, frame_end,
                                                            frame_drop, frame_seq, frame_record));
    end
  end

  always @(negedge clk) begin
    entry_t next;
    bit     credit_now;
    if (reset) begin
      source_credits = INPUT_PLACES;
      frame_valid <= 1'b0;
    end else begin
      if (frame_credit)
        source_credits++;
      credit_now = source_credits != 0;
      if (credit_now & source_always & ($urandom_range(0, 99) >= source_gap_percent)) begin
        next = random_entry();
        load_frame(next);
        frame_valid <= 1'b1;
        source_credits--;
      end else if (credit_now & ~source_always & (source_queue.size() != 0)
                   & ($urandom_range(0, 99) >= source_gap_percent)) begin
        next = source_queue.pop_front();
        load_frame(next);
        frame_valid <= 1'b1;
        source_credits--;
      end else begin
        frame_valid <= 1'b0;
      end
      if (source_credits > INPUT_PLACES)
        error($sformatf("%0d credits returned for %0d input places", source_credits, INPUT_PLACES));
    end
  end

  // BANK QUEUES

  pop_mode_t  pop_mode [4];
  int         pop_percent [4];
  entry_t     bank_queue [4][$];
  longint     cycle = 0;
  longint     received [4];
  realtime    last_receive_time;
  int         most_queued = 0;

  initial begin
    for (int b = 0; b < 4; b++) begin
      pop_mode[b] = POP_EVERY_CYCLE;
      pop_percent[b] = 50;
      received[b] = 0;
    end
  end

  function automatic bit pop_now(input int bank);
    case (pop_mode[bank])
      POP_EVERY_CYCLE: return 1'b1;
      POP_EVEN_CYCLES: return cycle[0] == 1'b0;
      POP_RANDOM: return $urandom_range(0, 99) < pop_percent[bank];
      default: return 1'b0;
    endcase
  endfunction

  // The queue takes an entry at the edge that ends its valid cycle and can
  // issue it from the next cycle, as the bank does.
  always @(posedge clk) begin
    entry_t head;
    cycle++;
    for (int b = 0; b < 4; b++) begin
      logic popped;
      popped = 1'b0;
      if (~reset & (bank_queue[b].size() != 0) & pop_now(b)) begin
        void'(bank_queue[b].pop_front());
        popped = 1'b1;
      end
      credit[b] <= popped;
      if (~reset & entry_valid[b]) begin
        received[b]++;
        last_receive_time = $realtime;
        bank_queue[b].push_back(entry_data[b]);
        if (bank_queue[b].size() > most_queued)
          most_queued = bank_queue[b].size();
        if (bank_queue[b].size() > QUEUE_DEPTH)
          error($sformatf("bank %0d queue holds %0d entries", b, bank_queue[b].size()));
        if (expected[b].size() == 0) begin
          error($sformatf("bank %0d got an entry nobody sent", b));
        end else begin
          head = expected[b].pop_front();
          if (entry_data[b] !== head)
            error($sformatf("bank %0d got %h, expected %h", b, entry_data[b], head));
        end
      end
    end
  end

  // HELPERS

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apply_reset();
    @(negedge clk);
    reset = 1'b1;
    source_always = 1'b0;
    source_queue.delete();
    wait_cycles(4);
    for (int b = 0; b < 4; b++) begin
      bank_queue[b].delete();
      expected[b].delete();
    end
    @(negedge clk);
    reset = 1'b0;
    wait_cycles(1);
  endtask

  function automatic int expected_total();
    return expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size();
  endfunction

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (((source_queue.size() != 0) | frame_valid | (expected_total() != 0)) & (waited < limit)) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(8);
  endtask

  function automatic bit all_drained();
    return (source_queue.size() == 0) & ~frame_valid & (expected_total() == 0);
  endfunction

  // TESTS

  task automatic test_crc_vector();
    byte unsigned text [];
    string digits;
    digits = "123456789";
    text = new[9];
    for (int n = 0; n < 9; n++)
      text[n] = digits[n];
    check(crc32c(text, 9) == 32'hE306_9283, "reference CRC-32C of \"123456789\" is E3069283");
  endtask

  task automatic test_fields();
    int errors_before;
    errors_before = errors;
    for (int b = 0; b < 4; b++)
      pop_mode[b] = POP_EVERY_CYCLE;
    for (int n = 0; n < 64; n++) begin
      entry_t entry;
      entry = random_entry();
      source_queue.push_back(entry);
    end
    source_queue.push_back(expected_entry(64'd0, 3'd0, 1'b0, 1'b0, 13'd0, 56'd0));
    source_queue.push_back(expected_entry('1, 3'd5, 1'b1, 1'b1, '1, '1));
    drain(2000);
    check(all_drained() & (errors == errors_before), "entry fields, bank and bucket from the key's CRC");
  endtask

  // A lone frame passes the input place and the hash stage and goes straight
  // to the launch register, so its entry is valid in the third cycle after
  // its own valid cycle.
  task automatic test_latency();
    int errors_before;
    int latency;
    errors_before = errors;
    for (int b = 0; b < 4; b++)
      pop_mode[b] = POP_EVERY_CYCLE;
    drain(100);
    for (int n = 0; n < 8; n++) begin
      source_queue.push_back(random_entry());
      drain(100);
      latency = int'((last_receive_time - last_accept_time) / 0.833);
      if (latency != 3)
        error($sformatf("lone frame took %0d cycles to its bank", latency));
    end
    check(all_drained() & (errors == errors_before), "a lone frame reaches its bank queue 3 cycles after its valid cycle");
  endtask

  task automatic test_busy_bank();
    int errors_before;
    longint received_before [4];
    errors_before = errors;
    pop_mode[0] = POP_NEVER;
    for (int b = 1; b < 4; b++)
      pop_mode[b] = POP_EVERY_CYCLE;
    for (int b = 0; b < 4; b++)
      received_before[b] = received[b];

    // Bank 0 takes QUEUE_DEPTH entries and stages two more
    for (int n = 0; n < QUEUE_DEPTH + 2; n++)
      source_queue.push_back(expected_entry(key_for_bank(0), 3'(n % 6), 1'b0, 1'b0, 13'(n), 56'(n)));
    for (int n = 0; n < 24; n++)
      source_queue.push_back(expected_entry(key_for_bank(1 + n % 3), 3'd1, 1'b0, 1'b0, 13'(n), 56'(n)));
    wait_cycles(100);
    check((received[0] - received_before[0] == longint'(QUEUE_DEPTH)) & (expected[0].size() == 2)
          & (received[1] + received[2] + received[3]
             - received_before[1] - received_before[2] - received_before[3] == 24)
          & (errors == errors_before),
          "a full bank does not block the other banks");

    // A third waiting frame for bank 0 holds the hash stage, a frame for
    // bank 1 waits behind it, and one more fills the input places
    source_queue.push_back(expected_entry(key_for_bank(0), 3'd2, 1'b0, 1'b0, 13'd0, 56'd0));
    for (int n = 0; n < 4; n++)
      source_queue.push_back(expected_entry(key_for_bank(1), 3'd2, 1'b0, 1'b0, 13'(n), 56'd0));
    wait_cycles(50);
    check((expected[1].size() == INPUT_PLACES) & (source_queue.size() == 4 - INPUT_PLACES)
          & (source_credits == 0),
          "the head frame for a full bank stops later frames, and the credits stop the source");

    pop_mode[0] = POP_EVERY_CYCLE;
    drain(2000);
    check(all_drained() & (errors == errors_before), "bank order kept across the stall");
  endtask

  task automatic test_random();
    int errors_before;
    errors_before = errors;
    for (int round = 0; round < 8; round++) begin
      for (int b = 0; b < 4; b++) begin
        pop_mode[b] = (round % 4 == 3) ? POP_EVEN_CYCLES : POP_RANDOM;
        pop_percent[b] = $urandom_range(2, 90);
      end
      source_gap_percent = $urandom_range(0, 60);
      for (int n = 0; n < 2000; n++)
        source_queue.push_back(random_entry());
      drain(400000);
    end
    source_gap_percent = 0;
    for (int b = 0; b < 4; b++)
      pop_mode[b] = POP_EVERY_CYCLE;
    drain(1000);
    check(all_drained() & (errors == errors_before),
          $sformatf("random traffic and stalls: order per bank, no loss, queue at most %0d (peak %0d)",
                    QUEUE_DEPTH, most_queued));
  endtask

  task automatic test_throughput();
    longint start;
    real rate;
    real goal;
    for (int b = 0; b < 4; b++)
      pop_mode[b] = POP_EVEN_CYCLES;
    source_gap_percent = 0;
    source_always = 1'b1;
    wait_cycles(1000);
    start = accepted;
    wait_cycles(THROUGHPUT_CYCLES);
    rate = real'(accepted - start) / real'(THROUGHPUT_CYCLES);
    source_always = 1'b0;
    drain(1000);

    // Figures of the specification's queuing model, less a small allowance for the run length
    case (QUEUE_DEPTH)
      2: goal = 0.985;
      3: goal = 0.997;
      default: goal = 0.999;
    endcase
    $display("FIGURE dispatch_throughput depth %0d: %.4f frames per cycle over %0d cycles",
             QUEUE_DEPTH, rate, THROUGHPUT_CYCLES);
    check((rate >= goal) & all_drained(),
          $sformatf("throughput at depth %0d with banks taking one entry every two cycles is at least %.3f",
                    QUEUE_DEPTH, goal));
  endtask

  task automatic test_reset();
    int errors_before;
    bit quiet;
    errors_before = errors;
    source_always = 1'b1;
    for (int b = 0; b < 4; b++)
      pop_mode[b] = POP_RANDOM;
    wait_cycles(200);
    @(negedge clk);
    reset = 1'b1;
    source_always = 1'b0;
    wait_cycles(1);
    quiet = 1'b1;
    repeat (8) begin
      @(negedge clk);
      quiet &= (entry_valid == 4'd0) & ~frame_credit;
    end
    apply_reset();
    check(quiet, "no entry while in reset");
    for (int b = 0; b < 4; b++)
      pop_mode[b] = POP_EVERY_CYCLE;
    for (int n = 0; n < 200; n++)
      source_queue.push_back(random_entry());
    drain(2000);
    check(all_drained() & (errors == errors_before), "full credits and clean staging after reset");
  endtask

  // MAIN

  initial begin
    apply_reset();
    test_crc_vector();
    test_fields();
    test_latency();
    test_busy_bank();
    test_random();
    test_reset();
    test_throughput();
    check(errors == 0, "no entry errors");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "dispatch unit bench failed");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "dispatch unit bench timed out");
  end

endmodule
