// Ingress normalizer: west port, frame decode, rescaling and the input FIFO.
module pnr_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,  // the gate of s_axis_tready alone

  // West port
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] s_axis_tdata,  // bytes 24 to 63 carry no field
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // Frames to the sequence checker
  output logic         frame_valid,
  input  logic         frame_ready,
  output logic [63:0]  frame_key,
  output logic [2:0]   frame_hop,
  output logic [55:0]  frame_record,
  output logic         frame_end,
  output logic         frame_drop,

  // Configuration
  output logic         config_write,
  output logic         config_read,
  output logic [15:0]  config_address,
  output logic [31:0]  config_data,
  input  logic [20:0]  a_latency_scale,
  input  logic [20:0]  a_qdepth_scale,
  input  logic [20:0]  b_latency_scale,
  input  logic [20:0]  b_qdepth_scale,
  input  logic         reply_pop,

  // Events
  output logic         count_postcard,
  output logic         count_drop,
  output logic         count_malformed,
  output logic         count_hop_range,

  input  logic [4:0]   init_done
);

  localparam int FIFO_DEPTH  = 12;
  localparam int REPLY_DEPTH = 4;

  // PORT REGISTER
  /* verilator lint_off UNUSEDSIGNAL */
  logic [191:0] port_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         port_last;
  logic         port_tvalid;
  logic         port_tready;

  // These flops take no reset, so the port stays free of logic. The port's
  // ready is gated low in reset, and a beat taken at the edge where reset
  // begins is cleared with the rest of the pipeline.
  always_ff @(posedge clk) begin
    port_data   <= s_axis_tdata[191:0];
    port_last   <= s_axis_tlast;
    port_tvalid <= s_axis_tvalid;
    port_tready <= s_axis_tready;
  end

  logic beat;

  assign beat = port_tvalid & port_tready;

  // RETIMING REGISTER
  // The port flops sit at the pins, so the beat gets a cycle to cross to the
  // decode. The read code is compared here for the reply credit.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [191:0] retime_data;  // [14:12] reserved in layout B
  /* verilator lint_on UNUSEDSIGNAL */
  logic         retime_last;
  logic         retime_valid;
  logic         retime_read_code;

  always_ff @(posedge clk) begin
    if (reset) begin
      retime_valid <= 1'b0;
    end else begin
      retime_valid <= beat;
    end
  end

  always_ff @(posedge clk) begin
    retime_data      <= port_data;
    retime_last      <= port_last;
    retime_read_code <= port_data[7:0] == 8'h32;
  end

  // The layout bit selects about 200 field bits, and the latency rescaler
  // sits far from the decode. Each group of fields takes its own copy, so
  // the rescaler operands do not wait behind the fanout of the others.
  localparam int LAYOUT_KEY     = 0;
  localparam int LAYOUT_FIELDS  = 1;
  localparam int LAYOUT_LATENCY = 2;
  localparam int LAYOUT_QDEPTH  = 3;

  logic [3:0] retime_layout_b;

  for (genvar copy = 0; copy < 4; copy++) begin : g_layout
    (* keep *) always_ff @(posedge clk) begin
      retime_layout_b[copy] <= port_data[1];
    end
  end

  // DECODE
  logic [7:0]  code;
  logic        is_postcard;
  logic        is_drop;
  logic        is_write;
  logic        is_read;
  logic [7:0]  hop_index;
  logic        hop_in_range;
  logic        last_hop;
  logic [31:0] flow;
  logic [31:0] sequence_number;
  logic [15:0] switch_id;
  logic [7:0]  egress_port;
  logic [31:0] latency_raw;
  logic [31:0] qdepth_raw;

  always_comb begin
    code        = retime_data[7:0];
    is_postcard = code == 8'h11 || code == 8'h12;
    is_drop     = code == 8'h21 || code == 8'h22;
    is_write    = code == 8'h31;
    is_read     = retime_read_code;

    if (retime_layout_b[LAYOUT_FIELDS]) begin
      hop_index   = {4'b0, retime_data[11:8]};
      last_hop    = retime_data[15];
      switch_id   = retime_data[31:16];
      egress_port = retime_data[103:96];
    end else begin
      hop_index   = retime_data[23:16];
      last_hop    = retime_data[8];
      switch_id   = retime_data[111:96];
      egress_port = retime_data[119:112];
    end

    if (retime_layout_b[LAYOUT_KEY]) begin
      sequence_number = retime_data[63:32];
      flow            = retime_data[95:64];
    end else begin
      flow            = retime_data[63:32];
      sequence_number = retime_data[95:64];
    end

    if (retime_layout_b[LAYOUT_LATENCY]) begin
      latency_raw = {8'b0, retime_data[127:104]};
    end else begin
      latency_raw = retime_data[159:128];
    end

    if (retime_layout_b[LAYOUT_QDEPTH]) begin
      qdepth_raw = {16'b0, retime_data[143:128]};
    end else begin
      qdepth_raw = retime_data[191:160];
    end

    hop_in_range = hop_index <= 8'd5;
  end

  logic take_frame;
  logic take_read;
  logic hop_out_of_range;
  logic malformed;

  always_comb begin
    take_frame       = retime_valid & retime_last & (is_postcard | is_drop) & hop_in_range;
    take_read        = retime_valid & retime_last & is_read;
    hop_out_of_range = retime_valid & retime_last & (is_postcard | is_drop) & ~hop_in_range;
    malformed        = retime_valid & ~(retime_last & (is_postcard | is_drop | is_write | is_read));
  end

  // DECODE REGISTER
  logic        decode_valid;
  logic        decode_refund;  // a beat that needs no FIFO place
  logic [92:0] decode_fields;  // drop, end, hop, egress port, switch, key
  logic [3:0]  decode_scale_write;  // a write to each scale register, in address order

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_valid    <= 1'b0;
      decode_refund   <= 1'b0;
      config_write    <= 1'b0;
      config_read     <= 1'b0;
      count_postcard  <= 1'b0;
      count_drop      <= 1'b0;
      count_malformed <= 1'b0;
      count_hop_range <= 1'b0;
      decode_scale_write <= '0;
    end else begin
      decode_valid    <= take_frame;
      decode_refund   <= retime_valid & ~take_frame;
      config_write    <= retime_valid & retime_last & is_write;
      config_read     <= take_read;
      count_postcard  <= take_frame & is_postcard;
      count_drop      <= take_frame & is_drop;
      count_malformed <= malformed;
      count_hop_range <= hop_out_of_range;
      for (int k = 0; k < 4; k++) begin
        decode_scale_write[k] <= retime_valid & retime_last & is_write & (retime_data[31:16] == 16'(16'h0008 + 4 * k));
      end
    end
  end

  always_ff @(posedge clk) begin
    decode_fields   <= {is_drop, is_drop | last_hop, hop_index[2:0], egress_port, switch_id,
                        sequence_number, flow};
    config_address  <= retime_data[31:16];
    config_data     <= retime_data[63:32];
  end

  // FIFO RESET
  // The unit's reset copy sits with the port registers at the west edge, so
  // the FIFO control takes two registered copies of its own, one for the
  // write side and one for the read side. keep stops synthesis from merging
  // them.
  logic fifo_write_reset;
  logic fifo_read_reset;

  (* keep *) always_ff @(posedge clk) begin
    fifo_write_reset <= reset;
  end

  (* keep *) always_ff @(posedge clk) begin
    fifo_read_reset <= reset;
  end

  // RESCALE
  // A configuration write in the decode register reaches the CSR register
  // only at the next edge, so its data is forwarded to the frame right
  // behind it.
  logic [20:0] a_latency_current;
  logic [20:0] a_qdepth_current;
  logic [20:0] b_latency_current;
  logic [20:0] b_qdepth_current;

  always_comb begin
    a_latency_current = decode_scale_write[0] ? config_data[20:0] : a_latency_scale;
    a_qdepth_current  = decode_scale_write[1] ? config_data[20:0] : a_qdepth_scale;
    b_latency_current = decode_scale_write[2] ? config_data[20:0] : b_latency_scale;
    b_qdepth_current  = decode_scale_write[3] ? config_data[20:0] : b_qdepth_scale;
  end

  // The rescalers are placed well inside the spine, far from the layout
  // copies at the port. Each operand is therefore selected and registered
  // here, and the rescaler takes it a cycle later with the whole cycle
  // for the wire.
  logic [31:0] latency_operand_raw;
  logic [20:0] latency_operand_scale;
  logic [31:0] qdepth_operand_raw;
  logic [20:0] qdepth_operand_scale;

  always_ff @(posedge clk) begin
    latency_operand_raw   <= latency_raw;
    latency_operand_scale <= retime_layout_b[LAYOUT_LATENCY] ? b_latency_current : a_latency_current;
    qdepth_operand_raw    <= qdepth_raw;
    qdepth_operand_scale  <= retime_layout_b[LAYOUT_QDEPTH] ? b_qdepth_current : a_qdepth_current;
  end

  logic [19:0] latency;
  logic [11:0] qdepth;

  pnr_ingress_scale #(.WIDTH(20)) u_latency_scale (
    .clk   (clk),
    .raw   (latency_operand_raw),
    .scale (latency_operand_scale),
    .value (latency)
  );

  pnr_ingress_scale #(.WIDTH(12)) u_qdepth_scale (
    .clk   (clk),
    .raw   (qdepth_operand_raw),
    .scale (qdepth_operand_scale),
    .value (qdepth)
  );

  logic [6:0] scale_valid;  // one bit per rescaler stage

  // keep stops the read groups' copies of the last bit from absorbing it.
  (* keep *) always_ff @(posedge clk) begin
    if (fifo_write_reset) begin
      scale_valid <= '0;
    end else begin
      scale_valid <= {scale_valid[5:0], decode_valid};
    end
  end

  // INPUT FIFO
  // A frame's entry is opened from the decode register with the fields that
  // need no scaling, and completed seven cycles later by the rescalers. The
  // ready credit has already promised the entry, so it is free when opened.
  logic [FIFO_DEPTH-1:0][92:0] fifo_fields;
  logic [FIFO_DEPTH-1:0][31:0] fifo_scaled;  // queue depth, latency
  logic [FIFO_DEPTH-1:0]       fifo_open_pointer;
  logic [FIFO_DEPTH-1:0]       fifo_open_pointer_next;
  logic [FIFO_DEPTH-1:0]       fifo_open_load;  // decode_valid, decoded for each entry
  logic [FIFO_DEPTH-1:0]       fifo_write_pointer;

  // The load is decoded from the retiming register at the edge that loads
  // the decode register, so decode_valid does not cross to the FIFO.
  always_comb begin
    fifo_open_pointer_next = fifo_open_pointer;
    if (decode_valid) begin
      fifo_open_pointer_next = {fifo_open_pointer[FIFO_DEPTH-2:0], fifo_open_pointer[FIFO_DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write_reset) begin
      fifo_open_load <= '0;
    end else begin
      fifo_open_load <= fifo_open_pointer_next & {FIFO_DEPTH{take_frame}};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (fifo_open_load[i]) begin
        fifo_fields[i] <= decode_fields;
      end
      if (scale_valid[6] && fifo_write_pointer[i]) begin
        fifo_scaled[i] <= {qdepth, latency};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write_reset) begin
      fifo_open_pointer  <= FIFO_DEPTH'(1);
      fifo_write_pointer <= FIFO_DEPTH'(1);
    end else begin
      fifo_open_pointer <= fifo_open_pointer_next;
      if (scale_valid[6]) begin
        fifo_write_pointer <= {fifo_write_pointer[FIFO_DEPTH-2:0], fifo_write_pointer[FIFO_DEPTH-1]};
      end
    end
  end

  // FIFO READ
  // The entry bits are placed by bit, each bit's twelve places together, and
  // the bits spread over the west of the spine. The read is therefore
  // controlled per group of eight bits. Each group has its own copy of the
  // one-hot read pointer and of the state that decides a read, so each
  // pointer flop drives eight AND terms placed together, and the read and
  // load enables of a group are formed beside it.
  localparam int FIELD_GROUPS  = 12;  // fields [92:0], eight bits a group
  localparam int SCALED_GROUPS = 4;   // scaled fields [31:0]
  localparam int GROUPS        = FIELD_GROUPS + SCALED_GROUPS;

  // Group of each bit of the head word
  function automatic int group_of(int bit_index);
    if (bit_index < 88) begin
      return bit_index / 8;
    end
    if (bit_index < 120) begin
      return FIELD_GROUPS + (bit_index - 88) / 8;
    end
    return FIELD_GROUPS - 1;
  endfunction

  logic [3:0] fifo_count;  // completed entries
  logic [3:0] fifo_count_next;
  logic       fifo_waiting;
  logic       fifo_read;

  logic         output_head_valid;
  logic [124:0] output_head_frame;  // drop, end, hop, record, key
  logic         skid_valid;
  logic [124:0] skid_frame;
  logic         output_valid;
  logic [124:0] output_frame;
  logic         output_load;
  logic         head_move;
  logic         head_load;

  // Copies per group
  logic [GROUPS-1:0][FIFO_DEPTH-1:0] group_read_pointer;
  logic [GROUPS-1:0]                 group_head_valid;  // output_head_valid
  logic [GROUPS-1:0]                 group_skid_valid;  // skid_valid
  logic [GROUPS-1:0]                 group_waiting;     // fifo_waiting
  logic [GROUPS-1:0]                 group_complete;    // scale_valid[6]
  logic [GROUPS-1:0]                 group_reset;       // fifo_write_reset, one per group
  logic [GROUPS-1:0]                 group_head_load;
  logic [GROUPS-1:0]                 group_read;

  logic [92:0]  head_fields;
  logic [31:0]  head_scaled;
  logic [31:0]  scaled_now;  // the rescalers' outputs
  logic [124:0] head_word;

  assign scaled_now = {qdepth, latency};

  always_comb begin
    head_fields = '0;
    head_scaled = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      for (int b = 0; b < 93; b++) begin
        head_fields[b] = head_fields[b] | (fifo_fields[i][b] & group_read_pointer[b / 8][i]);
      end
      for (int b = 0; b < 32; b++) begin
        head_scaled[b] = head_scaled[b] | (fifo_scaled[i][b] & group_read_pointer[FIELD_GROUPS + b / 8][i]);
      end
    end

    // With no complete entry waiting, the frame being completed moves to
    // the head at once with its scaled fields taken from the rescalers. Its
    // FIFO write still happens and is never read.
    for (int b = 0; b < 32; b++) begin
      if (!group_waiting[FIELD_GROUPS + b / 8]) begin
        head_scaled[b] = scaled_now[b];
      end
    end

    head_word = {head_fields[92:88], head_scaled, head_fields[87:0]};
  end

  // The checker's ready comes from the middle of the spine, so it reaches
  // only the output register and the valid bits of the output and skid
  // registers. The head moves on whenever the skid register is empty, and a
  // frame that the output register cannot take waits there.
  always_comb begin
    output_load = ~output_valid | frame_ready;
    head_move   = output_head_valid & ~skid_valid;
    head_load   = ~output_head_valid | ~skid_valid;
    fifo_read   = (fifo_waiting | scale_valid[6]) & head_load;
    for (int g = 0; g < GROUPS; g++) begin
      group_head_load[g] = ~group_head_valid[g] | ~group_skid_valid[g];
      group_read[g]      = (group_waiting[g] | group_complete[g]) & group_head_load[g];
    end
  end

  assign fifo_count_next = fifo_count + 4'(scale_valid[6]) - 4'(fifo_read);

  // keep holds these apart from the group copies below, which would
  // otherwise absorb them and take their loads.
  (* keep *) always_ff @(posedge clk) begin
    if (fifo_read_reset) begin
      fifo_count        <= '0;
      fifo_waiting      <= 1'b0;
      output_head_valid <= 1'b0;
      skid_valid        <= 1'b0;
      output_valid      <= 1'b0;
    end else begin
      fifo_count        <= fifo_count_next;
      fifo_waiting      <= fifo_count_next != 4'd0;
      output_head_valid <= fifo_read | (output_head_valid & ~head_move);
      skid_valid        <= ~output_load & (skid_valid | output_head_valid);
      if (output_load) begin
        output_valid <= skid_valid | output_head_valid;
      end
    end
  end

  // Each group has a block of its own, since keep on one block does not
  // stop synthesis from merging equal bits within it.
  for (genvar group = 0; group < GROUPS; group++) begin : g_read_group
    (* keep *) always_ff @(posedge clk) begin
      if (fifo_read_reset) begin
        group_read_pointer[group] <= FIFO_DEPTH'(1);
        group_head_valid[group]   <= 1'b0;
        group_skid_valid[group]   <= 1'b0;
        group_waiting[group]      <= 1'b0;
      end else begin
        if (group_read[group]) begin
          group_read_pointer[group] <= {group_read_pointer[group][FIFO_DEPTH-2:0], group_read_pointer[group][FIFO_DEPTH-1]};
        end
        group_head_valid[group] <= fifo_read | (output_head_valid & ~head_move);
        group_skid_valid[group] <= ~output_load & (skid_valid | output_head_valid);
        group_waiting[group]    <= fifo_count_next != 4'd0;
      end
    end

    // A shared reset copy leaves synthesis one gate for the sixteen equal
    // complete bits, and its output then spans the groups. Each group
    // therefore has a reset copy of its own, so each gate sits by its flop.
    (* keep *) always_ff @(posedge clk) begin
      group_reset[group] <= reset;
    end

    (* keep *) always_ff @(posedge clk) begin
      if (group_reset[group]) begin
        group_complete[group] <= 1'b0;
      end else begin
        group_complete[group] <= scale_valid[5];
      end
    end
  end

  // HEAD, SKID AND OUTPUT REGISTERS
  // The data registers load at every edge where they are free or moving, so
  // the FIFO count stays out of their enables. A word loaded with its valid
  // bit clear is never used.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 125; b++) begin
      if (group_head_load[group_of(b)]) begin
        output_head_frame[b] <= head_word[b];
      end
      if (!group_skid_valid[group_of(b)]) begin
        skid_frame[b] <= output_head_frame[b];
      end
      if (output_load) begin
        output_frame[b] <= group_skid_valid[group_of(b)] ? skid_frame[b] : output_head_frame[b];
      end
    end
  end

  always_comb begin
    frame_valid = output_valid;
    {frame_drop, frame_end, frame_hop, frame_record, frame_key} = output_frame;
  end

  // READY
  // Each counter holds the places neither used nor promised. Every cycle
  // with ready high promises one place of each kind, since a beat may move
  // at its edge. A place comes back when the port shows no beat, when the
  // beat turns out to need none, or when it is freed. Every input here is a
  // register, so ready can sit at the port. The FIFO return is registered,
  // which makes its loop twelve cycles and is why the FIFO has twelve places.
  logic [3:0] fifo_free;
  logic [2:0] reply_free;
  logic       ready;

  // Both come across the die, from the report assembler and the banks, so
  // they are captured here first. The reply pop comes from the east edge and
  // takes two registers on its way. A credit returned late is safe.
  logic       reply_carried;
  logic       reply_returned;
  logic [4:0] initialized;

  always_ff @(posedge clk) begin
    if (reset) begin
      reply_carried  <= 1'b0;
      reply_returned <= 1'b0;
      initialized    <= '0;
    end else begin
      reply_carried  <= reply_pop;
      reply_returned <= reply_carried;
      initialized    <= init_done;
    end
  end

  logic [1:0] fifo_returns;

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_returns <= '0;
    end else begin
      fifo_returns <= 2'(decode_refund) + 2'(fifo_read);
    end
  end

  logic       no_beat;
  logic       reply_refund;
  logic [3:0] fifo_free_next;
  logic [2:0] reply_free_next;

  always_comb begin
    no_beat         = port_tready & ~port_tvalid;
    reply_refund    = retime_valid & ~(retime_last & retime_read_code);
    fifo_free_next  = fifo_free - 4'(ready) + 4'(no_beat) + 4'(fifo_returns);
    reply_free_next = reply_free - 3'(ready) + 3'(no_beat) + 3'(reply_refund) + 3'(reply_returned);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_free  <= 4'(FIFO_DEPTH);
      reply_free <= 3'(REPLY_DEPTH);
      ready      <= 1'b0;
    end else begin
      fifo_free  <= fifo_free_next;
      reply_free <= reply_free_next;
      ready      <= fifo_free_next != 4'd0 && reply_free_next != 3'd0 && &initialized;
    end
  end

  // The reset register gates the port itself: the ready register can only
  // clear an edge after reset is seen, and no beat may move at that edge.
  assign s_axis_tready = ready & ~port_reset;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset && !fifo_write_reset && !fifo_read_reset) begin
      assert (!(scale_valid[6] && fifo_count == 4'(FIFO_DEPTH)));
      assert (fifo_free <= 4'(FIFO_DEPTH) && reply_free <= 3'(REPLY_DEPTH));
      assert (!(ready && (fifo_free == 4'd0 || reply_free == 3'd0)));
      assert ($onehot0(fifo_open_pointer) && $onehot0(fifo_write_pointer) && $onehot0(group_read_pointer[0]));
      assert (group_read_pointer == {GROUPS{group_read_pointer[0]}});
      assert (group_head_valid == {GROUPS{output_head_valid}} && group_skid_valid == {GROUPS{skid_valid}});
      assert (group_waiting == {GROUPS{fifo_waiting}} && group_complete == {GROUPS{scale_valid[6]}});
      assert (fifo_waiting == (fifo_count != 4'd0));
      assert (!(skid_valid && !output_valid));
      assert (fifo_open_load == (fifo_open_pointer & {FIFO_DEPTH{decode_valid}}));
    end
  end

endmodule
