// Time-of-day crossing, the now time base and the aging scan pointers.
module pnr_age (
  input  logic           core_clk,
  input  logic           core_reset,
  input  logic           tod_clk,
  input  logic           tod_rst_n,
  // Only bits 25:10, one unit of now, are used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]    tod_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           scan_mode,

  output logic [15:0]    now,
  output logic           step_valid,  // pulse, add step to now
  output logic [15:0]    step,

  output logic [3:0]     scan_valid,
  output logic [3:0][7:0] scan_bucket,
  input  logic [3:0]     scan_taken
);

  // TOD DOMAIN
  // Every register on this side carries a tod prefix so the scan flow can
  // put them on their own chain.

  logic        tod_reset;
  logic        tod_request;
  logic        tod_core_in_reset;
  logic        tod_idle;
  logic        tod_acknowledge;
  logic [15:0] tod_hold;
  logic        request;

  pnr_reset_sync u_tod_reset_sync (
    .clk        (tod_clk),
    .reset_n_in (tod_rst_n),
    .scan_mode  (scan_mode),
    .reset      (tod_reset)
  );

  pnr_sync u_sync_tod_request (
    .clk      (tod_clk),
    .async_in (request),
    .sync_out (tod_request)
  );

  pnr_sync u_sync_tod_core_reset (
    .clk      (tod_clk),
    .async_in (core_reset),
    .sync_out (tod_core_in_reset)
  );

  assign tod_idle = tod_reset | tod_core_in_reset;

  always_ff @(posedge tod_clk) begin
    if (tod_idle)
      tod_acknowledge <= 1'b0;
    else
      tod_acknowledge <= tod_request;
  end

  // The hold register has no reset, so a reset of either side can never
  // change it under a capture.
  always_ff @(posedge tod_clk) begin
    if (~tod_idle & (tod_request != tod_acknowledge))
      tod_hold <= tod_count[25:10];
  end

  // CORE HANDSHAKE

  logic        acknowledge;
  logic        tod_in_reset;
  logic        idle;
  logic        acknowledge_last;
  logic        outstanding;
  logic        arrived;
  logic        capture;

  pnr_sync u_sync_core_acknowledge (
    .clk      (core_clk),
    .async_in (tod_acknowledge),
    .sync_out (acknowledge)
  );

  pnr_sync u_sync_core_tod_reset (
    .clk      (core_clk),
    .async_in (tod_reset),
    .sync_out (tod_in_reset)
  );

  assign idle = core_reset | tod_in_reset;
  assign arrived = outstanding & (acknowledge != acknowledge_last);
  assign capture = ~idle & arrived;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      acknowledge_last <= 1'b0;
    else
      acknowledge_last <= acknowledge;
  end

  // Both toggles sit at zero while either side is in reset. The first
  // request after that is the fresh one.
  always_ff @(posedge core_clk) begin
    if (idle) begin
      request <= 1'b0;
      outstanding <= 1'b0;
    end else if (~outstanding) begin
      request <= 1'b1;
      outstanding <= 1'b1;
    end else if (capture) begin
      request <= ~request;
    end
  end

  // TIME BASE

  logic        captured;
  logic [15:0] captured_unit;
  logic        baseline_valid;
  logic [15:0] previous_unit;
  logic [15:0] difference;

  always_ff @(posedge core_clk) begin
    if (idle)
      captured <= 1'b0;
    else
      captured <= capture;
  end

  // The unit may also load in the first idle cycle, when captured stays
  // clear and nothing uses it.
  always_ff @(posedge core_clk) begin
    if (arrived)
      captured_unit <= tod_hold;
  end

  assign difference = captured_unit - previous_unit;

  // The first capture after either reset only sets the baseline, and a step
  // back of the PTP time adds nothing.
  always_ff @(posedge core_clk) begin
    if (idle) begin
      baseline_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      step_valid <= captured & baseline_valid & ~difference[15];
      if (captured)
        baseline_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (captured) begin
      previous_unit <= captured_unit;
      step <= difference;
    end
  end

  // Every bank registers the step on its own side of the die and keeps its
  // own copy of now. This copy takes the step through one register as well,
  // so all copies add it at the same edge and stay equal from reset on.
  logic        applied_valid;
  logic [15:0] applied_step;

  (* keep *) always_ff @(posedge core_clk) begin
    if (core_reset)
      applied_valid <= 1'b0;
    else
      applied_valid <= step_valid;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    applied_step <= step;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      now <= 16'd0;
    else if (applied_valid)
      now <= now + applied_step;
  end

  // SCAN POINTERS
  // scan_valid is placed by its bank, so the pointer's own enable takes an
  // equal copy that stays beside the counter.
  logic [3:0] scan_running;

  for (genvar b = 0; b < 4; b++) begin : g_scan
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        scan_valid[b] <= 1'b0;
      end else begin
        scan_valid[b] <= 1'b1;
      end
    end

    (* keep *) always_ff @(posedge core_clk) begin
      if (core_reset) begin
        scan_running[b] <= 1'b0;
      end else begin
        scan_running[b] <= 1'b1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        scan_bucket[b] <= 8'd0;
      end else if (scan_taken[b] & scan_running[b]) begin
        scan_bucket[b] <= scan_bucket[b] + 8'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    assert (scan_running == scan_valid);
  end

endmodule
