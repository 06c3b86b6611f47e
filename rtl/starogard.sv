// Starogard-PNR telemetry postcard normalizer.
module starogard #(
  parameter int QUEUE_DEPTH = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tod_clk,
  input  logic         tod_rst_n,
  input  logic [63:0]  tod_count,

  input  logic [511:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [511:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,   // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // RESET
  // One synchronized copy per unit and per bank, each placed with its unit.
  // The port gates have copies of their own beside the pins. They, the
  // ingress and the final report copies rise with the rest and fall with the
  // second level inside the banks.

  localparam int RESET_INGRESS  = 0;
  localparam int RESET_CSR      = 1;
  localparam int RESET_SEQCHK   = 2;
  localparam int RESET_DISPATCH = 3;
  localparam int RESET_AGE      = 4;
  localparam int RESET_REPORT   = 5;
  localparam int RESET_WEST     = 6;
  localparam int RESET_EAST     = 7;
  localparam int RESET_BANK     = 8;  // banks 0 to 3 from here
  localparam int RESET_WEST_PORT = 12;
  localparam int RESET_EAST_PORT = 13;
  localparam int RESET_COPIES   = 14;

  logic [RESET_COPIES-1:0] core_reset;

  pnr_reset_sync #(
    .COPIES (RESET_COPIES),
    .HOLD   (RESET_COPIES'((1 << RESET_INGRESS) | (1 << RESET_REPORT) | (1 << RESET_WEST_PORT) | (1 << RESET_EAST_PORT)))
  ) u_core_reset_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .scan_mode  (scan_mode),
    .reset      (core_reset)
  );

  assign scan_out = 16'd0;

  // INGRESS AND CONFIGURATION

  logic         config_write;
  logic         config_read;
  logic [15:0]  config_address;
  logic [31:0]  config_data;
  logic [20:0]  a_latency_scale;
  logic [20:0]  a_qdepth_scale;
  logic [20:0]  b_latency_scale;
  logic [20:0]  b_qdepth_scale;
  logic [14:0]  timeout;
  logic         reply_valid;
  logic         reply_valid_next;
  logic [511:0] reply_data;
  logic         reply_pop;

  logic         count_postcard;
  logic         count_drop;
  logic         count_malformed;
  logic         count_hop_range;
  logic         count_reordered;
  logic         count_missing;
  logic [3:0]   count_duplicate;
  logic [3:0]   count_collision;
  logic [3:0]   count_late;
  logic [3:0]   count_timeout;
  logic         count_report;

  logic [3:0]   bank_init_done;
  logic         seqchk_init_done;

  logic         ingress_valid;
  logic         ingress_ready;
  logic [63:0]  ingress_key;
  logic [2:0]   ingress_hop;
  logic [55:0]  ingress_record;
  logic         ingress_end;
  logic         ingress_drop;

  pnr_ingress u_ingress (
    .clk             (core_clk),
    .reset           (core_reset[RESET_INGRESS]),
    .port_reset      (core_reset[RESET_WEST_PORT]),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .frame_valid     (ingress_valid),
    .frame_ready     (ingress_ready),
    .frame_key       (ingress_key),
    .frame_hop       (ingress_hop),
    .frame_record    (ingress_record),
    .frame_end       (ingress_end),
    .frame_drop      (ingress_drop),
    .config_write    (config_write),
    .config_read     (config_read),
    .config_address  (config_address),
    .config_data     (config_data),
    .a_latency_scale (a_latency_scale),
    .a_qdepth_scale  (a_qdepth_scale),
    .b_latency_scale (b_latency_scale),
    .b_qdepth_scale  (b_qdepth_scale),
    .reply_pop       (reply_pop),
    .count_postcard  (count_postcard),
    .count_drop      (count_drop),
    .count_malformed (count_malformed),
    .count_hop_range (count_hop_range),
    .init_done       ({seqchk_init_done, bank_init_done})
  );

  logic [15:0] now;
  logic        step_valid;
  logic [15:0] step;

  pnr_csr u_csr (
    .clk             (core_clk),
    .reset           (core_reset[RESET_CSR]),
    .config_write    (config_write),
    .config_read     (config_read),
    .config_address  (config_address),
    .config_data     (config_data),
    .count_postcard  (count_postcard),
    .count_drop      (count_drop),
    .count_malformed (count_malformed),
    .count_hop_range (count_hop_range),
    .count_reordered (count_reordered),
    .count_missing   (count_missing),
    .count_duplicate (count_duplicate),
    .count_collision (count_collision),
    .count_late      (count_late),
    .count_timeout   (count_timeout),
    .count_report    (count_report),
    .now             (now),
    .a_latency_scale (a_latency_scale),
    .a_qdepth_scale  (a_qdepth_scale),
    .b_latency_scale (b_latency_scale),
    .b_qdepth_scale  (b_qdepth_scale),
    .timeout         (timeout),
    .reply_valid     (reply_valid),
    .reply_valid_next (reply_valid_next),
    .reply_data      (reply_data)
  );

  // SEQUENCE CHECK AND DISPATCH

  logic         frame_valid;
  logic         frame_credit;
  logic [63:0]  frame_key;
  logic [2:0]   frame_hop;
  logic [55:0]  frame_record;
  logic         frame_end;
  logic         frame_drop;
  logic [12:0]  frame_seq;

  pnr_seqchk u_seqchk (
    .clk             (core_clk),
    .reset           (core_reset[RESET_SEQCHK]),
    .scan_mode       (scan_mode),
    .in_valid        (ingress_valid),
    .in_ready        (ingress_ready),
    .in_key          (ingress_key),
    .in_hop          (ingress_hop),
    .in_record       (ingress_record),
    .in_end          (ingress_end),
    .in_drop         (ingress_drop),
    .frame_valid     (frame_valid),
    .frame_credit    (frame_credit),
    .frame_key       (frame_key),
    .frame_hop       (frame_hop),
    .frame_record    (frame_record),
    .frame_end       (frame_end),
    .frame_drop      (frame_drop),
    .frame_seq       (frame_seq),
    .count_reordered (count_reordered),
    .count_missing   (count_missing),
    .init_done       (seqchk_init_done)
  );

  logic [3:0]        entry_valid;
  logic [3:0][145:0] entry_data;
  logic [3:0]        credit;

  pnr_dispatch #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_dispatch (
    .core_clk     (core_clk),
    .core_reset   (core_reset[RESET_DISPATCH]),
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

  // AGING SCANNER AND TIME BASE

  logic [3:0]      scan_valid;
  logic [3:0][7:0] scan_bucket;
  logic [3:0]      scan_taken;

  pnr_age u_age (
    .core_clk    (core_clk),
    .core_reset  (core_reset[RESET_AGE]),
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

  // REASSEMBLY BANKS

  logic [3:0]        report_valid;
  logic [3:0]        report_valid_next;
  logic [3:0][511:0] report_data;
  logic [3:0]        report_pop;

  pnr_bank #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_bank0 (
    .clk             (core_clk),
    .reset           (core_reset[RESET_BANK + 0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .entry_valid     (entry_valid[0]),
    .entry_data      (entry_data[0]),
    .credit          (credit[0]),
    .scan_valid      (scan_valid[0]),
    .scan_bucket     (scan_bucket[0]),
    .scan_taken      (scan_taken[0]),
    .step_valid      (step_valid),
    .step            (step),
    .timeout         (timeout),
    .report_valid    (report_valid[0]),
    .report_valid_next (report_valid_next[0]),
    .report_data     (report_data[0]),
    .report_pop      (report_pop[0]),
    .count_duplicate (count_duplicate[0]),
    .count_collision (count_collision[0]),
    .count_late      (count_late[0]),
    .count_timeout   (count_timeout[0]),
    .init_done       (bank_init_done[0])
  );

  pnr_bank #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_bank1 (
    .clk             (core_clk),
    .reset           (core_reset[RESET_BANK + 1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .entry_valid     (entry_valid[1]),
    .entry_data      (entry_data[1]),
    .credit          (credit[1]),
    .scan_valid      (scan_valid[1]),
    .scan_bucket     (scan_bucket[1]),
    .scan_taken      (scan_taken[1]),
    .step_valid      (step_valid),
    .step            (step),
    .timeout         (timeout),
    .report_valid    (report_valid[1]),
    .report_valid_next (report_valid_next[1]),
    .report_data     (report_data[1]),
    .report_pop      (report_pop[1]),
    .count_duplicate (count_duplicate[1]),
    .count_collision (count_collision[1]),
    .count_late      (count_late[1]),
    .count_timeout   (count_timeout[1]),
    .init_done       (bank_init_done[1])
  );

  pnr_bank #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_bank2 (
    .clk             (core_clk),
    .reset           (core_reset[RESET_BANK + 2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .entry_valid     (entry_valid[2]),
    .entry_data      (entry_data[2]),
    .credit          (credit[2]),
    .scan_valid      (scan_valid[2]),
    .scan_bucket     (scan_bucket[2]),
    .scan_taken      (scan_taken[2]),
    .step_valid      (step_valid),
    .step            (step),
    .timeout         (timeout),
    .report_valid    (report_valid[2]),
    .report_valid_next (report_valid_next[2]),
    .report_data     (report_data[2]),
    .report_pop      (report_pop[2]),
    .count_duplicate (count_duplicate[2]),
    .count_collision (count_collision[2]),
    .count_late      (count_late[2]),
    .count_timeout   (count_timeout[2]),
    .init_done       (bank_init_done[2])
  );

  pnr_bank #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_bank3 (
    .clk             (core_clk),
    .reset           (core_reset[RESET_BANK + 3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .entry_valid     (entry_valid[3]),
    .entry_data      (entry_data[3]),
    .credit          (credit[3]),
    .scan_valid      (scan_valid[3]),
    .scan_bucket     (scan_bucket[3]),
    .scan_taken      (scan_taken[3]),
    .step_valid      (step_valid),
    .step            (step),
    .timeout         (timeout),
    .report_valid    (report_valid[3]),
    .report_valid_next (report_valid_next[3]),
    .report_data     (report_data[3]),
    .report_pop      (report_pop[3]),
    .count_duplicate (count_duplicate[3]),
    .count_collision (count_collision[3]),
    .count_late      (count_late[3]),
    .count_timeout   (count_timeout[3]),
    .init_done       (bank_init_done[3])
  );

  // REPORT ASSEMBLER

  pnr_report u_report (
    .core_clk      (core_clk),
    .core_reset    (core_reset[RESET_REPORT]),
    .port_reset    (core_reset[RESET_EAST_PORT]),
    .west_reset    (core_reset[RESET_WEST]),
    .east_reset    (core_reset[RESET_EAST]),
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

endmodule
