module age_tb;

  // tod_count runs 64 ns a tod cycle here, so one unit of now passes every
  // 16 tod cycles and a handshake lags it by less than one unit.
  localparam int TOD_STEP = 64;
  localparam int TOD_RESET_CYCLES = 8;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int PHASES = 26;
  localparam real PHASE_STEP_NS = 0.55;

  logic            core_clk = 1'b0;
  logic            core_reset = 1'b1;
  logic            tod_clk = 1'b0;
  logic            tod_rst_n = 1'b0;
  logic [63:0]     tod_count;
  logic            scan_mode = 1'b0;
  logic [15:0]     now;
  logic            step_valid;
  logic [15:0]     step;
  logic [3:0]      scan_valid;
  logic [3:0][7:0] scan_bucket;
  logic [3:0]      scan_taken = '0;

  pnr_age dut (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .tod_clk     (tod_clk),
    .tod_rst_n   (tod_rst_n),
    .tod_count   (tod_count),
    .scan_mode   (scan_mode),
    .now         (now),
    .step_valid  (step_valid),
    .step        (step),
    .scan_valid  (scan_valid),
    .scan_bucket (scan_bucket),
    .scan_taken  (scan_taken)
  );

  always #0.4165 core_clk = ~core_clk;

  initial begin
    #0.13;
    forever #1.6 tod_clk = ~tod_clk;
  end

  // The count starts 40 units short of the wrap of bit 25, so the unit
  // field wraps early in the run.
  initial tod_count = 64'h0000_1234_0000_0000 | ((64'd1 << 26) - 64'd40 * 1024);

  logic [63:0] tod_jump = '0;
  bit          tod_jump_request = 1'b0;

  always @(posedge tod_clk) begin
    if (tod_jump_request) begin
      tod_count <= tod_count + tod_jump;
      tod_jump_request <= 1'b0;
    end else begin
      tod_count <= tod_count + 64'(TOD_STEP);
    end
  end

  function automatic logic [15:0] unit_now();
    return tod_count[25:10];
  endfunction

  // SCOREBOARD

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // LARGEST STEP OF NOW

  int          largest_step = 0;
  logic [15:0] now_last = '0;

  always @(posedge core_clk) begin
    if (~core_reset & (now != now_last)) begin
      if (int'(16'(now - now_last)) > largest_step)
        largest_step = int'(16'(now - now_last));
    end
    now_last <= now;
  end

  // COPY OF NOW
  // Built as a bank builds its own, on the same reset. It must equal now at
  // every edge from the first reset on, in reset too.

  logic        copy_valid = 1'b0;
  logic [15:0] copy_step = '0;
  logic [15:0] now_copy = '0;
  bit          reset_seen = 1'b0;
  int          copy_checks = 0;
  int          copy_misses = 0;
  int          copy_steps = 0;

  always @(posedge core_clk) begin
    if (reset_seen) begin
      copy_checks++;
      if (now_copy != now)
        copy_misses++;
    end
    copy_step <= step;
    if (core_reset) begin
      copy_valid <= 1'b0;
      now_copy <= 16'd0;
    end else begin
      copy_valid <= step_valid;
      if (copy_valid) begin
        now_copy <= now_copy + copy_step;
        copy_steps++;
      end
    end
  end

  always @(negedge core_clk) begin
    if (core_reset)
      reset_seen = 1'b1;
  end

  // HELPERS

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic tod_cycles(input int count);
    repeat (count) @(posedge tod_clk);
  endtask

  task automatic wait_units(input int count);
    tod_cycles(count * 1024 / TOD_STEP);
  endtask

  function automatic int units_between(input logic [15:0] later, input logic [15:0] earlier);
    return int'(16'(later - earlier));
  endfunction

  task automatic pulse_core_reset(input int cycles);
    @(negedge core_clk);
    core_reset = 1'b1;
    repeat (cycles) @(negedge core_clk);
    core_reset = 1'b0;
  endtask

  task automatic pulse_tod_reset(input int cycles);
    tod_rst_n = 1'b0;
    repeat (cycles) @(posedge tod_clk);
    #0.7;
    tod_rst_n = 1'b1;
  endtask

  // Offsets are counted from a request toggle, so a sweep covers every
  // cycle of one handshake on both clocks.
  task automatic align_to_request(input int phase);
    logic start;
    start = dut.request;
    wait (dut.request != start);
    #(phase * PHASE_STEP_NS);
  endtask

  // Now follows the unit within one unit either way over a window
  task automatic check_tracking(input int units, output bit good, output int now_delta,
                                output int unit_delta);
    logic [15:0] now_start;
    logic [15:0] unit_start;
    now_start = now;
    unit_start = unit_now();
    wait_units(units);
    now_delta = units_between(now, now_start);
    unit_delta = units_between(unit_now(), unit_start);
    good = (now_delta >= unit_delta - 1) & (now_delta <= unit_delta + 1);
  endtask

  // TESTS

  task automatic test_tracking();
    bit good;
    int now_delta;
    int unit_delta;
    wait_units(3);
    check_tracking(200, good, now_delta, unit_delta);
    $display("now advanced %0d units while tod_count advanced %0d", now_delta, unit_delta);
    check(good & (unit_delta == 200), "now advances with tod_count across the wrap of bit 25");
    check(largest_step <= 2, $sformatf("now moves in small steps (largest %0d)", largest_step));
  endtask

  task automatic test_time_steps();
    logic [15:0] now_start;
    logic [15:0] unit_start;
    int now_delta;
    int unit_delta;

    // PTP time stepped back
    wait_units(2);
    now_start = now;
    unit_start = unit_now();
    @(negedge tod_clk);
    tod_jump = -(64'd300 * 1024);
    tod_jump_request = 1'b1;
    wait_units(20);
    now_delta = units_between(now, now_start);
    unit_delta = units_between(unit_now() + 16'd300, unit_start);
    check((now_delta >= unit_delta - 2) & (now_delta <= unit_delta + 1),
          $sformatf("a step back adds nothing (now %0d, elapsed %0d)", now_delta, unit_delta));

    // Forward below half the range counts, at or above it is a step back
    now_start = now;
    unit_start = unit_now();
    @(negedge tod_clk);
    tod_jump = 64'd2000 * 1024;
    tod_jump_request = 1'b1;
    wait_units(20);
    now_delta = units_between(now, now_start);
    unit_delta = units_between(unit_now(), unit_start);
    check((now_delta >= unit_delta - 2) & (now_delta <= unit_delta + 1),
          $sformatf("a step forward of 2000 units is added (now %0d, tod %0d)", now_delta, unit_delta));

    now_start = now;
    unit_start = unit_now();
    @(negedge tod_clk);
    tod_jump = 64'h9000 * 1024;
    tod_jump_request = 1'b1;
    wait_units(20);
    now_delta = units_between(now, now_start);
    unit_delta = units_between(unit_now(), unit_start) - 32'h9000;
    check((now_delta >= unit_delta - 2) & (now_delta <= unit_delta + 1),
          $sformatf("a step forward of 0x9000 units adds nothing (now %0d, elapsed %0d)",
                    now_delta, unit_delta));
  endtask

  task automatic test_tod_reset(input int cycles, input string name);
    int frozen_misses;
    int resume_misses;
    int early_misses;
    frozen_misses = 0;
    resume_misses = 0;
    early_misses = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      logic [15:0] now_before;
      logic [15:0] now_at_release;
      logic [15:0] unit_at_release;
      int now_delta;
      int unit_delta;
      align_to_request(phase);
      now_before = now;
      pulse_tod_reset(cycles);

      // The capture already in flight may still add one unit
      now_at_release = now;
      unit_at_release = unit_now();
      if (units_between(now_at_release, now_before) > 1)
        frozen_misses++;
      wait_units(12);
      now_delta = units_between(now, now_before);
      unit_delta = units_between(unit_now(), unit_at_release);
      if (now_delta > unit_delta + 2)
        early_misses++;
      if (now_delta < unit_delta - 2)
        resume_misses++;
    end
    check(frozen_misses == 0, $sformatf("%s: now frozen in every phase (%0d misses)", name, frozen_misses));
    check(early_misses == 0,
          $sformatf("%s: no jump, the reset's time not added (%0d misses)", name, early_misses));
    check(resume_misses == 0, $sformatf("%s: now resumes in every phase (%0d misses)", name, resume_misses));
  endtask

  task automatic test_core_reset();
    int zero_misses;
    int resume_misses;
    zero_misses = 0;
    resume_misses = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      logic [15:0] unit_at_release;
      int unit_delta;
      align_to_request(phase);
      pulse_core_reset(CORE_RESET_CYCLES);
      unit_at_release = unit_now();
      if (now != 16'd0)
        zero_misses++;
      wait_units(12);
      unit_delta = units_between(unit_now(), unit_at_release);
      if ((int'(now) < unit_delta - 2) | (int'(now) > unit_delta + 1))
        resume_misses++;
    end
    check(zero_misses == 0, $sformatf("core reset alone clears now (%0d misses)", zero_misses));
    check(resume_misses == 0,
          $sformatf("core reset alone: handshake restarts in every phase (%0d misses)", resume_misses));
  endtask

  task automatic test_both_resets();
    int misses;
    misses = 0;
    for (int order = 0; order < 3; order++) begin
      for (int phase = 0; phase < PHASES; phase += 5) begin
        logic [15:0] unit_at_release;
        int unit_delta;
        bit held_zero;
        align_to_request(phase);
        held_zero = 1'b1;
        fork
          pulse_core_reset(order == 1 ? 4 * CORE_RESET_CYCLES : CORE_RESET_CYCLES);
          begin
            #(order * 3.1);
            pulse_tod_reset(order == 2 ? 4 * TOD_RESET_CYCLES : TOD_RESET_CYCLES);
          end
        join
        unit_at_release = unit_now();
        held_zero &= (now == 16'd0);
        wait_units(12);
        unit_delta = units_between(unit_now(), unit_at_release);
        if (~held_zero | (int'(now) < unit_delta - 2) | (int'(now) > unit_delta + 1))
          misses++;
      end
    end
    check(misses == 0, $sformatf("both resets: now from zero after both are out (%0d misses)", misses));
  endtask

  task automatic test_scan_pointers();
    int taken [4];
    int misses;
    bit quiet;
    misses = 0;
    for (int b = 0; b < 4; b++)
      taken[b] = 0;
    for (int n = 0; n < 3000; n++) begin
      @(negedge core_clk);
      for (int b = 0; b < 4; b++) begin
        if (scan_bucket[b] != 8'(taken[b]))
          misses++;
        if (~scan_valid[b])
          misses++;
        scan_taken[b] = ($urandom_range(0, 3) == 0) & (b != 3 || n < 1000);
        if (scan_taken[b])
          taken[b]++;
      end
    end
    @(negedge core_clk);
    scan_taken = '0;
    check((misses == 0) & (taken[3] < 1000) & (scan_bucket[3] == 8'(taken[3])),
          "scan pointers advance only when taken, and wrap");

    core_reset = 1'b1;
    @(negedge core_clk);
    quiet = 1'b1;
    repeat (4) begin
      @(negedge core_clk);
      quiet &= (scan_valid == 4'd0) & (scan_bucket == '0);
    end
    core_reset = 1'b0;
    @(negedge core_clk);
    @(negedge core_clk);
    check(quiet & (scan_valid == 4'hF), "no scan request in reset, pointers from zero after it");
  endtask

  // MAIN

  initial begin
    fork
      pulse_tod_reset(2 * TOD_RESET_CYCLES);
      pulse_core_reset(2 * CORE_RESET_CYCLES);
    join
    test_tracking();
    test_time_steps();
    test_tod_reset(TOD_RESET_CYCLES, "tod reset at its minimum length");
    test_tod_reset(40 * 16, "tod reset of 40 units");
    test_core_reset();
    test_both_resets();
    test_scan_pointers();
    check((copy_misses == 0) & (copy_checks > 100000) & (copy_steps > 1000),
          $sformatf("a bank's copy built from step equals now (%0d cycles, %0d steps, %0d misses)",
                    copy_checks, copy_steps, copy_misses));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "age unit bench failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "age unit bench timed out");
  end

endmodule
