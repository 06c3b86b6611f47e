// Report assembler from the four bank FIFOs and the read replies to the east port.
module pnr_report (
  input  logic             core_clk,
  input  logic             core_reset,  // final stage
  input  logic             port_reset,  // the gate of the port alone, so that it sits by the pins
  input  logic             west_reset,
  input  logic             east_reset,

  input  logic [3:0]       report_valid,
  input  logic [3:0]       report_valid_next,
  input  logic [3:0][511:0] report_data,
  output logic [3:0]       report_pop,

  input  logic             reply_valid,
  input  logic             reply_valid_next,  // the value reply_valid takes at the next edge
  input  logic [511:0]     reply_data,
  output logic             reply_pop,

  output logic             count_report,

  output logic [511:0]     m_axis_tdata,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast,
  input  logic             m_axis_tready
);

  // PAIR STAGES

  logic [1:0]   west_count;
  logic [511:0] west_data;
  logic         west_take;
  logic         west_take_groups;
  logic [1:0]   east_count;
  logic [511:0] east_data;
  logic         east_take;
  logic         east_take_groups;

  // The west pair is the one far from the final stage, so only it takes the
  // input stage.
  pnr_report_pair #(
    .INPUT_STAGE       (1'b1)
  ) u_pair_west (
    .core_clk          (core_clk),
    .core_reset        (west_reset),
    .report_valid      ({report_valid[2], report_valid[0]}),
    .report_valid_next ({report_valid_next[2], report_valid_next[0]}),
    .report_data       ({report_data[2], report_data[0]}),
    .report_pop        ({report_pop[2], report_pop[0]}),
    .pair_count        (west_count),
    .pair_data         (west_data),
    .pair_take         (west_take),
    .group_take        (west_take_groups)
  );

  pnr_report_pair #(
    .INPUT_STAGE       (1'b0)
  ) u_pair_east (
    .core_clk          (core_clk),
    .core_reset        (east_reset),
    .report_valid      ({report_valid[3], report_valid[1]}),
    .report_valid_next ({report_valid_next[3], report_valid_next[1]}),
    .report_data       ({report_data[3], report_data[1]}),
    .report_pop        ({report_pop[3], report_pop[1]}),
    .pair_count        (east_count),
    .pair_data         (east_data),
    .pair_take         (east_take),
    .group_take        (east_take_groups)
  );

  // READ-REPLY QUEUE

  logic [511:0] reply_slot [4];
  logic [1:0]   reply_write;
  logic [1:0]   reply_read;
  logic [2:0]   reply_count;
  logic [2:0]   reply_count_next;
  logic         reply_push;
  logic         reply_take;

  // The reply's valid bit is registered here from the one that the
  // registers form a cycle ahead, because the registers sit at the ingress
  // end of the spine and the bit enables every place of the queue.
  always_ff @(posedge core_clk) begin
    if (core_reset)
      reply_push <= 1'b0;
    else
      reply_push <= reply_valid_next;
  end

  reply_copy_agrees : assert property (@(posedge core_clk) disable iff (core_reset)
    reply_push == reply_valid);

  assign reply_count_next = reply_count + 3'(reply_push) - 3'(reply_take);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reply_write <= 2'd0;
      reply_read <= 2'd0;
      reply_count <= 3'd0;
    end else begin
      if (reply_push)
        reply_write <= reply_write + 2'd1;
      if (reply_take)
        reply_read <= reply_read + 2'd1;
      reply_count <= reply_count_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reply_push)
      reply_slot[reply_write] <= reply_data;
  end

  // Reads are accepted only against a free place, so a push never meets a full queue.
  reply_room : assert property (@(posedge core_clk) disable iff (core_reset)
    ~(reply_valid & (reply_count == 3'd4)));

  // OUTPUT BUFFER
  // Two beat registers take turns. The port shows the one at the head, and
  // m_axis_tready reaches only the head, the valid bits and the take flops.
  // Loads go to the tail, which is free at the start of the cycle, so no
  // load waits on the port.

  logic [511:0] beat [2];
  logic [1:0]   beat_valid;
  logic [1:0]   beat_is_report;
  logic         head;
  logic         tail;
  logic         transfer;
  logic         can_transfer;
  logic [1:0]   beat_valid_next;
  logic [1:0]   beat_valid_kept;  // valid bits at the next edge if the head stays
  logic [1:0]   beat_valid_sent;  // and if it leaves
  logic         tail_next;
  logic         room_next;

  assign can_transfer = beat_valid[head] & ~port_reset;
  assign transfer = can_transfer & m_axis_tready;

  // FINAL STAGE
  // The take for the next cycle is decided from registered state and held in
  // flops beside the beat registers, which it selects and enables. A pair
  // counts as ready only for reports it held at this edge, because its pushes
  // come from the banks and arrive too late to steer the choice.

  logic [1:0] load_at;       // beat register loaded in this cycle
  logic       prefer_east;   // pair stream taken next when both wait
  logic       reply_ready;
  logic       west_ready;
  logic       east_ready;
  logic       choose_reply;
  logic       choose_west;
  logic       choose_east;
  logic       choose_any;
  (* keep *) logic room_kept;
  (* keep *) logic room_sent;
  logic [511:0] issue_data;

  always_comb begin
    beat_valid_kept = beat_valid | load_at;
    beat_valid_sent = beat_valid_kept;
    if (can_transfer)
      beat_valid_sent[head] = 1'b0;
  end

  assign beat_valid_next = m_axis_tready ? beat_valid_sent : beat_valid_kept;
  assign tail_next = tail ^ (|load_at);

  // The port ready arrives late in the cycle. Room is formed for both of its
  // values, and keep stops synthesis from moving the ready back to the head
  // of that logic.
  assign room_kept = ~beat_valid_kept[tail_next];
  assign room_sent = ~beat_valid_sent[tail_next];
  assign room_next = m_axis_tready ? room_sent : room_kept;

  assign reply_ready = (reply_count_next != 3'd0);
  assign west_ready = (west_count > 2'(west_take));
  assign east_ready = (east_count > 2'(east_take));

  assign choose_reply = room_next & reply_ready;
  assign choose_west = room_next & ~reply_ready & west_ready & (~east_ready | ~prefer_east);
  assign choose_east = room_next & ~reply_ready & east_ready & (~west_ready | prefer_east);
  assign choose_any = choose_reply | choose_west | choose_east;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reply_take <= 1'b0;
      west_take <= 1'b0;
      east_take <= 1'b0;
      load_at <= 2'b00;
      prefer_east <= 1'b0;
    end else begin
      reply_take <= choose_reply;
      west_take <= choose_west;
      east_take <= choose_east;
      load_at <= {choose_any & tail_next, choose_any & ~tail_next};
      if (choose_west)
        prefer_east <= 1'b1;
      else if (choose_east)
        prefer_east <= 1'b0;
    end
  end

  // The pairs' groups get their own copies of the takes, so that the
  // buffer tree to the groups stays off the arbiters' paths.
  (* keep *) always_ff @(posedge core_clk) begin
    if (core_reset) begin
      west_take_groups <= 1'b0;
      east_take_groups <= 1'b0;
    end else begin
      west_take_groups <= choose_west;
      east_take_groups <= choose_east;
    end
  end

  // ISSUE SELECT
  // The wide select has its own flops, one pair for every quarter of the
  // word, placed among the beat registers. They hold the source that would
  // be taken if there is room, so the port ready never reaches them, and
  // the take flops are left to steer the pairs alone.
  for (genvar part = 0; part < 4; part++) begin : g_issue
    logic issue_reply;
    logic issue_east;

    (* keep *) always_ff @(posedge core_clk) begin
      issue_reply <= reply_ready;
      issue_east <= east_ready & (~west_ready | prefer_east);
    end

    always_comb begin
      if (issue_reply)
        issue_data[128*part +: 128] = reply_slot[reply_read][128*part +: 128];
      else if (issue_east)
        issue_data[128*part +: 128] = east_data[128*part +: 128];
      else
        issue_data[128*part +: 128] = west_data[128*part +: 128];
    end

    issue_matches_take : assert property (@(posedge core_clk) disable iff (core_reset)
      ~(|load_at) | ((issue_reply == reply_take) & (issue_reply | (issue_east == east_take))));
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      beat_valid <= 2'b00;
      tail <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
      tail <= tail_next;
    end
  end

  // Keep stops synthesis folding this head into a port copy, which would
  // then be placed with the valid bits instead of by its pins.
  (* keep *) always_ff @(posedge core_clk) begin
    if (core_reset)
      head <= 1'b0;
    else
      head <= head ^ transfer;
  end

  for (genvar place = 0; place < 2; place++) begin : g_beat
    always_ff @(posedge core_clk) begin
      if (load_at[place]) begin
        beat[place] <= issue_data;
        beat_is_report[place] <= ~reply_take;
      end
    end
  end

  one_take : assert property (@(posedge core_clk) disable iff (core_reset)
    $onehot0({reply_take, west_take, east_take}) && ((|load_at) == (reply_take | west_take | east_take)));

  load_into_free : assert property (@(posedge core_clk) disable iff (core_reset)
    ~(|(load_at & beat_valid)));

  // PORT
  // The port shows no beat while this stage's reset is asserted. That copy
  // of the reset rises with every other and falls with the last, so the
  // receiver never counts a transfer that the block drops.
  for (genvar part = 0; part < 64; part++) begin : g_port
    logic head_copy;

    // One copy of the head for every byte of the bus. A copy for a wider
    // group is pulled toward the ready pin, away from the ends of its group.
    (* keep *) always_ff @(posedge core_clk) begin
      if (core_reset)
        head_copy <= 1'b0;
      else
        head_copy <= head_copy ^ transfer;
    end

    assign m_axis_tdata[8*part +: 8] = head_copy ? beat[1][8*part +: 8] : beat[0][8*part +: 8];

    head_copies_agree : assert property (@(posedge core_clk) head_copy == head);
  end
  assign m_axis_tvalid = beat_valid[head] & ~port_reset;
  assign m_axis_tlast = beat_valid[head] & ~port_reset;

  // EVENTS

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reply_pop <= 1'b0;
      count_report <= 1'b0;
    end else begin
      reply_pop <= reply_take;
      count_report <= transfer & beat_is_report[head];
    end
  end

endmodule
