module ingress_tb;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic reset = 1'b1;
  logic port_reset;

  assign port_reset = reset;

  always #0.4165 clk = ~clk;

  logic [511:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic         frame_valid;
  logic         frame_ready;
  logic [63:0]  frame_key;
  logic [2:0]   frame_hop;
  logic [55:0]  frame_record;
  logic         frame_end;
  logic         frame_drop;
  logic         config_write;
  logic         config_read;
  logic [15:0]  config_address;
  logic [31:0]  config_data;
  logic [20:0]  a_latency_scale;
  logic [20:0]  a_qdepth_scale;
  logic [20:0]  b_latency_scale;
  logic [20:0]  b_qdepth_scale;
  logic         reply_pop;
  logic         count_postcard;
  logic         count_drop;
  logic         count_malformed;
  logic         count_hop_range;
  logic [4:0]   init_done;
  logic [3:0]   count_duplicate;
  logic [3:0]   count_collision;
  logic [3:0]   count_late;
  logic [3:0]   count_timeout;
  logic         count_report;
  logic         count_reordered;
  logic         count_missing;
  logic [15:0]  now;
  logic [14:0]  timeout;
  logic         reply_valid;
  logic         reply_valid_next;
  logic [511:0] reply_data;

  pnr_ingress u_ingress (.*);

  pnr_csr u_csr (.*);

  // BEATS AND RESULTS
  typedef struct {
    logic [511:0] data;
    logic         last;
  } beat_t;

  typedef struct packed {
    logic [63:0] key;
    logic [2:0]  hop;
    logic [55:0] record;
    logic        end_mark;
    logic        drop;
  } frame_t;

  typedef struct packed {
    logic [15:0] address;
    logic [31:0] value;
    logic        exact;  // a counter read with traffic running is not exact
  } reply_t;

  beat_t  send_queue [$];
  frame_t expect_frames [$];
  reply_t expect_replies [$];
  logic [511:0] reply_queue [$];  // the assembler's read-reply queue

  int errors;
  int test_errors;
  int passed;
  int failed;

  // Source and sink behaviour, set by each test
  int valid_percent = 100;
  int ready_percent = 100;
  int pop_percent = 100;
  bit pop_hold;

  // MODEL
  logic [20:0] model_scale [4];  // A latency, A queue depth, B latency, B queue depth
  logic [14:0] model_timeout;
  logic [31:0] model_counter [11];
  int          beats_taken;
  bit          counters_settled;  // traffic is over, so counter reads are exact

  function automatic void model_reset();
    model_scale[0] = 21'h00_0001;
    model_scale[1] = 21'h08_0001;
    model_scale[2] = 21'h00_000A;
    model_scale[3] = 21'h08_0050;
    model_timeout = 15'h62;
    for (int i = 0; i < 11; i++) begin
      model_counter[i] = '0;
    end
  endfunction

  function automatic logic [31:0] rescale(logic [31:0] raw, logic [20:0] scale, int width);
    logic [63:0] value;
    value = (64'(raw) * 64'(scale[15:0])) >> scale[20:16];
    if (value >= (64'd1 << width)) begin
      value = (64'd1 << width) - 1;
    end
    return value[31:0];
  endfunction

  function automatic logic [31:0] register_value(logic [15:0] address);
    case (address)
      16'h0000: return 32'h504E_5201;
      16'h0004: return 32'(model_timeout);
      16'h0008: return 32'(model_scale[0]);
      16'h000C: return 32'(model_scale[1]);
      16'h0010: return 32'(model_scale[2]);
      16'h0014: return 32'(model_scale[3]);
      16'h0018: return 32'(now);
      default: begin
        if (address >= 16'h0040 && address <= 16'h0068 && address[1:0] == 2'b00) begin
          return model_counter[(address - 16'h0040) / 4];
        end
        return '0;
      end
    endcase
  endfunction

  function automatic void count(int index);
    if (model_counter[index] != 32'hFFFF_FFFF) begin
      model_counter[index]++;
    end
  endfunction

  function automatic void model_beat(beat_t beat);
    logic [7:0]  code;
    logic        layout_b;
    logic [7:0]  hop;
    frame_t      frame;
    logic [31:0] latency_raw;
    logic [31:0] qdepth_raw;
    logic [15:0] address;
    logic [31:0] data;
    code = beat.data[7:0];
    layout_b = code[1];
    address = beat.data[31:16];
    data = beat.data[63:32];
    beats_taken++;
    if (!beat.last || !(code inside {8'h11, 8'h12, 8'h21, 8'h22, 8'h31, 8'h32})) begin
      count(2);
      return;
    end
    if (code == 8'h31) begin
      case (address)
        16'h0004: model_timeout = data[14:0];
        16'h0008: model_scale[0] = data[20:0];
        16'h000C: model_scale[1] = data[20:0];
        16'h0010: model_scale[2] = data[20:0];
        16'h0014: model_scale[3] = data[20:0];
        default: begin
          if (address >= 16'h0040 && address <= 16'h0068 && address[1:0] == 2'b00) begin
            model_counter[(address - 16'h0040) / 4] = '0;
          end
        end
      endcase
      return;
    end
    if (code == 8'h32) begin
      expect_replies.push_back({address, register_value(address),
                                counters_settled || address < 16'h0040});
      return;
    end
    hop = layout_b ? {4'b0, beat.data[11:8]} : beat.data[23:16];
    if (hop > 5) begin
      count(3);
      return;
    end
    count(code[5] ? 1 : 0);
    frame.hop = hop[2:0];
    frame.drop = code[5];
    if (layout_b) begin
      frame.key = {beat.data[63:32], beat.data[95:64]};
      frame.end_mark = code[5] | beat.data[15];
      latency_raw = 32'(beat.data[127:104]);
      qdepth_raw = 32'(beat.data[143:128]);
      frame.record = {12'(rescale(qdepth_raw, model_scale[3], 12)),
                      20'(rescale(latency_raw, model_scale[2], 20)),
                      beat.data[103:96], beat.data[31:16]};
    end else begin
      frame.key = {beat.data[95:64], beat.data[63:32]};
      frame.end_mark = code[5] | beat.data[8];
      latency_raw = beat.data[159:128];
      qdepth_raw = beat.data[191:160];
      frame.record = {12'(rescale(qdepth_raw, model_scale[1], 12)),
                      20'(rescale(latency_raw, model_scale[0], 20)),
                      beat.data[119:112], beat.data[111:96]};
    end
    expect_frames.push_back(frame);
  endfunction

  // BEAT BUILDERS
  class beats;

    static function automatic logic [511:0] random_data();
      logic [511:0] data;
      for (int i = 0; i < 16; i++) begin
        data[32*i +: 32] = $urandom;
      end
      return data;
    endfunction

    static function automatic beat_t postcard_a(logic drop, logic [7:0] hop, logic last_hop,
                                                logic [31:0] latency, logic [31:0] qdepth);
      beat_t beat;
      beat.data = random_data();
      beat.data[7:0] = drop ? 8'h21 : 8'h11;
      beat.data[8] = last_hop;
      beat.data[23:16] = hop;
      beat.data[191:128] = {qdepth, latency};
      beat.last = 1'b1;
      return beat;
    endfunction

    static function automatic beat_t postcard_b(logic drop, logic [3:0] hop, logic last_hop,
                                                logic [23:0] latency, logic [15:0] qdepth);
      beat_t beat;
      beat.data = random_data();
      beat.data[7:0] = drop ? 8'h22 : 8'h12;
      beat.data[11:8] = hop;
      beat.data[15] = last_hop;
      beat.data[143:104] = {qdepth, latency};
      beat.last = 1'b1;
      return beat;
    endfunction

    static function automatic beat_t config_beat(logic read, logic [15:0] address,
                                                 logic [31:0] data);
      beat_t beat;
      beat.data = random_data();
      beat.data[7:0] = read ? 8'h32 : 8'h31;
      beat.data[31:16] = address;
      beat.data[63:32] = data;
      beat.last = 1'b1;
      return beat;
    endfunction

    static function automatic beat_t random_postcard();
      logic [31:0] latency;
      logic [31:0] qdepth;
      latency = $urandom >> $urandom_range(31);
      qdepth = $urandom >> $urandom_range(31);
      if ($urandom_range(1) == 1) begin
        return postcard_a(1'($urandom_range(3) == 0), 8'($urandom_range(5)), 1'($urandom),
                          latency, qdepth);
      end
      return postcard_b(1'($urandom_range(3) == 0), 4'($urandom_range(5)), 1'($urandom),
                        latency[23:0], qdepth[15:0]);
    endfunction

    static function automatic logic [20:0] random_scale();
      return {5'($urandom_range(31)), 16'($urandom >> $urandom_range(16))};
    endfunction

  endclass

  // DRIVER
  always @(negedge clk) begin
    if (send_queue.size() != 0 && $urandom_range(99) < valid_percent) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= send_queue[0].data;
      s_axis_tlast  <= send_queue[0].last;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata  <= beats::random_data();
      s_axis_tlast  <= 1'($urandom);
    end
    frame_ready <= $urandom_range(99) < ready_percent;
    reply_pop   <= !pop_hold && reply_queue.size() != 0 && $urandom_range(99) < pop_percent;
  end

  // MONITOR
  always @(posedge clk) begin
    if (reset) begin
      if (s_axis_tready) begin
        $display("ERROR %0t: s_axis_tready high at an edge in reset", $time);
        errors++;
      end
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        model_beat(send_queue.pop_front());
      end

      if (frame_valid && frame_ready) begin
        if (expect_frames.size() == 0) begin
          $display("ERROR %0t: unexpected frame %h", $time, frame_key);
          errors++;
        end else begin
          frame_t want;
          want = expect_frames.pop_front();
          if ({frame_key, frame_hop, frame_record, frame_end, frame_drop} !== want) begin
            $display("ERROR %0t: frame %h %0d %h %b%b, expected %h %0d %h %b%b", $time,
                     frame_key, frame_hop, frame_record, frame_end, frame_drop,
                     want.key, want.hop, want.record, want.end_mark, want.drop);
            errors++;
          end
        end
      end

      if (reply_pop) begin
        void'(reply_queue.pop_front());
      end

      if (reply_valid) begin
        reply_queue.push_back(reply_data);
        if (reply_queue.size() > 4) begin
          $display("ERROR %0t: read-reply queue overflow", $time);
          errors++;
        end
        if (expect_replies.size() == 0) begin
          $display("ERROR %0t: unexpected reply %h", $time, reply_data[63:0]);
          errors++;
        end else begin
          reply_t want;
          want = expect_replies.pop_front();
          if (reply_data[511:64] != '0 || reply_data[15:0] != 16'h0090
              || reply_data[31:16] != want.address
              || (want.exact && reply_data[63:32] != want.value)) begin
            $display("ERROR %0t: reply %h, expected address %h value %h", $time,
                     reply_data[63:0], want.address, want.value);
            errors++;
          end
        end
      end
    end
  end

  // HELPERS
  task automatic drain(int limit = 20000);
    int cycles = 0;
    while ((send_queue.size() != 0 || expect_frames.size() != 0 || expect_replies.size() != 0
            || reply_queue.size() != 0) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    repeat (8) @(posedge clk);
    if (cycles >= limit) begin
      $display("ERROR: drain timed out with %0d to send, %0d frames and %0d replies expected",
               send_queue.size(), expect_frames.size(), expect_replies.size());
      errors++;
    end
  endtask

  task automatic restart();
    @(negedge clk);
    reset = 1'b1;
    init_done = '0;
    repeat (4) @(negedge clk);
    send_queue.delete();
    expect_frames.delete();
    expect_replies.delete();
    reply_queue.delete();
    model_reset();
    reset = 1'b0;
    repeat (3) @(negedge clk);
    init_done = '1;
    repeat (2) @(negedge clk);
  endtask

  task automatic begin_test(string name);
    $display("TEST %s", name);
    test_errors = errors;
    valid_percent = 100;
    ready_percent = 100;
    pop_percent = 100;
    pop_hold = 1'b0;
    counters_settled = 1'b0;
  endtask

  task automatic end_test(string name);
    if (errors == test_errors) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s", name);
      failed++;
    end
  endtask

  // Reads every counter and checks it against the model once traffic is over
  task automatic read_counters();
    drain();
    counters_settled = 1'b1;
    for (int i = 0; i < 11; i++) begin
      send_queue.push_back(beats::config_beat(1'b1, 16'(16'h0040 + 4 * i), 32'(0)));
    end
    drain();
    counters_settled = 1'b0;
  endtask

  // TESTS
  task automatic test_layouts();
    begin_test("both layouts");
    restart();
    valid_percent = 70;
    ready_percent = 80;
    for (int i = 0; i < 2000; i++) begin
      send_queue.push_back(beats::random_postcard());
    end
    drain();
    read_counters();
    end_test("both layouts");
  endtask

  task automatic test_rescale();
    logic [31:0] latency;
    begin_test("rescaling with saturation");
    restart();
    for (int round = 0; round < 40; round++) begin
      for (int k = 0; k < 4; k++) begin
        send_queue.push_back(beats::config_beat(1'b0, 16'(16'h0008 + 4 * k), {11'($urandom), beats::random_scale()}));
      end
      for (int i = 0; i < 30; i++) begin
        send_queue.push_back(beats::random_postcard());
      end
      latency = 32'hFFFF_FFFF;
      send_queue.push_back(beats::postcard_a(1'b0, 8'd0, 1'b0, latency, latency));
      send_queue.push_back(beats::postcard_b(1'b0, 4'd0, 1'b0, latency[23:0], latency[15:0]));
      send_queue.push_back(beats::postcard_a(1'b0, 8'd1, 1'b0, 32'd0, 32'd1));
    end

    // Products whose final add carries through two or four 6-bit chunks of
    // ones, found by running the rescaler's carry-save tree in a model
    for (int i = 0; i < 7; i++) begin
      logic [31:0] raw;
      logic [15:0] multiplier;
      logic [4:0]  latency_shift;
      logic [4:0]  qdepth_shift;
      case (i)
        0: {raw, multiplier, latency_shift, qdepth_shift} = {32'h000C_9EC3, 16'h1FB2, 5'd13, 5'd21};
        1: {raw, multiplier, latency_shift, qdepth_shift} = {32'h006F_1BF7, 16'h97FA, 5'd19, 5'd31};
        2: {raw, multiplier, latency_shift, qdepth_shift} = {32'h0000_9AEF, 16'h01A7, 5'd5, 5'd13};
        3: {raw, multiplier, latency_shift, qdepth_shift} = {32'hE9C6_1D95, 16'hD36B, 5'd28, 5'd31};
        4: {raw, multiplier, latency_shift, qdepth_shift} = {32'hF5B8_2B8E, 16'h0FC2, 5'd24, 5'd31};
        5: {raw, multiplier, latency_shift, qdepth_shift} = {32'h0025_5581, 16'hDB6D, 5'd18, 5'd26};
        default: {raw, multiplier, latency_shift, qdepth_shift} = {32'hF0F0_F0F1, 16'h0011, 5'd17, 5'd31};
      endcase
      send_queue.push_back(beats::config_beat(1'b0, 16'h0008, 32'({latency_shift, multiplier})));
      send_queue.push_back(beats::config_beat(1'b0, 16'h000C, 32'({qdepth_shift, multiplier})));
      send_queue.push_back(beats::postcard_a(1'b0, 8'd0, 1'b0, raw, raw));
    end
    for (int k = 0; k < 4; k++) begin
      send_queue.push_back(beats::config_beat(1'b0, 16'(16'h0008 + 4 * k), 32'h001F_FFFF));
      send_queue.push_back(beats::config_beat(1'b1, 16'(16'h0008 + 4 * k), 32'(0)));
    end
    send_queue.push_back(beats::postcard_a(1'b0, 8'd0, 1'b0, 32'hFFFF_FFFF, 32'hFFFF_FFFF));
    for (int k = 0; k < 4; k++) begin
      send_queue.push_back(beats::config_beat(1'b0, 16'(16'h0008 + 4 * k), 32'h0000_FFFF));
    end
    send_queue.push_back(beats::postcard_a(1'b0, 8'd0, 1'b0, 32'd16, 32'd1));
    send_queue.push_back(beats::postcard_b(1'b0, 4'd0, 1'b0, 24'd17, 16'd0));
    drain();
    end_test("rescaling with saturation");
  endtask

  // Each postcard follows the write of its own scale in the next beat
  task automatic test_scale_write();
    begin_test("scale write before a postcard");
    restart();
    for (int i = 0; i < 400; i++) begin
      logic drop;
      logic [20:0] scale;
      drop = 1'($urandom);
      scale = beats::random_scale();
      case (i % 4)
        0: send_queue.push_back(beats::config_beat(1'b0, 16'h0008, 32'(scale)));
        1: send_queue.push_back(beats::config_beat(1'b0, 16'h000C, 32'(scale)));
        2: send_queue.push_back(beats::config_beat(1'b0, 16'h0010, 32'(scale)));
        default: send_queue.push_back(beats::config_beat(1'b0, 16'h0014, 32'(scale)));
      endcase
      if (i % 4 < 2) begin
        send_queue.push_back(beats::postcard_a(drop, 8'd1, 1'b0, $urandom, $urandom));
      end else begin
        send_queue.push_back(beats::postcard_b(drop, 4'd2, 1'b1, 24'($urandom), 16'($urandom)));
      end
    end
    drain();
    end_test("scale write before a postcard");
  endtask

  task automatic test_malformed();
    beat_t beat;
    begin_test("malformed and out of range");
    restart();
    valid_percent = 80;
    for (int i = 0; i < 600; i++) begin
      case ($urandom_range(6))
        0: begin
          beat = beats::random_postcard();
          beat.data[7:0] = 8'($urandom);
        end
        1: begin
          beat = beats::random_postcard();
          beat.last = 1'b0;
        end
        2: begin
          beat = beats::config_beat(1'b0, 16'h0008, 32'h0001_0007);
          beat.last = 1'b0;
        end
        3: beat = beats::postcard_a(1'($urandom), 8'($urandom_range(6, 255)), 1'b1, $urandom, $urandom);
        4: beat = beats::postcard_b(1'($urandom), 4'($urandom_range(6, 15)), 1'b1, 24'($urandom), 16'($urandom));
        5: begin
          beat = beats::config_beat(1'b1, 16'h0000, 32'(0));
          beat.last = 1'b0;
        end
        default: beat = beats::random_postcard();
      endcase
      send_queue.push_back(beat);
    end
    drain();
    read_counters();
    if (model_counter[2] == 0 || model_counter[3] == 0) begin
      $display("ERROR: the run met no malformed or no out-of-range beat");
      errors++;
    end
    end_test("malformed and out of range");
  endtask

  // Reads with the reply queue held full must stop the port, not overflow it
  task automatic test_read_credit();
    int taken;
    begin_test("reads without credit");
    restart();
    pop_hold = 1'b1;
    for (int i = 0; i < 10; i++) begin
      send_queue.push_back(beats::config_beat(1'b1, 16'(4 * (i % 6)), 32'(0)));
    end
    send_queue.push_back(beats::postcard_a(1'b0, 8'd0, 1'b1, 32'd5, 32'd512));
    taken = beats_taken;
    repeat (1000) @(posedge clk);
    if (beats_taken - taken != 4 || reply_queue.size() != 4) begin
      $display("ERROR: %0d beats taken and %0d replies queued with no pops",
               beats_taken - taken, reply_queue.size());
      errors++;
    end
    pop_hold = 1'b0;
    pop_percent = 30;
    drain();
    end_test("reads without credit");
  endtask

  task automatic test_stalls();
    int start_cycle;
    int cycle;
    real rate;
    begin_test("stalls and sustained rate");
    restart();
    ready_percent = 20;
    for (int i = 0; i < 1000; i++) begin
      send_queue.push_back(beats::random_postcard());
    end
    drain(40000);

    ready_percent = 100;
    for (int i = 0; i < 2000; i++) begin
      send_queue.push_back(beats::random_postcard());
    end
    cycle = 0;
    start_cycle = -1;
    while (send_queue.size() != 0 && cycle < 10000) begin
      @(posedge clk);
      if (start_cycle < 0 && s_axis_tvalid && s_axis_tready) begin
        start_cycle = cycle;
      end
      cycle++;
    end
    rate = 2000.0 / real'(cycle - start_cycle);
    $display("FIGURE ingress_frames_per_cycle %0.4f", rate);
    if (rate < 0.999) begin
      $display("ERROR: %0.4f frames a cycle with the FIFO draining", rate);
      errors++;
    end
    drain();
    end_test("stalls and sustained rate");
  endtask

  // Reset asserted at each phase of a stream, with the port checked at every edge
  task automatic test_reset();
    begin_test("reset gates the port");
    for (int phase = 0; phase < 12; phase++) begin
      restart();
      valid_percent = 90;
      ready_percent = 70;
      for (int i = 0; i < 200; i++) begin
        send_queue.push_back(($urandom_range(9) == 0) ? beats::config_beat(1'b1, 16'h0000, 32'(0))
                                                      : beats::random_postcard());
      end
      repeat (20 + phase) @(posedge clk);
      @(negedge clk);
      reset = 1'b1;
      init_done = '0;
      repeat (4) @(negedge clk);
      send_queue.delete();
      expect_frames.delete();
      expect_replies.delete();
      reply_queue.delete();
      model_reset();
      reset = 1'b0;
      for (int b = 0; b < 5; b++) begin
        repeat (6) @(negedge clk);
        if (s_axis_tready) begin
          $display("ERROR: s_axis_tready high with init_done %b", init_done);
          errors++;
        end
        init_done[b] = 1'b1;
      end
      for (int i = 0; i < 50; i++) begin
        send_queue.push_back(beats::random_postcard());
      end
      send_queue.push_back(beats::config_beat(1'b1, 16'h0040, 32'(0)));
      drain();
    end
    end_test("reset gates the port");
  endtask

  task automatic test_registers();
    beat_t beat;
    begin_test("registers and counters");
    restart();
    counters_settled = 1'b1;
    now = 16'hBEEF;
    for (int a = 0; a < 16'h0070; a += 4) begin
      send_queue.push_back(beats::config_beat(1'b1, 16'(a), 32'(0)));
    end
    send_queue.push_back(beats::config_beat(1'b1, 16'h0041, 32'(0)));
    send_queue.push_back(beats::config_beat(1'b1, 16'h8000, 32'(0)));
    send_queue.push_back(beats::config_beat(1'b0, 16'h0000, 32'hFFFF_FFFF));
    send_queue.push_back(beats::config_beat(1'b0, 16'h0018, 32'hFFFF_FFFF));
    send_queue.push_back(beats::config_beat(1'b0, 16'h0004, 32'hFFFF_FFFF));
    send_queue.push_back(beats::config_beat(1'b1, 16'h0000, 32'(0)));
    send_queue.push_back(beats::config_beat(1'b1, 16'h0004, 32'(0)));
    send_queue.push_back(beats::config_beat(1'b1, 16'h0018, 32'(0)));
    drain();
    if (timeout != 15'h7FFF) begin
      $display("ERROR: timeout output %h", timeout);
      errors++;
    end

    // Bank and report events, one bit per bank
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      count_duplicate = 4'($urandom);
      count_collision = 4'($urandom);
      count_late = 4'($urandom);
      count_timeout = 4'($urandom);
      count_report = 1'($urandom);
      count_reordered = 1'($urandom);
      count_missing = 1'($urandom);
      model_counter[4] += $countones(count_duplicate);
      model_counter[5] += $countones(count_collision);
      model_counter[6] += $countones(count_late);
      model_counter[8] += $countones(count_timeout);
      model_counter[7] += 32'(count_report);
      model_counter[9] += 32'(count_reordered);
      model_counter[10] += 32'(count_missing);
    end
    @(negedge clk);
    {count_duplicate, count_collision, count_late, count_timeout} = '0;
    {count_report, count_reordered, count_missing} = '0;
    read_counters();

    // Counters saturate
    force u_csr.counter[5] = 32'hFFFF_FFFD;
    force u_csr.nibble_full[5] = '1;
    @(negedge clk);
    release u_csr.counter[5];
    release u_csr.nibble_full[5];
    count_collision = 4'b1111;
    repeat (3) @(negedge clk);
    count_collision = 4'b0000;
    model_counter[5] = 32'hFFFF_FFFF;
    read_counters();

    // A carry runs through every nibble, the top one included
    force u_csr.counter[4] = 32'h0FFF_FFFE;
    force u_csr.nibble_full[4] = 7'b011_1111;
    @(negedge clk);
    release u_csr.counter[4];
    release u_csr.nibble_full[4];
    count_duplicate = 4'b1111;
    repeat (3) @(negedge clk);
    count_duplicate = 4'b0000;
    model_counter[4] = 32'h1000_000A;
    read_counters();

    // A clear drops the events of its own cycle only
    send_queue.push_back(beats::config_beat(1'b0, 16'h0054, 32'(0)));
    while (!config_write) begin
      @(negedge clk);
      count_collision = 4'b0011;
    end
    repeat (3) @(negedge clk);
    count_collision = 4'b0000;
    model_counter[5] = 32'd4;
    read_counters();
    end_test("registers and counters");
  endtask

  // RUN
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    s_axis_tvalid = 1'b0;
    frame_ready = 1'b0;
    reply_pop = 1'b0;
    init_done = '0;
    now = 16'h0123;
    {count_duplicate, count_collision, count_late, count_timeout} = '0;
    {count_report, count_reordered, count_missing} = '0;
    model_reset();

    test_layouts();
    test_rescale();
    test_scale_write();
    test_malformed();
    test_read_credit();
    test_stalls();
    test_reset();
    test_registers();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ingress bench failed");
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $display("ERROR: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "ingress bench timed out");
  end

endmodule
