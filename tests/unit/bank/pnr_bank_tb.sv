// Unit testbench of the reassembly bank against a model of its 256 buckets.

module pnr_bank_tb;

  parameter int QUEUE_DEPTH = 4;

  // TYPES
  typedef struct packed {
    logic [7:0]  bucket;
    logic [63:0] key;
    logic [2:0]  hop;
    logic        end_marker;
    logic        drop;
    logic [12:0] sequence_result;
    logic [55:0] record;
  } postcard_t;

  // Same order as the words the bank keeps in its four macros.
  typedef struct packed {
    logic [63:0]      key;
    logic             valid;
    logic             closed;
    logic [5:0]       present;
    logic             end_known;
    logic [2:0]       end_index;
    logic             end_kind;
    logic [5:0]       duplicate;
    logic [12:0]      sequence_result;
    logic [15:0]      stamp;
    logic [5:0][55:0] records;
  } bucket_t;

  typedef struct {
    postcard_t postcard;
    int        arrival;
  } sent_t;

  typedef struct {
    int        issue;
    int        head;       // first cycle at the queue head, -1 for a scanner access
    bit        scan;
    postcard_t postcard;
    bit        measured;
    bit        processed;
    bit        writes;
    bucket_t   written;
    bit        duplicate;
    bit        collision;
    bit        late;
    bit        by_age;
  } access_t;

  // CLOCK AND DEVICE
  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         reset_late = 1'b1;  // the bank's own reset registers, an edge behind
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic         entry_valid = 1'b0;
  logic [145:0] entry_data = '0;
  logic         credit;
  logic         scan_valid = 1'b0;
  logic [7:0]   scan_bucket = 8'd0;
  logic         scan_taken;
  logic [15:0]  now = 16'd0;         // the time the test program asks for
  logic [15:0]  now_sent = 16'd0;    // what the steps driven so far add up to
  logic         step_valid = 1'b0;
  logic [15:0]  step = 16'd0;
  logic [14:0]  timeout = 15'd98;
  logic         report_valid;
  logic         report_valid_next;
  logic [511:0] report_data;
  logic         report_pop = 1'b0;
  logic         count_duplicate;
  logic         count_collision;
  logic         count_late;
  logic         count_timeout;
  logic         init_done;

  always #417 clk = ~clk;

  pnr_bank #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .entry_valid     (entry_valid),
    .entry_data      (entry_data),
    .credit          (credit),
    .scan_valid      (scan_valid),
    .scan_bucket     (scan_bucket),
    .scan_taken      (scan_taken),
    .step_valid      (step_valid),
    .step            (step),
    .timeout         (timeout),
    .report_valid    (report_valid),
    .report_valid_next (report_valid_next),
    .report_data     (report_data),
    .report_pop      (report_pop),
    .count_duplicate (count_duplicate),
    .count_collision (count_collision),
    .count_late      (count_late),
    .count_timeout   (count_timeout),
    .init_done       (init_done)
  );

  // BENCH STATE
  int           cycle = 0;
  int           errors = 0;
  bucket_t      buckets [256];
  postcard_t    stimulus [$];
  sent_t        sent [$];
  access_t      pending [$];
  logic [511:0] expected_reports [$];
  logic [15:0]  now_history [64];
  logic [14:0]  timeout_history [64];

  // knobs set by the test program
  int send_rate = 100;
  int pop_rate = 100;
  int scan_rate = 0;
  bit scan_sweep = 1'b0;
  bit scan_directed = 1'b0;
  bit dispatcher_waits = 1'b1;
  bit measure = 1'b0;
  int now_period = 0;
  int now_step = 1;
  postcard_t follow_card;          // sent as soon as the next scanner access issues
  bit        follow_pending = 1'b0;

  // observations
  int credits = QUEUE_DEPTH;
  int last_pop = -100;
  int reset_cycle = 0;
  int init_writes = 0;
  int rmw_worst = -1;
  int rmw_count = 0;
  int bypass_worst = -1;
  int bypass_best = 1000;
  int bypass_count = 0;
  int scan_issues = 0;
  int reports_seen = 0;
  int late_seen = 0;
  int timeout_seen = 0;
  int collision_seen = 0;
  int duplicate_seen = 0;
  int issue_cycles [$];
  int sweeps = 0;
  int gated_edges = 0;
  logic [511:0] seen_reports [$];
  bit           scan_taken_seen = 1'b0;

  // forwarding observed at the pins, checked one edge later
  bit      bypass_due = 1'b0;
  bucket_t bypass_value;
  int      bypass_since = 0;
  bit      write_on_pins = 1'b0;
  bucket_t last_pin_entry;
  logic [7:0] last_pin_address;
  int      pin_write_since = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // MODEL
  function automatic bit is_complete(input bucket_t e);
    if (!e.end_known) begin
      return 1'b0;
    end
    for (int h = 0; h <= int'(e.end_index); h++) begin
      if (!e.present[h]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [5:0] gaps_of(input bucket_t e);
    int limit = 0;
    logic [5:0] gaps = 6'd0;
    if (e.end_known) begin
      limit = int'(e.end_index);
    end else begin
      for (int h = 0; h < 6; h++) begin
        if (e.present[h]) begin
          limit = h;
        end
      end
    end
    for (int h = 0; h < limit; h++) begin
      gaps[h] = !e.present[h];
    end
    return gaps;
  endfunction

  function automatic logic [511:0] report_of(input bucket_t e, input bit by_age, input bit collision);
    logic [511:0] r = '0;
    r[7:0] = 8'h81;
    r[8] = by_age;
    r[9] = e.end_known;
    r[10] = e.end_kind;
    r[11] = e.sequence_result[12];
    r[13:12] = e.sequence_result[11:10];
    r[14] = collision;
    r[18:16] = e.end_index;
    r[29:24] = e.present;
    r[37:32] = gaps_of(e);
    r[45:40] = e.duplicate;
    r[63:48] = e.stamp;
    r[95:64] = e.key[31:0];
    r[127:96] = e.key[63:32];
    r[137:128] = e.sequence_result[9:0];
    for (int h = 0; h < 6; h++) begin
      if (e.present[h]) begin
        r[176 + 56 * h +: 56] = e.records[h];
      end
    end
    return r;
  endfunction

  function automatic bucket_t fresh_entry(input postcard_t p, input logic [15:0] stamp);
    bucket_t e = '0;
    e.valid = 1'b1;
    e.key = p.key;
    e.present[p.hop] = 1'b1;
    e.records[p.hop] = p.record;
    e.stamp = stamp;
    if (p.end_marker || p.drop) begin
      e.end_known = 1'b1;
      e.end_index = p.hop;
      e.end_kind = p.drop;
    end
    if (p.hop == 3'd0) begin
      e.sequence_result = p.sequence_result;
    end
    return e;
  endfunction

  // One access in issue order, with now and TIMEOUT as they stood in its Read cycle.
  function automatic access_t apply(input access_t a, input logic [15:0] t, input logic [14:0] limit);
    bucket_t   e = buckets[a.postcard.bucket];
    postcard_t p = a.postcard;
    bit        expired = (16'(t - e.stamp) > {1'b0, limit});
    a.processed = 1'b1;
    a.writes = 1'b0;
    if (a.scan) begin
      if (e.valid && !e.closed && is_complete(e)) begin
        expected_reports.push_back(report_of(e, 1'b0, 1'b0));
        e.closed = 1'b1;
        e.stamp = t;
        a.writes = 1'b1;
      end else if (e.valid && !e.closed && expired) begin
        expected_reports.push_back(report_of(e, 1'b1, 1'b0));
        a.by_age = 1'b1;
        e.closed = 1'b1;
        e.stamp = t;
        a.writes = 1'b1;
      end else if (e.valid && e.closed && expired) begin
        e.valid = 1'b0;
        a.writes = 1'b1;
      end
    end else if (e.valid && !e.closed && e.key == p.key) begin
      if (e.present[p.hop]) begin
        e.duplicate[p.hop] = 1'b1;
        a.duplicate = 1'b1;
      end else begin
        e.present[p.hop] = 1'b1;
        e.records[p.hop] = p.record;
        if (p.hop == 3'd0) begin
          e.sequence_result = p.sequence_result;
        end
      end
      if (!e.end_known && (p.end_marker || p.drop)) begin
        e.end_known = 1'b1;
        e.end_index = p.hop;
        e.end_kind = p.drop;
      end
      if (is_complete(e)) begin
        expected_reports.push_back(report_of(e, 1'b0, 1'b0));
        e.closed = 1'b1;
        e.stamp = t;
      end else if (expired) begin
        expected_reports.push_back(report_of(e, 1'b1, 1'b0));
        a.by_age = 1'b1;
        e.closed = 1'b1;
        e.stamp = t;
      end
      a.writes = 1'b1;
    end else if (e.valid && !e.closed && !expired) begin
      expected_reports.push_back(report_of(fresh_entry(p, t), 1'b0, 1'b1));
      a.collision = 1'b1;
    end else if (e.valid && !e.closed) begin
      expected_reports.push_back(report_of(e, 1'b1, 1'b0));
      a.by_age = 1'b1;
      e = fresh_entry(p, t);
      a.writes = 1'b1;
    end else if (e.valid && e.key == p.key && !expired) begin
      a.late = 1'b1;
    end else begin
      e = fresh_entry(p, t);
      if (is_complete(e)) begin
        expected_reports.push_back(report_of(e, 1'b0, 1'b0));
        e.closed = 1'b1;
      end
      a.writes = 1'b1;
    end
    buckets[a.postcard.bucket] = e;
    a.written = e;
    return a;
  endfunction

  // Fields that carry meaning: an invalid entry only its valid bit, a
  // tombstone its key and close time.
  function automatic bit same_entry(input bucket_t a, input bucket_t b);
    if (a.valid !== b.valid) begin
      return 1'b0;
    end
    if (!a.valid) begin
      return 1'b1;
    end
    if (a.closed !== b.closed || a.key !== b.key || a.stamp !== b.stamp) begin
      return 1'b0;
    end
    if (a.closed) begin
      return 1'b1;
    end
    if (a.present !== b.present || a.duplicate !== b.duplicate || a.end_known !== b.end_known
        || a.sequence_result !== b.sequence_result) begin
      return 1'b0;
    end
    if (a.end_known && (a.end_index !== b.end_index || a.end_kind !== b.end_kind)) begin
      return 1'b0;
    end
    for (int h = 0; h < 6; h++) begin
      if (a.present[h] && a.records[h] !== b.records[h]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bucket_t macro_entry(input int address);
    logic [127:0] word0 = dut.u_data0.u_macro.memory[address];
    logic [127:0] word1 = dut.u_data1.u_macro.memory[address];
    logic [127:0] word2 = dut.u_data2.u_macro.memory[address];
    return {dut.u_key.u_macro.memory[address], word2[127:112], word1[127:112], word0[127:112],
            word2[111:0], word1[111:0], word0[111:0]};
  endfunction

  function automatic void compare_macros(input string where);
    int mismatches = 0;
    for (int b = 0; b < 256; b++) begin
      if (!same_entry(buckets[b], macro_entry(b))) begin
        mismatches++;
        if (mismatches <= 3) begin
          fail($sformatf("%s: bucket %0d holds %h, model %h", where, b, macro_entry(b), buckets[b]));
        end
      end
    end
  endfunction

  function automatic logic [145:0] pack(input postcard_t p);
    return {p.bucket, p.key, p.hop, p.end_marker, p.drop, p.sequence_result, p.record};
  endfunction

  function automatic postcard_t unpack(input logic [145:0] d);
    postcard_t p;
    p.bucket = d[145:138];
    p.key = d[137:74];
    p.hop = d[73:71];
    p.end_marker = d[70];
    p.drop = d[69];
    p.sequence_result = d[68:56];
    p.record = d[55:0];
    return p;
  endfunction

  // MONITOR
  // Samples every port and macro pin of the cycle that ends at this edge.
  always @(posedge clk) begin
    bucket_t    pin_entry;
    logic       pin_enable;
    logic       pin_write;
    logic [7:0] pin_address;
    bit         read_expected;
    logic [7:0] read_address;
    bit         write_expected;
    access_t    writer;
    bit         counts_expected [4];
    int         queued;

    now_history[cycle % 64] = now;
    timeout_history[cycle % 64] = timeout;
    pin_enable = dut.u_key.chip_enable;
    pin_write = dut.u_key.write_enable;
    pin_address = dut.u_key.address;
    pin_entry = {dut.u_key.write_data, dut.u_data2.write_data[127:112], dut.u_data1.write_data[127:112],
                 dut.u_data0.write_data[127:112], dut.u_data2.write_data[111:0],
                 dut.u_data1.write_data[111:0], dut.u_data0.write_data[111:0]};
    scan_taken_seen = 1'b0;

    // first cycle of the write on the pins, for the bypass distance
    if (pin_enable && pin_write) begin
      if (!(write_on_pins && last_pin_entry == pin_entry && last_pin_address == pin_address)) begin
        pin_write_since = cycle;
      end
      last_pin_entry = pin_entry;
      last_pin_address = pin_address;
    end
    write_on_pins = pin_enable && pin_write;

    reset_late <= reset;
    if (reset || reset_late) begin
      reset_cycle = cycle;
      init_writes = 0;
      sent.delete();
      pending.delete();
      expected_reports.delete();
      for (int b = 0; b < 256; b++) begin
        buckets[b] = '0;
      end
      bypass_due = 1'b0;
    end else begin
      // the four macros share their controls
      if (dut.u_data0.chip_enable !== pin_enable || dut.u_data1.chip_enable !== pin_enable
          || dut.u_data2.chip_enable !== pin_enable || dut.u_data0.write_enable !== pin_write
          || dut.u_data1.write_enable !== pin_write || dut.u_data2.write_enable !== pin_write
          || dut.u_data0.address !== pin_address || dut.u_data1.address !== pin_address
          || dut.u_data2.address !== pin_address) begin
        fail("macro controls differ");
      end

      // initialization sweep
      if (!init_done) begin
        if (credit || scan_taken || report_valid) begin
          fail("activity before init_done");
        end
        if (pin_enable && !pin_write) begin
          fail("macro read before init_done");
        end
        if (pin_enable && pin_write) begin
          if (pin_address != 8'(init_writes) || pin_entry.valid) begin
            fail($sformatf("sweep wrote address %0d valid %b, expected %0d", pin_address, pin_entry.valid,
                           init_writes));
          end
          init_writes++;
        end
        if (cycle - reset_cycle > 270) begin
          fail("init_done late");
        end
      end else if (init_writes != 0) begin
        if (init_writes != 256) begin
          fail($sformatf("sweep wrote %0d addresses", init_writes));
        end else begin
          sweeps++;
        end
        init_writes = 0;
      end

      // arrivals and issues, where a credit marks a pop in the cycle before
      if (credit) begin
        access_t a;
        sent_t   s;
        a = '{default: 0};
        if (sent.size() == 0) begin
          fail("credit without a queued entry");
        end else begin
          s = sent.pop_front();
          a.issue = cycle - 1;
          a.head = (s.arrival + 1 > last_pop + 1) ? s.arrival + 1 : last_pop + 1;
          a.postcard = s.postcard;
          a.measured = measure;
          last_pop = cycle - 1;
          pending.push_back(a);
          issue_cycles.push_back(a.issue);
        end
        credits++;
      end
      if (scan_taken) begin
        access_t a;
        a = '{default: 0};
        queued = 0;
        foreach (sent[i]) begin
          if (sent[i].arrival < cycle) begin
            queued++;
          end
        end
        if (queued != 0) begin
          fail($sformatf("scanner issued with %0d entries queued", queued));
        end
        if (!scan_valid) begin
          fail("scan_taken without scan_valid");
        end
        a.issue = cycle;
        a.head = -1;
        a.scan = 1'b1;
        a.postcard.bucket = scan_bucket;
        pending.push_back(a);
        issue_cycles.push_back(a.issue);
        scan_issues++;
        scan_taken_seen = 1'b1;
      end
      if (entry_valid) begin
        sent.push_back('{postcard: unpack(entry_data), arrival: cycle});
      end
      if (sent.size() > QUEUE_DEPTH) begin
        fail("dispatcher overran its credits");
      end

      // A step driven in one cycle is in the bank's now two cycles later.
      if (cycle - reset_cycle > 2 && dut.now !== now_history[(cycle - 2) % 64]) begin
        fail($sformatf("bank's now %0d, expected %0d", dut.now, now_history[(cycle - 2) % 64]));
      end

      // The model takes accesses in issue order once their Read cycle is seen.
      // The time asked for in the cycle before issue is the bank's now in the
      // Read cycle. TIMEOUT is registered at the bank, so its value in the
      // issue cycle is the one in the Read cycle.
      foreach (pending[i]) begin
        if (!pending[i].processed && pending[i].issue + 1 <= cycle) begin
          pending[i] = apply(pending[i], now_history[(pending[i].issue + 63) % 64],
                             timeout_history[pending[i].issue % 64]);
        end
      end

      // forwarded entry captured at this edge
      if (bypass_due) begin
        if (dut.merge_entry !== bypass_value) begin
          fail("Merge stage did not capture the forwarded entry");
        end else begin
          bypass_count++;
          if (cycle - bypass_since > bypass_worst) begin
            bypass_worst = cycle - bypass_since;
          end
          if (cycle - bypass_since < bypass_best) begin
            bypass_best = cycle - bypass_since;
          end
        end
        bypass_due = 1'b0;
      end

      // macro pins against the pipeline table
      if (init_done) begin
        read_expected = 1'b0;
        read_address = 8'd0;
        write_expected = 1'b0;
        writer = '{default: 0};
        counts_expected = '{default: 0};
        foreach (pending[i]) begin
          if (pending[i].issue == cycle - 1) begin
            read_expected = 1'b1;
            read_address = pending[i].postcard.bucket;
          end
          if (pending[i].issue == cycle - 4) begin
            writer = pending[i];
            write_expected = pending[i].writes;
            counts_expected[0] = pending[i].duplicate;
            counts_expected[1] = pending[i].collision;
            counts_expected[2] = pending[i].late;
            counts_expected[3] = pending[i].by_age;
          end
        end
        if (read_expected && !(pin_enable && !pin_write && pin_address == read_address)) begin
          fail($sformatf("expected a read of bucket %0d", read_address));
        end
        if (!read_expected && pin_enable && !pin_write) begin
          fail("unexpected macro read");
        end
        if (write_expected) begin
          if (!(pin_enable && pin_write && pin_address == writer.postcard.bucket)) begin
            fail($sformatf("expected a write of bucket %0d", writer.postcard.bucket));
          end else if (!same_entry(writer.written, pin_entry)) begin
            fail($sformatf("bucket %0d written %h, model %h", pin_address, pin_entry, writer.written));
          end
          if (writer.head >= 0 && writer.measured) begin
            rmw_count++;
            if (cycle - writer.head + 1 > rmw_worst) begin
              rmw_worst = cycle - writer.head + 1;
            end
          end
        end else if (pin_enable && pin_write) begin
          fail("unexpected macro write");
        end
        if (count_duplicate !== counts_expected[0] || count_collision !== counts_expected[1]
            || count_late !== counts_expected[2] || count_timeout !== counts_expected[3]) begin
          fail($sformatf("counts %b%b%b%b, expected %b%b%b%b", count_duplicate, count_collision, count_late,
                         count_timeout, counts_expected[0], counts_expected[1], counts_expected[2],
                         counts_expected[3]));
        end
        duplicate_seen += int'(count_duplicate);
        collision_seen += int'(count_collision);
        late_seen += int'(count_late);
        timeout_seen += int'(count_timeout);

        // an access two cycles after issue reads in Bypass what the pins write now
        foreach (pending[i]) begin
          if (pending[i].issue == cycle - 2 && pin_enable && pin_write
              && pin_address == pending[i].postcard.bucket) begin
            bypass_due = 1'b1;
            bypass_value = pin_entry;
            bypass_since = pin_write_since;
          end
        end
        if (dut.forward_match !== (bypass_due && pin_enable && pin_write)) begin
          fail("bypass select disagrees with the pins");
        end

        while (pending.size() > 0 && pending[0].issue <= cycle - 4) begin
          void'(pending.pop_front());
        end
      end

      // reports leave in issue order
      if (report_valid && report_pop) begin
        reports_seen++;
        seen_reports.push_back(report_data);
        if (expected_reports.size() == 0) begin
          fail($sformatf("unexpected report %h", report_data[137:0]));
        end else begin
          logic [511:0] expected;
          expected = expected_reports.pop_front();
          if (report_data !== expected) begin
            fail($sformatf("report %h, expected %h", report_data, expected));
          end
        end
      end
      if (report_pop && !report_valid) begin
        fail("bench popped an empty FIFO");
      end
    end

    cycle++;
  end

  always @(posedge dut.gated_clk) begin
    gated_edges++;
  end

  // report_valid_next is the value report_valid shows after the edge
  logic report_valid_predicted = 1'b0;

  always @(posedge clk) begin
    if (!reset && (report_valid !== report_valid_predicted)) begin
      fail("report_valid_next did not foretell report_valid");
    end
    report_valid_predicted = report_valid_next;
  end

  // test mode holds the chip enables low
  always @(posedge clk) begin
    if (scan_mode && (dut.u_key.chip_enable || dut.u_data0.chip_enable || dut.u_data1.chip_enable
                      || dut.u_data2.chip_enable)) begin
      fail("chip enable high in scan mode");
    end
  end

  // DRIVERS
  // Inputs change just after the rising edge, as from registers, and settle
  // long before the clock gate's latch closes. The test program changes its
  // knobs one step earlier, so the drivers always see them.
  always @(posedge clk) begin
    bit popped;
    #2;
    popped = report_pop;
    entry_valid = 1'b0;
    report_pop = 1'b0;
    if (reset || reset_late) begin
      credits = QUEUE_DEPTH;
    end else begin
      if (follow_pending && scan_taken_seen) begin
        stimulus.push_front(follow_card);
        follow_pending = 1'b0;
      end
      if (stimulus.size() > 0 && credits > 0 && (init_done || !dispatcher_waits)
          && $urandom_range(99) < send_rate) begin
        entry_valid = 1'b1;
        entry_data = pack(stimulus.pop_front());
        credits--;
      end
      // the bank sees a pop an edge late, so no pop follows another
      if (report_valid && !popped && $urandom_range(99) < pop_rate) begin
        report_pop = 1'b1;
      end
      if (scan_sweep) begin
        if (scan_taken_seen) begin
          scan_bucket = scan_bucket + 8'd1;
        end
        if (scan_taken_seen || !scan_valid) begin
          scan_valid = ($urandom_range(99) < scan_rate);
        end
      end else if (scan_directed && scan_taken_seen) begin
        scan_valid = 1'b0;
        scan_directed = 1'b0;
      end
      if (now_period > 0 && cycle % now_period == 0) begin
        now = now + 16'(now_step);
      end
    end
    // The bank's copy of now clears in reset, so the whole time is sent again after it.
    step_valid = 1'b0;
    if (reset) begin
      now_sent = 16'd0;
    end else if (now != now_sent) begin
      step_valid = 1'b1;
      step = now - now_sent;
      now_sent = now;
    end
  end

  // HELPERS
  function automatic postcard_t card(input logic [7:0] bucket, input logic [63:0] key, input int hop,
                                     input bit end_marker = 1'b0, input bit drop = 1'b0);
    postcard_t p;
    p.bucket = bucket;
    p.key = key;
    p.hop = 3'(hop);
    p.end_marker = end_marker;
    p.drop = drop;
    p.sequence_result = (hop == 0) ? 13'($urandom) : 13'd0;
    p.record = 56'({$urandom, $urandom});
    return p;
  endfunction

  task automatic send(input postcard_t p);
    stimulus.push_back(p);
  endtask

  // The test program changes inputs and knobs just after a rising edge, so
  // neither the bank nor the drivers race with it.
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) begin
      tick();
    end
  endtask

  task automatic scan_once(input logic [7:0] bucket);
    scan_bucket = bucket;
    scan_valid = 1'b1;
    scan_directed = 1'b1;
    while (scan_directed) begin
      tick();
    end
  endtask

  task automatic drain();
    int edges;
    int quiet = 0;
    int limit = cycle + 20000;
    pop_rate = 100;
    scan_rate = 0;
    while (quiet < 12 && cycle < limit) begin
      tick();
      if (stimulus.size() == 0 && sent.size() == 0 && pending.size() == 0 && expected_reports.size() == 0
          && !report_valid && !scan_valid && !entry_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (quiet < 12) begin
      fail($sformatf("no drain: %0d to send, %0d queued, %0d in flight, %0d reports", stimulus.size(),
                     sent.size(), pending.size(), expected_reports.size()));
    end
    edges = gated_edges;
    wait_cycles(4);
    if (gated_edges != edges && !scan_en) begin
      fail("bank clock runs while the bank is idle");
    end
  endtask

  task automatic do_reset(input int length);
    int sweeps_before = sweeps;
    reset = 1'b1;
    wait_cycles(length);
    reset = 1'b0;
    wait_cycles(2);
    while (!init_done) begin
      tick();
    end
    wait_cycles(2);
    if (sweeps != sweeps_before + 1 && !scan_mode) begin
      fail("reset gave no initialization sweep");
    end
  endtask

  function automatic bit report_with_key(input logic [63:0] key, input bit by_age, input bit collision);
    foreach (seen_reports[i]) begin
      if (seen_reports[i][127:64] == key && seen_reports[i][8] == by_age
          && seen_reports[i][14] == collision) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int reports_with_key(input logic [63:0] key);
    int n = 0;
    foreach (seen_reports[i]) begin
      if (seen_reports[i][127:64] == key) begin
        n++;
      end
    end
    return n;
  endfunction

  // Random packets: keys from a pool so that keys come back after their
  // reports, buckets from a span so that they collide.
  task automatic random_traffic(input int packets, input int bucket_span, input int key_pool,
                                input int duplicate_percent, input int late_percent);
    postcard_t cards [$];
    postcard_t lates [$];
    logic [63:0] pool [];
    pool = new[key_pool];
    foreach (pool[i]) begin
      pool[i] = {$urandom, $urandom};
    end
    for (int n = 0; n < packets; n++) begin
      logic [63:0] key = pool[$urandom_range(key_pool - 1)];
      logic [7:0]  bucket = 8'((key[31:0] ^ key[63:32]) % bucket_span);
      int          hops = $urandom_range(1, 6);
      bit          ends = ($urandom_range(99) < 80);
      bit          dropped = ends && ($urandom_range(99) < 25);
      for (int h = 0; h < hops; h++) begin
        bit last = ends && (h == hops - 1);
        postcard_t p;
        if (!last && $urandom_range(99) < 10) begin
          continue;
        end
        p = card(bucket, key, h, last && (!dropped || $urandom_range(1) == 1), last && dropped);
        cards.push_back(p);
        if ($urandom_range(99) < duplicate_percent) begin
          p.record = 56'({$urandom, $urandom});
          cards.push_back(p);
        end
        if (last && $urandom_range(99) < late_percent) begin
          lates.push_back(p);
        end
      end
    end
    for (int i = 0; i < cards.size(); i++) begin
      int j = i + $urandom_range(6);
      if (j < cards.size()) begin
        postcard_t swap = cards[i];
        cards[i] = cards[j];
        cards[j] = swap;
      end
    end
    foreach (lates[i]) begin
      cards.insert($urandom_range(cards.size()), lates[i]);
    end
    foreach (cards[i]) begin
      stimulus.push_back(cards[i]);
    end
  endtask

  // TEST PROGRAM
  string phase_names [$];
  bit    phase_passed [$];
  int    phase_errors = 0;

  task automatic begin_phase();
    phase_errors = errors;
    seen_reports.delete();
  endtask

  task automatic end_phase(input string name);
    compare_macros(name);
    phase_names.push_back(name);
    phase_passed.push_back(errors == phase_errors);
    $display("phase %-22s %s (cycle %0d)", name, (errors == phase_errors) ? "passed" : "FAILED", cycle);
  endtask

  initial begin
    int seed;
    int late_before;
    int issues_before;
    int forwards_before;
    int edges_before;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // reset from a random start, with an entry offered during the sweep
    begin_phase();
    dispatcher_waits = 1'b0;
    send(card(8'd3, 64'h0000_0001_0000_0003, 0));
    wait_cycles(8);
    reset = 1'b0;
    while (!init_done) begin
      tick();
    end
    dispatcher_waits = 1'b1;
    drain();
    end_phase("init");

    // review case R1: Z, A, B in consecutive issue slots, A and B one key and bucket
    begin_phase();
    timeout = 15'd98;
    issue_cycles.delete();
    send(card(8'd30, 64'hAAAA_0000_0000_0030, 0));
    send(card(8'd7, 64'hBBBB_0000_0000_0007, 0));
    send(card(8'd7, 64'hBBBB_0000_0000_0007, 1));
    drain();
    if (issue_cycles.size() != 3 || issue_cycles[1] - issue_cycles[0] != 2
        || issue_cycles[2] - issue_cycles[1] != 2) begin
      fail("R1 accesses not in consecutive slots");
    end
    if (macro_entry(7).present !== 6'b000011 || macro_entry(7).key !== 64'hBBBB_0000_0000_0007) begin
      fail("R1 pattern Z, A, B lost a hop");
    end
    // swapped: A, Z, B
    issue_cycles.delete();
    send(card(8'd9, 64'hCCCC_0000_0000_0009, 0));
    send(card(8'd31, 64'hDDDD_0000_0000_0031, 0));
    send(card(8'd9, 64'hCCCC_0000_0000_0009, 1));
    drain();
    if (issue_cycles.size() != 3 || issue_cycles[2] - issue_cycles[0] != 4) begin
      fail("R1 swapped accesses not in consecutive slots");
    end
    if (macro_entry(9).present !== 6'b000011 || macro_entry(31).present !== 6'b000001) begin
      fail("R1 pattern A, Z, B lost a hop");
    end
    // buckets of Z and A swapped: Z holds B's bucket
    send(card(8'd11, 64'hEEEE_0000_0000_0011, 0));
    send(card(8'd32, 64'hFFFF_0000_0000_0032, 0));
    send(card(8'd11, 64'hEEEE_0000_0000_0011, 2, 1'b1));
    send(card(8'd11, 64'hEEEE_0000_0000_0011, 1));
    drain();
    if (!report_with_key(64'hEEEE_0000_0000_0011, 1'b0, 1'b0) || macro_entry(11).closed !== 1'b1) begin
      fail("R1 bucket swap did not complete the packet");
    end
    end_phase("r1_bypass");

    // one bucket, back to back: hops, duplicates, a second key, completion
    begin_phase();
    for (int i = 0; i < 40; i++) begin
      logic [63:0] key;
      key = (i % 5 == 4) ? 64'h1234_0000_0000_0040 + 64'(i) : 64'h5555_0000_0000_0040;
      send(card(8'd40, key, i % 6, (i % 6 == 5) && (i > 20)));
    end
    drain();
    for (int i = 0; i < 24; i++) begin
      send(card(8'd41 + 8'(i % 2), 64'h7777_0000_0000_0000 + 64'(i % 2), i / 2 % 6, i == 22 || i == 23));
    end
    drain();
    end_phase("same_bucket_stream");

    // review case R4: the completing postcard twice, one and several slots apart
    begin_phase();
    late_before = late_seen;
    send(card(8'd50, 64'h4444_0000_0000_0050, 0));
    send(card(8'd50, 64'h4444_0000_0000_0050, 1, 1'b1));
    send(card(8'd50, 64'h4444_0000_0000_0050, 1, 1'b1));
    drain();
    send(card(8'd51, 64'h4444_0000_0000_0051, 0));
    send(card(8'd51, 64'h4444_0000_0000_0051, 1, 1'b1));
    for (int i = 0; i < 5; i++) begin
      send(card(8'd60 + 8'(i), 64'h9999_0000_0000_0000 + 64'(i), 2));
    end
    send(card(8'd51, 64'h4444_0000_0000_0051, 1, 1'b1));
    drain();
    if (reports_with_key(64'h4444_0000_0000_0050) != 1 || reports_with_key(64'h4444_0000_0000_0051) != 1
        || late_seen - late_before != 2) begin
      fail("R4 completing duplicate gave a second report or no LATE count");
    end
    end_phase("r4_late_duplicate");

    // an expired entry displaced by a complete one-hop packet, which stays
    // open until the scanner closes it without the timeout bit
    begin_phase();
    timeout = 15'd10;
    now = 16'd100;
    send(card(8'd70, 64'hA000_0000_0000_0070, 1));
    drain();
    now = 16'd111;
    send(card(8'd70, 64'hA000_0000_0000_0071, 0, 1'b1));
    drain();
    if (!report_with_key(64'hA000_0000_0000_0070, 1'b1, 1'b0) || macro_entry(70).closed !== 1'b0
        || macro_entry(70).key !== 64'hA000_0000_0000_0071) begin
      fail("displacing packet did not stay open");
    end
    scan_once(8'd70);
    drain();
    if (!report_with_key(64'hA000_0000_0000_0071, 1'b0, 1'b0) || macro_entry(70).closed !== 1'b1) begin
      fail("scanner did not close the complete open entry as complete");
    end
    // a tombstone is restamped at its close
    now = 16'd200;
    send(card(8'd72, 64'hA000_0000_0000_0072, 0));
    drain();
    now = 16'd205;
    send(card(8'd72, 64'hA000_0000_0000_0072, 1, 1'b1));
    drain();
    late_before = late_seen;
    now = 16'd215;
    send(card(8'd72, 64'hA000_0000_0000_0072, 1, 1'b1));
    drain();
    if (late_seen - late_before != 1 || macro_entry(72).stamp !== 16'd205) begin
      fail("tombstone not aged from its close");
    end
    now = 16'd216;
    send(card(8'd72, 64'hA000_0000_0000_0072, 1));
    drain();
    if (macro_entry(72).closed !== 1'b0 || macro_entry(72).present !== 6'b000010) begin
      fail("expired tombstone did not give way");
    end
    // a postcard meeting its own expired entry merges and closes it
    now = 16'd300;
    send(card(8'd74, 64'hA000_0000_0000_0074, 0));
    send(card(8'd74, 64'hA000_0000_0000_0074, 1));
    send(card(8'd75, 64'hA000_0000_0000_0075, 0));
    send(card(8'd75, 64'hA000_0000_0000_0075, 1));
    drain();
    now = 16'd311;
    send(card(8'd74, 64'hA000_0000_0000_0074, 3));
    send(card(8'd75, 64'hA000_0000_0000_0075, 2, 1'b1));
    drain();
    if (!report_with_key(64'hA000_0000_0000_0074, 1'b1, 1'b0)
        || !report_with_key(64'hA000_0000_0000_0075, 1'b0, 1'b0)
        || reports_with_key(64'hA000_0000_0000_0074) != 1 || macro_entry(74).closed !== 1'b1) begin
      fail("own expired entry not merged and closed");
    end
    foreach (seen_reports[i]) begin
      if (seen_reports[i][127:64] == 64'hA000_0000_0000_0074
          && (seen_reports[i][29:24] !== 6'b001011 || seen_reports[i][37:32] !== 6'b000100
              || seen_reports[i][63:48] !== 16'd300)) begin
        fail("own expired entry report fields");
      end
    end
    end_phase("later_findings");

    // a scanner write forwarded to a postcard in the next slot, where the key
    // left in the access register differs from the entry's
    begin_phase();
    timeout = 15'd10;
    late_before = late_seen;
    forwards_before = bypass_count;
    now = 16'd400;
    send(card(8'd90, 64'hE000_0000_0000_0090, 0));
    send(card(8'd92, 64'hE000_0000_0000_0092, 0));
    drain();
    now = 16'd411;
    follow_card = card(8'd90, 64'hE000_0000_0000_0090, 1);
    follow_pending = 1'b1;
    scan_once(8'd90);
    drain();
    if (follow_pending || late_seen - late_before != 1 || bypass_count == forwards_before) begin
      fail("postcard after a scanner close of its own key was not late");
    end
    forwards_before = bypass_count;
    now = 16'd500;
    send(card(8'd94, 64'hE000_0000_0000_0094, 0));
    send(card(8'd96, 64'hE000_0000_0000_0096, 0));
    drain();
    now = 16'd511;
    follow_card = card(8'd94, 64'hE000_0000_0000_0096, 1);
    follow_pending = 1'b1;
    scan_once(8'd94);
    drain();
    if (follow_pending || bypass_count == forwards_before || macro_entry(94).closed !== 1'b0
        || macro_entry(94).key !== 64'hE000_0000_0000_0096) begin
      fail("postcard after a scanner close of another key did not take the bucket");
    end
    end_phase("scan_then_postcard");

    // expiry boundaries, across the wrap and at the largest TIMEOUT
    begin_phase();
    timeout = 15'd10;
    now = 16'hFFFA;
    send(card(8'd80, 64'hB000_0000_0000_0080, 0));
    send(card(8'd81, 64'hB000_0000_0000_0081, 0));
    drain();
    now = 16'h0004;
    send(card(8'd80, 64'hB000_0000_0000_0180, 0));
    drain();
    now = 16'h0005;
    send(card(8'd81, 64'hB000_0000_0000_0181, 0));
    drain();
    if (!report_with_key(64'hB000_0000_0000_0180, 1'b0, 1'b1)
        || !report_with_key(64'hB000_0000_0000_0081, 1'b1, 1'b0)) begin
      fail("expiry boundary across the wrap");
    end
    timeout = 15'h7FFF;
    now = 16'h1000;
    send(card(8'd82, 64'hB000_0000_0000_0082, 0));
    send(card(8'd83, 64'hB000_0000_0000_0083, 0));
    drain();
    now = 16'h8FFF;
    send(card(8'd82, 64'hB000_0000_0000_0182, 0));
    drain();
    now = 16'h9000;
    send(card(8'd83, 64'hB000_0000_0000_0183, 0));
    drain();
    if (!report_with_key(64'hB000_0000_0000_0182, 1'b0, 1'b1)
        || !report_with_key(64'hB000_0000_0000_0083, 1'b1, 1'b0)) begin
      fail("expiry boundary at the largest TIMEOUT");
    end
    timeout = 15'd0;
    now = 16'd500;
    send(card(8'd84, 64'hB000_0000_0000_0084, 0));
    send(card(8'd84, 64'hB000_0000_0000_0184, 0));
    drain();
    now = 16'd501;
    send(card(8'd84, 64'hB000_0000_0000_0284, 0));
    drain();
    end_phase("expiry_boundaries");

    // the scanner through all buckets, with postcards that beat it
    begin_phase();
    timeout = 15'd20;
    now = 16'd1000;
    random_traffic(300, 256, 400, 5, 5);
    drain();
    now = 16'd1010;
    scan_sweep = 1'b1;
    scan_rate = 100;
    scan_bucket = 8'd0;
    issues_before = scan_issues;
    while (scan_issues - issues_before < 256) begin
      tick();
    end
    now = 16'd1040;
    issues_before = scan_issues;
    random_traffic(100, 256, 400, 0, 0);
    scan_rate = 100;
    while (scan_issues - issues_before < 512) begin
      tick();
      scan_rate = 100;
    end
    scan_sweep = 1'b0;
    scan_valid = 1'b0;
    drain();
    end_phase("scanner_sweep");

    // a full report FIFO stops the bank and loses nothing
    begin_phase();
    timeout = 15'd98;
    now = 16'd2000;
    pop_rate = 0;
    for (int i = 0; i < 12; i++) begin
      send(card(8'(100 + i), 64'hC000_0000_0000_0000 + 64'(i), 0, 1'b1));
    end
    wait_cycles(60);
    if (credits != 0 || stimulus.size() != 12 - 4 - QUEUE_DEPTH) begin
      fail($sformatf("bank did not stop at four reports: %0d credits, %0d waiting", credits,
                     stimulus.size()));
    end
    wait_cycles(40);
    pop_rate = 30;
    drain();
    // reports wait while the bank is idle, then leave one pop at a time
    pop_rate = 0;
    for (int i = 0; i < 3; i++) begin
      send(card(8'(120 + i), 64'hC100_0000_0000_0000 + 64'(i), 0, 1'b1));
    end
    wait_cycles(50);
    for (int i = 0; i < 3; i++) begin
      pop_rate = 100;
      tick();
      pop_rate = 0;
      wait_cycles(20);
    end
    drain();
    end_phase("report_backpressure");

    // random traffic with the assembler always ready: latency measured
    begin_phase();
    measure = 1'b1;
    timeout = 15'd6;
    now_period = 37;
    now_step = 1;
    send_rate = 85;
    scan_sweep = 1'b1;
    scan_rate = 60;
    random_traffic(6000, 96, 200, 8, 8);
    for (int i = 0; i < 200000 && stimulus.size() > 0; i++) begin
      tick();
    end
    scan_sweep = 1'b0;
    scan_valid = 1'b0;
    drain();
    measure = 1'b0;
    end_phase("random_ready");

    // random traffic with back-pressure from the assembler
    begin_phase();
    timeout = 15'd8;
    send_rate = 100;
    scan_sweep = 1'b1;
    random_traffic(4000, 16, 200, 8, 8);
    for (int i = 0; i < 200000 && stimulus.size() > 0; i++) begin
      tick();
      pop_rate = (i / 200 % 3 == 0) ? 0 : 40;
      scan_rate = 40;
    end
    scan_sweep = 1'b0;
    scan_valid = 1'b0;
    drain();
    end_phase("random_backpressure");

    // random traffic across the wrap of now, with large steps
    begin_phase();
    timeout = 15'h7FF0;
    now = 16'hF000;
    now_period = 61;
    now_step = 'h2000;
    scan_sweep = 1'b1;
    random_traffic(3000, 32, 200, 5, 5);
    for (int i = 0; i < 200000 && stimulus.size() > 0; i++) begin
      tick();
      pop_rate = 70;
      scan_rate = 50;
    end
    scan_sweep = 1'b0;
    scan_valid = 1'b0;
    now_period = 0;
    drain();
    end_phase("random_wrap");

    // reset in mid-traffic at the minimum length, then traffic again
    begin_phase();
    timeout = 15'd8;
    now_period = 29;
    now_step = 1;
    scan_sweep = 1'b1;
    random_traffic(200, 16, 100, 5, 5);
    wait_cycles(150);
    stimulus.delete();
    do_reset(32);
    if (report_valid) begin
      fail("report left after reset");
    end
    compare_macros("after reset");
    random_traffic(300, 16, 100, 5, 5);
    for (int i = 0; i < 20000 && stimulus.size() > 0; i++) begin
      tick();
      pop_rate = 80;
      scan_rate = 30;
    end
    scan_sweep = 1'b0;
    scan_valid = 1'b0;
    now_period = 0;
    drain();
    end_phase("reset_mid_traffic");

    // reset of an idle bank, and test mode
    begin_phase();
    timeout = 15'd98;
    for (int i = 0; i < 6; i++) begin
      send(card(8'(200 + i), 64'hD000_0000_0000_0000 + 64'(i), 1));
    end
    drain();
    do_reset(2);
    compare_macros("idle reset");
    scan_en = 1'b1;
    edges_before = gated_edges;
    wait_cycles(10);
    if (gated_edges - edges_before != 10) begin
      fail("scan_en does not open the bank clock gate");
    end
    scan_mode = 1'b1;
    do_reset(4);
    wait_cycles(20);
    scan_mode = 1'b0;
    scan_en = 1'b0;
    do_reset(4);
    for (int i = 0; i < 6; i++) begin
      send(card(8'(200 + i), 64'hD000_0000_0000_0000 + 64'(i), 0, 1'b1));
    end
    drain();
    end_phase("idle_reset_test_mode");

    // FIGURES
    if (rmw_count > 0) begin
      $display("FIGURE rmw_cycles %0d", rmw_worst);
    end else begin
      fail("no access measured from queue head to write");
    end
    if (bypass_count > 0) begin
      $display("FIGURE bypass_cycles %0d", bypass_worst);
      if (bypass_best != bypass_worst) begin
        fail($sformatf("bypass distance varies from %0d to %0d", bypass_best, bypass_worst));
      end
    end else begin
      fail("no forwarded entry seen");
    end
    $display("accesses measured %0d, forwards %0d, scanner accesses %0d, reports %0d", rmw_count, bypass_count,
             scan_issues, reports_seen);
    $display("counts: duplicate %0d, collision %0d, late %0d, timeout %0d", duplicate_seen, collision_seen,
             late_seen, timeout_seen);
    finish_run();
  end

  task automatic finish_run();
    int passed = 0;
    int failed = 0;
    foreach (phase_passed[i]) begin
      if (phase_passed[i]) begin
        passed++;
      end else begin
        failed++;
      end
    end
    if (errors > 0 && failed == 0) begin
      failed = 1;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "bank bench failed with %0d errors", errors);
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(834 * 1000000);
    fail("watchdog");
    finish_run();
  end

endmodule
