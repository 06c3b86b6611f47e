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
  input  logic [511:0]     reply_data,
  output logic             reply_pop,

  output logic             count_report,

  output logic [511:0]     m_axis_tdata,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast,
  input  logic             m_axis_tready
);

  localparam int PARTS = 16;
  localparam int WIDTH = 512 / PARTS;

  // PAIR STAGES

  logic [1:0]   west_count;
  logic [511:0] west_data;
  logic         west_pair_take;
  logic [1:0]   east_count;
  logic [511:0] east_data;
  logic         east_pair_take;

  pnr_report_pair u_pair_west (
    .core_clk          (core_clk),
    .core_reset        (west_reset),
    .report_valid      ({report_valid[2], report_valid[0]}),
    .report_valid_next ({report_valid_next[2], report_valid_next[0]}),
    .report_data       ({report_data[2], report_data[0]}),
    .report_pop        ({report_pop[2], report_pop[0]}),
    .pair_count        (west_count),
    .pair_data         (west_data),
    .pair_take         (west_pair_take)
  );

  pnr_report_pair u_pair_east (
    .core_clk          (core_clk),
    .core_reset        (east_reset),
    .report_valid      ({report_valid[3], report_valid[1]}),
    .report_valid_next ({report_valid_next[3], report_valid_next[1]}),
    .report_data       ({report_data[3], report_data[1]}),
    .report_pop        ({report_pop[3], report_pop[1]}),
    .pair_count        (east_count),
    .pair_data         (east_data),
    .pair_take         (east_pair_take)
  );

  // READ-REPLY QUEUE

  logic [511:0] reply_slot [4];
  logic [1:0]   reply_write;
  logic [1:0]   reply_read;
  logic [1:0]   reply_read_next;
  logic [2:0]   reply_count;
  logic [2:0]   reply_count_next;
  logic         reply_push;
  logic         reply_take;

  assign reply_push = reply_valid;
  assign reply_count_next = reply_count + 3'(reply_push) - 3'(reply_take);
  assign reply_read_next = reply_read + 2'(reply_take);

  // The read position has copies by the data, and keep holds this one apart.
  (* keep *) always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reply_write <= 2'd0;
      reply_read <= 2'd0;
      reply_count <= 3'd0;
    end else begin
      if (reply_push)
        reply_write <= reply_write + 2'd1;
      reply_read <= reply_read_next;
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
  // The output register drives the port from beside the pins. A load goes to
  // it when it is empty or its beat moves, and to the skid register behind it
  // otherwise. m_axis_tready reaches only the output register's enable, the
  // valid bits and the take flops.

  logic       load;           // a take is loaded at the end of this cycle
  logic       out_valid;
  logic       skid_valid;
  logic       out_is_report;
  logic       skid_is_report;
  logic       port_valid;     // copy of out_valid for the port pins
  logic       ready;          // the port takes a shown beat at this edge
  logic       transfer;
  logic       out_open;
  logic       out_valid_next;
  logic       skid_valid_next;
  logic       room_next;

  // The take of a cycle is loaded at its end, so it only needs the skid
  // register to be free at its start.
  assign ready = m_axis_tready & ~port_reset;
  assign transfer = out_valid & ready;
  assign out_open = ~out_valid | transfer;
  assign out_valid_next = (out_valid & ~transfer) | skid_valid | load;
  assign skid_valid_next = out_valid & (transfer ? (skid_valid & load) : (skid_valid | load));
  assign room_next = ~skid_valid_next;

  // FINAL STAGE
  // The take for the next cycle is decided from registered state. A pair
  // counts as ready only for reports it held at this edge, because its
  // pushes come from the banks and arrive too late to steer the choice.

  logic       west_take;
  logic       east_take;
  logic       prefer_east;     // pair stream taken next when both wait
  logic       reply_ready;
  logic       west_ready;
  logic       east_ready;
  logic       want_east;
  logic       want_west;
  logic       want_any;
  logic       choose_reply;
  logic       choose_west;
  logic       choose_east;
  logic       choose_any;

  assign reply_ready = (reply_count_next != 3'd0);
  assign west_ready = (west_count > 2'(west_take));
  assign east_ready = (east_count > 2'(east_take));
  assign want_east = ~reply_ready & east_ready & (~west_ready | prefer_east);
  assign want_west = ~reply_ready & west_ready & (~east_ready | ~prefer_east);

  assign choose_reply = room_next & reply_ready;
  assign choose_west = room_next & want_west;
  assign choose_east = room_next & want_east;
  assign want_any = reply_ready | want_west | want_east;
  assign choose_any = room_next & want_any;

  // keep holds these apart from their equal copies below.
  (* keep *) always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reply_take <= 1'b0;
      west_take <= 1'b0;
      east_take <= 1'b0;
      load <= 1'b0;
      prefer_east <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      reply_take <= choose_reply;
      west_take <= choose_west;
      east_take <= choose_east;
      load <= choose_any;
      if (choose_west)
        prefer_east <= 1'b1;
      else if (choose_east)
        prefer_east <= 1'b0;
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // The pops of the pairs and the port valid have copies of their own, so
  // that each can sit toward the logic it drives.
  (* keep *) always_ff @(posedge core_clk) begin
    if (core_reset) begin
      west_pair_take <= 1'b0;
      east_pair_take <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      west_pair_take <= choose_west;
      east_pair_take <= choose_east;
      port_valid <= out_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load)
      skid_is_report <= ~reply_take;
    if (out_open)
      out_is_report <= skid_valid ? skid_is_report : ~reply_take;
  end

  one_take : assert property (@(posedge core_clk) disable iff (core_reset)
    $onehot0({reply_take, west_take, east_take}) && (load == (reply_take | west_take | east_take)));

  load_into_free : assert property (@(posedge core_clk) disable iff (core_reset)
    ~(load & skid_valid & ~transfer) & (out_valid | ~skid_valid));

  copies_equal : assert property (@(posedge core_clk) disable iff (core_reset)
    (west_pair_take == west_take) & (east_pair_take == east_take) & (port_valid == out_valid));

  // DATA
  // Every 32 bits have their own copies of the selects and enables, placed
  // among the beat flops. Each copy of the valid bits follows the port by
  // itself, so m_axis_tready reaches these flops through local logic only.
  // The issue select is decided without the room, because without a load
  // nothing behind it becomes valid.

  logic [511:0] out_beat;
  logic [511:0] skid_beat;

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic             select_reply;
    logic             select_east;
    logic             skid_load;
    logic             from_skid;
    logic             out_full;
    logic [1:0]       read_place;
    logic             from_skid_next;
    logic             out_full_next;
    logic [WIDTH-1:0] issue_data;

    assign from_skid_next = out_full & (ready ? (from_skid & skid_load) : (from_skid | skid_load));
    assign out_full_next = (out_full & ~ready) | from_skid | skid_load;

    (* keep *) always_ff @(posedge core_clk) begin
      if (core_reset) begin
        select_reply <= 1'b0;
        select_east <= 1'b0;
        skid_load <= 1'b0;
        from_skid <= 1'b0;
        out_full <= 1'b0;
        read_place <= 2'd0;
      end else begin
        select_reply <= reply_ready;
        select_east <= want_east;
        skid_load <= want_any & ~from_skid_next;
        from_skid <= from_skid_next;
        out_full <= out_full_next;
        read_place <= reply_read_next;
      end
    end

    always_comb begin
      if (select_reply)
        issue_data = reply_slot[read_place][WIDTH*part +: WIDTH];
      else if (select_east)
        issue_data = east_data[WIDTH*part +: WIDTH];
      else
        issue_data = west_data[WIDTH*part +: WIDTH];
    end

    always_ff @(posedge core_clk) begin
      if (skid_load)
        skid_beat[WIDTH*part +: WIDTH] <= issue_data;
    end

    always_ff @(posedge core_clk) begin
      if (~out_full | ready) begin
        if (from_skid)
          out_beat[WIDTH*part +: WIDTH] <= skid_beat[WIDTH*part +: WIDTH];
        else
          out_beat[WIDTH*part +: WIDTH] <= issue_data;
      end
    end

    part_copies_agree : assert property (@(posedge core_clk) disable iff (core_reset)
      (skid_load == load) & (from_skid == skid_valid) & (out_full == out_valid)
      & (read_place == reply_read)
      & (~load | ((select_reply == reply_take) & (select_east == east_take))));
  end

  // PORT
  // The port shows no beat while this stage's reset is asserted. That copy
  // of the reset rises with every other and falls with the last, so the
  // receiver never counts a transfer that the block drops.
  assign m_axis_tdata = out_beat;
  assign m_axis_tvalid = port_valid & ~port_reset;
  assign m_axis_tlast = port_valid & ~port_reset;

  // EVENTS

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reply_pop <= 1'b0;
      count_report <= 1'b0;
    end else begin
      reply_pop <= reply_take;
      count_report <= transfer & out_is_report;
    end
  end

endmodule
