module seqchk_tb;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_mode = 1'b0;

  always #0.4165 clk = ~clk;

  logic         in_valid;
  logic         in_ready;
  logic [63:0]  in_key;
  logic [2:0]   in_hop;
  logic [55:0]  in_record;
  logic         in_end;
  logic         in_drop;
  logic         frame_valid;
  logic         frame_credit;
  logic [63:0]  frame_key;
  logic [2:0]   frame_hop;
  logic [55:0]  frame_record;
  logic         frame_end;
  logic         frame_drop;
  logic [12:0]  frame_seq;
  logic         count_reordered;
  logic         count_missing;
  logic         init_done;

  pnr_seqchk dut (.*);

  // FRAMES
  typedef struct packed {
    logic [63:0] key;
    logic [2:0]  hop;
    logic [55:0] record;
    logic        end_mark;
    logic        drop;
  } frame_t;

  typedef struct {
    frame_t      frame;
    logic [12:0] seq;
  } checked_t;

  frame_t   send_queue [$];
  checked_t expect_queue [$];

  int errors;
  int test_errors;
  int passed;
  int failed;

  // Source and sink behaviour, set by each test
  bit  checking = 1'b1;
  int  valid_percent = 100;
  int  ready_percent = 100;
  bit  ready_hold;

  // MODEL
  logic        slot_valid [1024];
  logic [21:0] slot_tag [1024];
  logic [31:0] slot_last [1024];
  int          model_reordered;
  int          model_missing;
  int          seen_reordered;
  int          seen_missing;

  function automatic logic [9:0] slot_of(logic [31:0] flow);
    return flow[9:0] ^ flow[19:10] ^ flow[29:20];
  endfunction

  function automatic void model_clear();
    for (int i = 0; i < 1024; i++) begin
      slot_valid[i] = 1'b0;
    end
  endfunction

  function automatic logic [12:0] model_check(frame_t frame);
    logic [31:0] flow;
    logic [31:0] seq;
    logic [9:0]  slot;
    logic [31:0] distance;
    logic [1:0]  kind;
    logic [9:0]  missing;
    if (frame.hop != 3'd0) begin
      return '0;
    end
    flow = frame.key[31:0];
    seq = frame.key[63:32];
    slot = slot_of(flow);
    distance = seq - slot_last[slot];
    missing = '0;
    if (!slot_valid[slot] || slot_tag[slot] != flow[31:10]) begin
      kind = 2'd0;
    end else if (distance == 32'd1) begin
      kind = 2'd1;
    end else if (distance != 32'd0 && distance < 32'h8000_0000) begin
      kind = 2'd2;
      missing = distance - 1 > 1023 ? 10'd1023 : 10'(distance - 1);
      model_missing++;
    end else begin
      kind = 2'd3;
      model_reordered++;
    end
    if (kind != 2'd3) begin
      slot_valid[slot] = 1'b1;
      slot_tag[slot] = flow[31:10];
      slot_last[slot] = seq;
    end
    return {1'b1, kind, missing};
  endfunction

  // DRIVER
  always @(negedge clk) begin
    if (send_queue.size() != 0 && $urandom_range(99) < valid_percent) begin
      in_valid  <= 1'b1;
      in_key    <= send_queue[0].key;
      in_hop    <= send_queue[0].hop;
      in_record <= send_queue[0].record;
      in_end    <= send_queue[0].end_mark;
      in_drop   <= send_queue[0].drop;
    end else begin
      in_valid  <= 1'b0;
      in_key    <= {$urandom, $urandom};
      in_hop    <= 3'($urandom);
    end
  end

  // SINK
  // Stands for the dispatcher's two input places. A frame enters a place at
  // the edge that ends its valid cycle, and a credit returns one registered
  // cycle after its place is emptied.
  localparam int SINK_PLACES = 2;

  int sink_count;

  always @(posedge clk) begin
    bit take;
    if (reset) begin
      sink_count = 0;
      frame_credit <= 1'b0;
    end else begin
      take = sink_count != 0 && !ready_hold && $urandom_range(99) < ready_percent;
      if (take) begin
        sink_count--;
      end
      frame_credit <= take;
      if (frame_valid) begin
        sink_count++;
      end
      if (sink_count > SINK_PLACES) begin
        $display("ERROR %0t: %0d frames sent to %0d places", $time, sink_count, SINK_PLACES);
        errors++;
      end
    end
  end

  // MONITOR
  always @(posedge clk) begin
    if (!reset && in_valid && in_ready) begin
      checked_t item;
      item.frame = send_queue.pop_front();
      item.seq = model_check(item.frame);
      expect_queue.push_back(item);
    end

    if (!reset && checking && frame_valid) begin
      if (expect_queue.size() == 0) begin
        $display("ERROR %0t: unexpected frame %h", $time, frame_key);
        errors++;
      end else begin
        checked_t item;
        item = expect_queue.pop_front();
        if (frame_key !== item.frame.key || frame_hop !== item.frame.hop
            || frame_record !== item.frame.record || frame_end !== item.frame.end_mark
            || frame_drop !== item.frame.drop) begin
          $display("ERROR %0t: frame %h hop %0d, expected %h hop %0d", $time,
                   frame_key, frame_hop, item.frame.key, item.frame.hop);
          errors++;
        end else if (frame_seq !== item.seq) begin
          $display("ERROR %0t: flow %h seq %h: result %h, expected %h", $time,
                   frame_key[31:0], frame_key[63:32], frame_seq, item.seq);
          errors++;
        end
      end
    end

    if (!reset) begin
      seen_reordered += int'(count_reordered);
      seen_missing += int'(count_missing);
    end
  end

  // HELPERS
  function automatic frame_t make_frame(logic [31:0] flow, logic [31:0] seq, logic [2:0] hop);
    frame_t frame;
    frame.key = {seq, flow};
    frame.hop = hop;
    frame.record = 56'({$urandom, $urandom});
    frame.end_mark = 1'($urandom);
    frame.drop = 1'($urandom);
    return frame;
  endfunction

  task automatic send(logic [31:0] flow, logic [31:0] seq, logic [2:0] hop = 3'd0);
    send_queue.push_back(make_frame(flow, seq, hop));
  endtask

  task automatic drain(int limit = 20000);
    int cycles = 0;
    while ((send_queue.size() != 0 || expect_queue.size() != 0) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    repeat (8) @(posedge clk);
    if (cycles >= limit) begin
      $display("ERROR: drain timed out with %0d to send and %0d expected",
               send_queue.size(), expect_queue.size());
      errors++;
    end
  endtask

  task automatic restart();
    @(negedge clk);
    reset = 1'b1;
    send_queue.delete();
    repeat (4) @(negedge clk);
    expect_queue.delete();
    model_clear();
    model_reordered = 0;
    model_missing = 0;
    seen_reordered = 0;
    seen_missing = 0;
    reset = 1'b0;
    wait (init_done);
    @(negedge clk);
  endtask

  task automatic begin_test(string name);
    $display("TEST %s", name);
    test_errors = errors;
    valid_percent = 100;
    ready_percent = 100;
    ready_hold = 1'b0;
  endtask

  task automatic end_test(string name);
    if (seen_reordered != model_reordered || seen_missing != model_missing) begin
      $display("ERROR: counted %0d reordered and %0d missing, expected %0d and %0d",
               seen_reordered, seen_missing, model_reordered, model_missing);
      errors++;
    end
    if (errors == test_errors) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s", name);
      failed++;
    end
  endtask

  // Directed frame with the result written out, checked besides the model
  logic [12:0] directed_seq [$];

  always @(posedge clk) begin
    if (!reset && frame_valid && directed_seq.size() != 0) begin
      logic [12:0] want;
      want = directed_seq.pop_front();
      if (frame_seq !== want) begin
        $display("ERROR %0t: directed result %h, expected %h", $time, frame_seq, want);
        errors++;
      end
    end
  end

  task automatic send_directed(logic [31:0] flow, logic [31:0] seq, logic [2:0] hop,
                               logic checked, logic [1:0] kind, logic [9:0] missing);
    send(flow, seq, hop);
    directed_seq.push_back({checked, kind, missing});
  endtask

  // TESTS
  task automatic test_initialization();
    int cycles;
    begin_test("initialization");
    @(negedge clk);
    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    cycles = 0;
    while (!init_done) begin
      @(posedge clk);
      if (dut.macro_read != '0 || dut.read_valid) begin
        $display("ERROR: a frame issued during initialization");
        errors++;
      end
      cycles++;
    end
    if (cycles < 256 || cycles > 260) begin
      $display("ERROR: initialization took %0d cycles", cycles);
      errors++;
    end
    end_test("initialization");
  endtask

  task automatic test_table();
    logic [31:0] flow;
    logic [31:0] other;
    begin_test("table");
    restart();
    flow = 32'h1234_5678;
    other = flow ^ 32'hC000_0000 ^ 32'h0000_0400 ^ 32'h0000_0001;  // same slot, another tag
    if (slot_of(other) != slot_of(flow)) begin
      $display("ERROR: bench flows are not in one slot");
      errors++;
    end
    send_directed(flow, 32'd100, 3'd0, 1'b1, 2'd0, 10'd0);            // new
    send_directed(flow, 32'd101, 3'd0, 1'b1, 2'd1, 10'd0);            // in order
    send_directed(flow, 32'd101, 3'd1, 1'b0, 2'd0, 10'd0);            // not hop 0
    send_directed(flow, 32'd106, 3'd0, 1'b1, 2'd2, 10'd4);            // missing 4
    send_directed(flow, 32'd106, 3'd0, 1'b1, 2'd3, 10'd0);            // d = 0
    send_directed(flow, 32'd105, 3'd0, 1'b1, 2'd3, 10'd0);            // behind
    send_directed(flow, 32'd107, 3'd0, 1'b1, 2'd1, 10'd0);            // slot unchanged by reorders
    send_directed(flow, 32'd107 + 1024, 3'd0, 1'b1, 2'd2, 10'd1023); // d = 1024
    send_directed(flow, 32'd107 + 2049, 3'd0, 1'b1, 2'd2, 10'd1023); // d = 1025
    send_directed(flow, 32'd107 + 3072, 3'd0, 1'b1, 2'd2, 10'd1022); // d = 1023
    send_directed(flow, 32'd107 + 3072 + 32'h7FFF_FFFF, 3'd0, 1'b1, 2'd2, 10'd1023);
    send_directed(flow, 32'd107 + 3072 + 32'h7FFF_FFFF + 32'h8000_0000, 3'd0, 1'b1, 2'd3, 10'd0);
    send_directed(flow, 32'd107 + 3072 + 32'h7FFF_FFFF - 5, 3'd0, 1'b1, 2'd3, 10'd0);
    send_directed(other, 32'd7, 3'd0, 1'b1, 2'd0, 10'd0);             // second flow restarts
    send_directed(other, 32'd8, 3'd0, 1'b1, 2'd1, 10'd0);
    send_directed(flow, 32'd200, 3'd0, 1'b1, 2'd0, 10'd0);            // first flow restarts
    send_directed(flow, 32'hFFFF_FFFF, 3'd5, 1'b0, 2'd0, 10'd0);
    send_directed(flow, 32'd201, 3'd0, 1'b1, 2'd1, 10'd0);
    send_directed(flow, 32'd0, 3'd0, 1'b1, 2'd3, 10'd0);
    send_directed(flow, 32'd201 + 32'h8000_0000, 3'd0, 1'b1, 2'd3, 10'd0); // d = 2^31
    drain();
    if (directed_seq.size() != 0) begin
      $display("ERROR: %0d directed results never seen", directed_seq.size());
      errors++;
      directed_seq.delete();
    end
    end_test("table");
  endtask

  // Spaced runs of one flow, so that each forwarding distance is met
  task automatic test_one_flow();
    logic [31:0] seq;
    begin_test("one flow back to back");
    restart();
    seq = 32'd5000;
    for (int i = 0; i < 3000; i++) begin
      case ($urandom_range(9))
        0: seq = seq;
        1: seq = seq - 32'($urandom_range(5));
        2: seq = seq + 32'($urandom_range(3000));
        default: seq = seq + 1;
      endcase
      send(32'hABCD_0123, seq, ($urandom_range(7) == 0) ? 3'd2 : 3'd0);
    end
    drain();
    if (model_missing == 0 || model_reordered == 0) begin
      $display("ERROR: the run met no missing or no reordered frame");
      errors++;
    end
    end_test("one flow back to back");
  endtask

  task automatic test_one_slot();
    logic [31:0] flows [4];
    logic [31:0] seqs [4];
    begin_test("one slot, four flows");
    restart();
    for (int f = 0; f < 4; f++) begin
      flows[f] = 32'h0000_0155 ^ (32'(f) << 30) ^ (32'(f) << 10) ^ (32'(f) << 20);
      seqs[f] = 32'(f * 1000);
    end
    for (int i = 0; i < 3000; i++) begin
      int f;
      f = (i % 7 < 4) ? 0 : $urandom_range(3);
      seqs[f] += ($urandom_range(5) == 0) ? 32'($urandom_range(3)) : 32'd1;
      send(flows[f], seqs[f]);
    end
    valid_percent = 90;
    drain();
    end_test("one slot, four flows");
  endtask

  // Few flows over few slots, random spacing and random output stalls
  task automatic test_random(int ready, string name);
    logic [31:0] flows [16];
    logic [31:0] seqs [16];
    begin_test(name);
    restart();
    for (int f = 0; f < 16; f++) begin
      flows[f] = {2'($urandom_range(3)), 20'($urandom_range(3)), 10'($urandom_range(7))};
      seqs[f] = $urandom;
    end
    valid_percent = 80;
    ready_percent = ready;
    for (int i = 0; i < 6000; i++) begin
      int f;
      f = $urandom_range(15);
      case ($urandom_range(7))
        0: seqs[f] = seqs[f] - 32'($urandom_range(2));
        1: seqs[f] = seqs[f] + 32'($urandom_range(2000));
        default: seqs[f] = seqs[f] + 1;
      endcase
      send(flows[f], seqs[f], ($urandom_range(3) == 0) ? 3'($urandom_range(1, 5)) : 3'd0);
    end
    drain(60000);
    end_test(name);
  endtask

  task automatic test_output_stall();
    begin_test("output held");
    restart();
    for (int i = 0; i < 200; i++) begin
      send($urandom_range(63), 32'(i));
    end
    ready_hold = 1'b1;
    repeat (300) @(posedge clk);
    if (expect_queue.size() > 8) begin
      $display("ERROR: %0d frames taken while the output was held", expect_queue.size());
      errors++;
    end
    ready_hold = 1'b0;
    drain();
    end_test("output held");
  endtask

  task automatic test_throughput();
    int frames;
    int start_cycle;
    int cycle;
    real rate;
    begin_test("single-hop throughput");
    restart();
    frames = 20000;
    for (int i = 0; i < frames; i++) begin
      send($urandom, $urandom);
    end
    cycle = 0;
    start_cycle = -1;
    while (send_queue.size() != 0 && cycle < 4 * frames) begin
      @(posedge clk);
      if (start_cycle < 0 && in_valid && in_ready) begin
        start_cycle = cycle;
      end
      cycle++;
    end
    rate = real'(frames) / real'(cycle - start_cycle);
    $display("FIGURE seqchk_frames_per_cycle %0.4f", rate);
    if (rate <= 0.99) begin
      $display("ERROR: %0.4f frames a cycle", rate);
      errors++;
    end
    drain();
    end_test("single-hop throughput");
  endtask

  task automatic test_reset_in_traffic();
    begin_test("reset in traffic");
    restart();
    for (int i = 0; i < 400; i++) begin
      send(32'($urandom_range(20)), 32'(i));
    end
    repeat (150) @(posedge clk);
    restart();
    for (int f = 0; f < 21; f++) begin
      send_directed(32'(f), 32'd9, 3'd0, 1'b1, 2'd0, 10'd0);
    end
    drain();
    end_test("reset in traffic");
  endtask

  // Initialization holds every chip enable high, so scan mode must be seen
  task automatic test_scan_mode();
    begin_test("scan mode");
    @(negedge clk);
    checking = 1'b0;
    reset = 1'b1;
    scan_mode = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (20) begin
      @(posedge clk);
      if (dut.u_slot0.chip_enable || dut.u_slot1.chip_enable
          || dut.u_slot2.chip_enable || dut.u_slot3.chip_enable) begin
        $display("ERROR: a chip enable is high in scan mode");
        errors++;
      end
    end
    @(negedge clk);
    scan_mode = 1'b0;
    @(posedge clk);
    if (!(dut.u_slot0.chip_enable && dut.u_slot1.chip_enable
          && dut.u_slot2.chip_enable && dut.u_slot3.chip_enable)) begin
      $display("ERROR: chip enables stay low after scan mode");
      errors++;
    end
    checking = 1'b1;
    restart();
    for (int i = 0; i < 200; i++) begin
      send($urandom_range(99), 32'(i));
    end
    drain();
    end_test("scan mode");
  endtask

  // RUN
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    in_valid = 1'b0;
    model_clear();

    test_initialization();
    test_table();
    test_one_flow();
    test_one_slot();
    test_random(100, "random flows");
    test_random(60, "random flows, output stalls");
    test_output_stall();
    test_throughput();
    test_reset_in_traffic();
    test_scan_mode();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "seqchk bench failed");
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $display("ERROR: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "seqchk bench timed out");
  end

endmodule
