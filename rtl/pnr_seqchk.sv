// Flow sequence checker: last sequence per flow slot, checked in arrival order.
module pnr_seqchk (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,

  // Frames from ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_key,
  input  logic [2:0]   in_hop,
  input  logic [55:0]  in_record,
  input  logic         in_end,
  input  logic         in_drop,

  // Checked frames to the dispatcher, sent against its input credits
  output logic         frame_valid,
  input  logic         frame_credit,
  output logic [63:0]  frame_key,
  output logic [2:0]   frame_hop,
  output logic [55:0]  frame_record,
  output logic         frame_end,
  output logic         frame_drop,
  output logic [12:0]  frame_seq,  // checked [12], kind [11:10], missing [9:0]

  output logic         count_reordered,
  output logic         count_missing,
  output logic         init_done
);

  localparam int MACROS       = 4;
  localparam int BUFFER_DEPTH = 6;
  localparam int OUTPUT_DEPTH = 6;  // four stages, one frame leaving, one issuing
  localparam int LINK_CREDITS = 2;  // input places of the dispatcher
  localparam int GROUPS       = 4;  // bit groups of the slot word, each with its own selects

  // Lowest bit of each group of the 55-bit slot word
  localparam int GROUP_LOW [GROUPS+1] = '{0, 14, 28, 41, 55};

  localparam logic [1:0] KIND_NEW       = 2'd0;
  localparam logic [1:0] KIND_IN_ORDER  = 2'd1;
  localparam logic [1:0] KIND_MISSING   = 2'd2;
  localparam logic [1:0] KIND_REORDERED = 2'd3;

  // A slot word is valid [54], tag flow[31:10] in [53:32], last sequence in
  // [31:0]. The write buffer keeps [53:0] and writes the valid bit as one.
  typedef logic [53:0] word_t;
  typedef logic [124:0] frame_t;  // drop, end, hop, record, key

  // RESETS
  // Second level of the reset tree. The registers are equal, and each clears
  // one part of the checker, so none of them drives across the unit.
  logic              reset_issue;     // spare, head and sweep
  logic              reset_pipeline;  // pin to result stage, counts
  logic              reset_output;    // output FIFO and link credits
  logic [MACROS-1:0] reset_slot;      // buffer, drain and pins of one macro

  (* keep *) always_ff @(posedge clk) reset_issue <= reset;
  (* keep *) always_ff @(posedge clk) reset_pipeline <= reset;
  (* keep *) always_ff @(posedge clk) reset_output <= reset;

  for (genvar m = 0; m < MACROS; m++) begin : g_reset_slot
    (* keep *) always_ff @(posedge clk) reset_slot[m] <= reset;
  end

  // INPUT SPARE
  // in_ready comes from this register, not from the issue decision. A frame
  // offered while the head is held waits here, and the head takes it first.
  logic              spare_valid;
  logic              spare_check;
  frame_t            spare_frame;
  logic [9:0]        spare_slot;
  logic [MACROS-1:0] spare_select;
  frame_t            in_frame;
  logic [9:0]        in_slot;
  logic              in_check;
  logic [MACROS-1:0] in_select;
  logic              head_valid;
  logic              head_load;

  always_comb begin
    in_frame = {in_drop, in_end, in_hop, in_record, in_key};
    in_slot  = in_key[9:0] ^ in_key[19:10] ^ in_key[29:20];
    in_check = in_hop == 3'd0;
    for (int m = 0; m < MACROS; m++) begin
      in_select[m] = in_slot[1:0] == 2'(m);
    end
  end

  assign in_ready = ~spare_valid;

  always_ff @(posedge clk) begin
    if (reset_issue) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= ~head_load & (spare_valid | in_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_check  <= in_check;
      spare_frame  <= in_frame;
      spare_slot   <= in_slot;
      spare_select <= in_select;
    end
  end

  // HEAD
  logic              head_check;
  frame_t            head_frame;
  logic [9:0]        head_slot;
  logic [MACROS-1:0] head_select;  // macro of the slot, one-hot
  logic              head_issue;
  logic              head_read;

  assign head_load = ~head_valid | head_issue;

  always_ff @(posedge clk) begin
    if (reset_issue) begin
      head_valid <= 1'b0;
      head_check <= 1'b0;
    end else if (head_load) begin
      head_valid <= spare_valid | in_valid;
      head_check <= spare_valid ? spare_check : in_valid & in_check;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_frame  <= spare_valid ? spare_frame : in_frame;
      head_slot   <= spare_valid ? spare_slot : in_slot;
      head_select <= spare_valid ? spare_select : in_select;
    end
  end

  // Head copies
  // Every macro keeps its own copy of the head's control and address, loaded
  // by its own copy of the issue decision, so its read, address compares and
  // reservation start at flops beside it. keep stops synthesis from merging
  // the copies with the head register. The spare has a copy per macro as
  // well, because its valid bit steers the load of all four.
  logic [MACROS-1:0]             local_spare_valid;
  logic [MACROS-1:0]             local_spare_check;
  logic [MACROS-1:0][MACROS-1:0] local_spare_select;
  logic [MACROS-1:0][7:0]        local_spare_address;
  logic [MACROS-1:0]             local_valid;
  logic [MACROS-1:0]             local_check;
  logic [MACROS-1:0][MACROS-1:0] local_select;
  logic [MACROS-1:0][7:0]        local_address;
  logic [MACROS-1:0]             local_issue;
  logic [MACROS-1:0]             local_load;

  for (genvar m = 0; m < MACROS; m++) begin : g_local_spare
    (* keep *) always_ff @(posedge clk) begin
      if (reset_slot[m]) begin
        local_spare_valid[m] <= 1'b0;
      end else begin
        local_spare_valid[m] <= ~local_load[m] & (local_spare_valid[m] | in_valid);
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (!local_spare_valid[m]) begin
        local_spare_check[m]   <= in_check;
        local_spare_select[m]  <= in_select;
        local_spare_address[m] <= in_slot[9:2];
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (reset_slot[m]) begin
        local_valid[m] <= 1'b0;
        local_check[m] <= 1'b0;
      end else if (local_load[m]) begin
        local_valid[m] <= local_spare_valid[m] | in_valid;
        local_check[m] <= local_spare_valid[m] ? local_spare_check[m] : in_valid & in_check;
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (local_load[m]) begin
        local_select[m]  <= local_spare_valid[m] ? local_spare_select[m] : in_select;
        local_address[m] <= local_spare_valid[m] ? local_spare_address[m] : in_slot[9:2];
      end
    end
  end

  // WRITE BUFFER STATE
  logic [MACROS-1:0][BUFFER_DEPTH-1:0]       entry_valid;
  logic [MACROS-1:0][BUFFER_DEPTH-1:0]       entry_filled;
  logic [MACROS-1:0][BUFFER_DEPTH-1:0]       entry_latest;  // newest entry of its address
  logic [MACROS-1:0][BUFFER_DEPTH-1:0][7:0]  entry_address;
  logic [MACROS-1:0][BUFFER_DEPTH-1:0][53:0] entry_word;
  logic [MACROS-1:0][BUFFER_DEPTH-1:0]       buffer_head;   // one-hot
  logic [MACROS-1:0][BUFFER_DEPTH-1:0]       drain_select;  // copy of buffer_head for the word and address
  logic [MACROS-1:0][BUFFER_DEPTH-1:0]       buffer_tail;   // one-hot
  logic [MACROS-1:0][BUFFER_DEPTH-1:0]       buffer_level;  // thermometer count of valid entries
  logic [MACROS-1:0]                         buffer_full;

  // ISSUE
  // The room flags are registered, so the issue decision that loads the
  // head register and the ingress output register is a few gates deep.
  // Each macro's read is decided from flops beside that macro (its copies of
  // the head and of the issue room, and its own full flag), so the macro
  // pins and the buffer never wait on the issue of the whole head.
  logic [1:0]              head_macro;
  logic                    output_room;
  logic [MACROS-1:0]       read_room;  // copies of output_room & ~init_active
  logic                    init_active;
  logic                    issue_open;
  logic [MACROS-1:0][BUFFER_DEPTH-1:0] address_match;
  logic [MACROS-1:0][BUFFER_DEPTH-1:0] forward_match;
  logic [MACROS-1:0]       macro_read;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      buffer_full[m] = buffer_level[m][BUFFER_DEPTH-1];
    end
    head_macro = head_slot[1:0];
    issue_open = head_valid & ~init_active & output_room;
    head_issue = issue_open & (~head_check | ~|(head_select & buffer_full));
    head_read  = head_issue & head_check;
    for (int m = 0; m < MACROS; m++) begin
      local_issue[m] = local_valid[m] & read_room[m] & (~local_check[m] | ~|(local_select[m] & buffer_full));
      local_load[m]  = ~local_valid[m] | local_issue[m];
      macro_read[m]  = local_valid[m] & local_check[m] & local_select[m][m] & read_room[m] & ~buffer_full[m];
    end
  end

  // Buffered addresses
  // Every macro compares its own entries with its own copy of the address,
  // and the head's macro is picked from the registered hits in the pin stage.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        address_match[m][e] = entry_valid[m][e] && entry_address[m][e] == local_address[m];
        forward_match[m][e] = address_match[m][e] & entry_latest[m][e];
      end
    end
  end

  // DRAIN
  // The oldest entry of each macro leaves once its result is in, taken from
  // the fill register in the cycle it is filled. An entry with a newer one
  // of the same address behind it is dropped without a write, so one hot
  // flow does not hold its macro's buffer full.
  logic [MACROS-1:0][BUFFER_DEPTH-1:0] fill_enable;  // one-hot over macros and entries
  logic [MACROS-1:0][BUFFER_DEPTH-1:0] fill_write;   // copy of fill_enable for the entry words
  word_t                               fill_word;
  logic [MACROS-1:0]                   fill_head;
  logic [MACROS-1:0]                   drain_ready;
  logic [MACROS-1:0]                   drain_latest;
  logic [MACROS-1:0]                   drain_write;
  logic [MACROS-1:0]                   drain_free;
  logic [MACROS-1:0][53:0]             drain_word;
  logic [MACROS-1:0][7:0]              drain_address;
  logic [MACROS-1:0][GROUPS-1:0][BUFFER_DEPTH:0] drain_pick;  // entries, then the fill register

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      fill_head[m]     = |(fill_write[m] & drain_select[m]);
      drain_ready[m]   = |(entry_valid[m] & buffer_head[m] & (entry_filled[m] | fill_enable[m]));
      drain_latest[m]  = |(entry_latest[m] & buffer_head[m]);
      drain_address[m] = '0;
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        drain_address[m] = drain_address[m] | (entry_address[m][e] & {8{drain_select[m][e]}});
      end
      drain_write[m] = drain_ready[m] & drain_latest[m] & ~macro_read[m];
      drain_free[m]  = drain_ready[m] & ~(drain_latest[m] & macro_read[m]);
    end
  end

  // Drain word mux
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      drain_word[m] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = GROUP_LOW[g]; i < GROUP_LOW[g + 1] && i < 54; i++) begin
          drain_word[m][i] = fill_word[i] & drain_pick[m][g][BUFFER_DEPTH];
          for (int e = 0; e < BUFFER_DEPTH; e++) begin
            drain_word[m][i] = drain_word[m][i] | (entry_word[m][e][i] & drain_pick[m][g][e]);
          end
        end
      end
    end
  end

  // INITIALIZATION
  logic [7:0] init_address;
  logic       init_next;

  assign init_next = init_active && init_address != 8'hFF;

  always_ff @(posedge clk) begin
    if (reset_issue) begin
      init_active  <= 1'b1;
      init_address <= '0;
    end else if (init_active) begin
      init_active  <= init_next;
      init_address <= init_address + 8'd1;
    end
  end

  // The port has a copy of the flag, because the ingress that samples it
  // sits at the west end and would pull init_active away from its counter.
  logic init_copy;

  (* keep *) always_ff @(posedge clk) begin
    if (reset_issue) begin
      init_copy <= 1'b1;
    end else begin
      init_copy <= init_next;
    end
  end

  assign init_done = ~init_copy;

  // Sweep copies
  // Every macro's pin stage runs its own copy of the sweep, so the sweep
  // flag never crosses between macros.
  logic [MACROS-1:0]      sweep_active;
  logic [MACROS-1:0][7:0] sweep_address;
  logic [MACROS-1:0]      sweep_next;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      sweep_next[m] = sweep_active[m] && sweep_address[m] != 8'hFF;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_sweep
    (* keep *) always_ff @(posedge clk) begin
      if (reset_slot[m]) begin
        sweep_active[m]  <= 1'b1;
        sweep_address[m] <= '0;
      end else if (sweep_active[m]) begin
        sweep_active[m]  <= sweep_next[m];
        sweep_address[m] <= sweep_address[m] + 8'd1;
      end
    end
  end

  // MACRO PIN REGISTERS
  // Every macro input comes straight from a flop, so each access reaches the
  // macro a cycle after its decision. Write data is loaded every cycle and
  // matters only with a write, and the sweep writes the valid bit low.
  logic [MACROS-1:0]       pin_chip_enable;
  logic [MACROS-1:0]       pin_write_enable;
  logic [MACROS-1:0][7:0]  pin_address;
  logic [MACROS-1:0][54:0] pin_write_data;

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (reset_slot[m]) begin
        pin_chip_enable[m] <= 1'b0;
      end else begin
        pin_chip_enable[m] <= sweep_active[m] | macro_read[m] | drain_write[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      pin_write_enable[m] <= sweep_active[m] | ~macro_read[m];
      if (sweep_active[m]) begin
        pin_address[m] <= sweep_address[m];
      end else if (macro_read[m]) begin
        pin_address[m] <= local_address[m];
      end else begin
        pin_address[m] <= drain_address[m];
      end
      pin_write_data[m] <= {~sweep_active[m], drain_word[m]};
    end
  end

  // SLOT MACROS
  logic [MACROS-1:0]       slot_chip_enable;
  logic [MACROS-1:0][63:0] slot_write_data;
  logic [MACROS-1:0][63:0] read_data;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      slot_chip_enable[m] = pin_chip_enable[m] & ~scan_mode;
      slot_write_data[m]  = {9'b0, pin_write_data[m]};
    end
  end

  pnr_sram_256x64 u_slot0 (
    .clk          (clk),
    .chip_enable  (slot_chip_enable[0]),
    .write_enable (pin_write_enable[0]),
    .address      (pin_address[0]),
    .write_data   (slot_write_data[0]),
    .read_data    (read_data[0])
  );

  pnr_sram_256x64 u_slot1 (
    .clk          (clk),
    .chip_enable  (slot_chip_enable[1]),
    .write_enable (pin_write_enable[1]),
    .address      (pin_address[1]),
    .write_data   (slot_write_data[1]),
    .read_data    (read_data[1])
  );

  pnr_sram_256x64 u_slot2 (
    .clk          (clk),
    .chip_enable  (slot_chip_enable[2]),
    .write_enable (pin_write_enable[2]),
    .address      (pin_address[2]),
    .write_data   (slot_write_data[2]),
    .read_data    (read_data[2])
  );

  pnr_sram_256x64 u_slot3 (
    .clk          (clk),
    .chip_enable  (slot_chip_enable[3]),
    .write_enable (pin_write_enable[3]),
    .address      (pin_address[3]),
    .write_data   (slot_write_data[3]),
    .read_data    (read_data[3])
  );

  // PIN STAGE
  // A frame's slot update is known four cycles after its issue (result
  // stage) and reaches its buffer entry two cycles later. A later frame of
  // the same slot takes it from the nearest place that holds it: the result
  // stage in the compare stage (one issue behind), the result stage in the
  // read stage (two behind), the fill register (three behind) or the write
  // buffer (four or more behind).
  logic                    pin_valid;
  logic                    pin_check;
  word_t                   pin_key;  // tag and sequence of the frame
  logic [9:0]              pin_slot;
  logic [BUFFER_DEPTH-1:0] pin_entry;  // one-hot
  logic [MACROS-1:0]       pin_hit;
  logic [MACROS-1:0][BUFFER_DEPTH-1:0] pin_hit_entry;
  logic                    pin_from_result;
  logic                    pin_from_fill;

  always_ff @(posedge clk) begin
    if (reset_pipeline) begin
      pin_valid <= 1'b0;
      pin_check <= 1'b0;
    end else begin
      pin_valid <= head_issue;
      pin_check <= head_read;
    end
  end

  // Every stage behind the head moves each cycle, so the frame now in the
  // read stage is in the compare stage when this one reaches the pin stage,
  // and the one in the compare stage is then in the result stage. The slot
  // compares for the pin stage are therefore made here, between registers.
  logic                    read_check;
  logic [9:0]              read_slot;
  logic                    compare_check;
  logic [9:0]              compare_slot;
  logic                    head_after_read;
  logic                    head_after_compare;

  always_comb begin
    head_after_read    = read_check && read_slot == head_slot;
    head_after_compare = compare_check && compare_slot == head_slot;
  end

  always_ff @(posedge clk) begin
    pin_key         <= {head_frame[31:10], head_frame[63:32]};
    pin_slot        <= head_slot;
    pin_entry       <= buffer_tail[head_macro];
    pin_hit_entry   <= forward_match;
    pin_from_result <= head_after_read;
    pin_from_fill   <= head_after_compare && !head_after_read;
    for (int m = 0; m < MACROS; m++) begin
      pin_hit[m] <= |forward_match[m];
    end
  end

  // READ STAGE
  logic                    read_valid;
  word_t                   read_key;
  logic [BUFFER_DEPTH-1:0] read_entry;
  logic [GROUPS-1:0]       read_from_result;  // one copy of each select per bit group
  logic [GROUPS-1:0]       read_from_fill;
  logic [GROUPS-1:0][MACROS-1:0] read_from_macro;
  logic [GROUPS-1:0][MACROS-1:0][BUFFER_DEPTH-1:0] read_from_entry;
  logic                    compare_valid;
  logic                    result_check;
  word_t                   result_word;  // slot word after the result stage's frame

  always_ff @(posedge clk) begin
    if (reset_pipeline) begin
      read_valid <= 1'b0;
      read_check <= 1'b0;
    end else begin
      read_valid <= pin_valid;
      read_check <= pin_check;
    end
  end

  // The source of the slot word is decoded here into one select per macro
  // and buffer entry, so the read mux is a single AND-OR that can be built
  // beside each macro. Every select has one copy per bit group, because the
  // entry words and the compare register are spread along the spine.
  logic                                pin_forward;
  logic [MACROS-1:0][BUFFER_DEPTH-1:0] pin_entry_select;

  always_comb begin
    pin_forward = pin_from_result || pin_from_fill;
    for (int m = 0; m < MACROS; m++) begin
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        pin_entry_select[m][e] = pin_slot[1:0] == 2'(m) && pin_hit_entry[m][e] && !pin_forward;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_key         <= pin_key;
    read_slot        <= pin_slot;
    read_entry       <= pin_entry;
  end

  // The copies carry keep, since flat synthesis would merge them. The
  // one-bit copies get a block each, because synthesis merges equal bits of
  // one register even under keep.
  for (genvar g = 0; g < GROUPS; g++) begin : g_read_from
    (* keep *) always_ff @(posedge clk) read_from_result[g] <= pin_check && pin_from_result;
    (* keep *) always_ff @(posedge clk) read_from_fill[g] <= pin_check && pin_from_fill;
  end

  (* keep *) always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int m = 0; m < MACROS; m++) begin
        read_from_macro[g][m] <= pin_slot[1:0] == 2'(m) && !pin_hit[m] && !pin_forward;
      end
      read_from_entry[g] <= pin_entry_select;
    end
  end

  // Read mux
  logic [54:0] slot_word;
  logic [54:0] result_slot_word;
  logic [54:0] fill_slot_word;
  logic [MACROS-1:0][BUFFER_DEPTH-1:0][54:0] entry_slot_word;

  always_comb begin
    result_slot_word = {1'b1, result_word};
    fill_slot_word   = {1'b1, fill_word};
    for (int m = 0; m < MACROS; m++) begin
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        entry_slot_word[m][e] = {1'b1, entry_word[m][e]};
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = GROUP_LOW[g]; i < GROUP_LOW[g + 1]; i++) begin
        slot_word[i] = (result_slot_word[i] & read_from_result[g])
                     | (fill_slot_word[i] & read_from_fill[g]);
        for (int m = 0; m < MACROS; m++) begin
          slot_word[i] = slot_word[i] | (read_data[m][i] & read_from_macro[g][m]);
          for (int e = 0; e < BUFFER_DEPTH; e++) begin
            slot_word[i] = slot_word[i] | (entry_slot_word[m][e][i] & read_from_entry[g][m][e]);
          end
        end
      end
    end
  end

  // COMPARE STAGE
  word_t                   compare_key;
  logic [BUFFER_DEPTH-1:0] compare_entry;
  logic [54:0] compare_word;
  logic        compare_same_slot;
  logic        compare_forward;           // picks the flags
  logic        compare_forward_distance;  // picks the distance
  logic [GROUPS-1:0] compare_forward_last;  // picks the last word, one per bit group

  always_ff @(posedge clk) begin
    if (reset_pipeline) begin
      compare_valid <= 1'b0;
      compare_check <= 1'b0;
    end else begin
      compare_valid <= read_valid;
      compare_check <= read_check;
    end
  end

  always_ff @(posedge clk) begin
    compare_key     <= read_key;
    compare_slot    <= read_slot;
    compare_entry   <= read_entry;
    compare_word    <= slot_word;
  end

  // Forward copies
  // The forward flag selects 89 bits spread over the compare logic, so each
  // load group has its own copy.
  assign compare_same_slot = read_check && compare_check && compare_slot == read_slot;

  (* keep *) always_ff @(posedge clk) compare_forward <= compare_same_slot;
  (* keep *) always_ff @(posedge clk) compare_forward_distance <= compare_same_slot;

  for (genvar g = 0; g < GROUPS; g++) begin : g_forward_last
    (* keep *) always_ff @(posedge clk) compare_forward_last[g] <= compare_same_slot;
  end

  // A frame one issue behind the result stage's frame of the same slot is
  // compared with both words that frame may leave, its own key or the word
  // it kept, and with the word read for it. The result stage's outcome
  // then only selects, so no compare waits for another.
  typedef struct packed {
    logic        same_flow;
    logic        behind;
    logic [31:0] distance;
  } check_t;

  function automatic check_t check_word(logic [54:0] last, word_t key);
    check_t outcome;
    outcome.same_flow = last[54] && last[53:32] == key[53:32];
    outcome.distance  = key[31:0] - last[31:0];
    outcome.behind    = key[31:0] == last[31:0] || outcome.distance[31];
    return outcome;
  endfunction

  logic              result_keep_flags;    // picks the next flags
  logic              result_keep_compare;  // picks the next distance and last word
  logic [GROUPS-1:0] result_keep_word;     // picks the result word, one per bit group
  logic [54:0]       result_last;
  word_t             result_key;
  check_t            check_read;
  check_t            check_updated;
  check_t            check_kept;
  logic              compare_same_flow;
  logic              compare_behind;
  logic              compare_keep;
  logic [31:0]       compare_distance;
  logic [54:0]       compare_last;
  logic [54:0]       result_updated;

  always_comb begin
    check_read    = check_word(compare_word, compare_key);
    result_updated = {1'b1, result_key};
    check_updated  = check_word(result_updated, compare_key);
    check_kept    = check_word(result_last, compare_key);

    if (!compare_forward) begin
      compare_same_flow = check_read.same_flow;
      compare_behind    = check_read.behind;
    end else if (result_keep_flags) begin
      compare_same_flow = check_kept.same_flow;
      compare_behind    = check_kept.behind;
    end else begin
      compare_same_flow = check_updated.same_flow;
      compare_behind    = check_updated.behind;
    end
    compare_keep = compare_same_flow & compare_behind;

    if (!compare_forward_distance) begin
      compare_distance = check_read.distance;
    end else if (result_keep_compare) begin
      compare_distance = check_kept.distance;
    end else begin
      compare_distance = check_updated.distance;
    end

    for (int g = 0; g < GROUPS; g++) begin
      for (int i = GROUP_LOW[g]; i < GROUP_LOW[g + 1]; i++) begin
        if (!compare_forward_last[g]) begin
          compare_last[i] = compare_word[i];
        end else if (result_keep_compare) begin
          compare_last[i] = result_last[i];
        end else begin
          compare_last[i] = result_updated[i];
        end
      end
    end
  end

  // RESULT STAGE
  logic                    result_valid;
  logic        result_same_flow;
  logic        result_behind;
  logic [31:0] result_distance;

  always_ff @(posedge clk) begin
    if (reset_pipeline) begin
      result_valid <= 1'b0;
      result_check <= 1'b0;
    end else begin
      result_valid <= compare_valid;
      result_check <= compare_check;
    end
  end

  always_ff @(posedge clk) begin
    result_key       <= compare_key;
    result_last      <= compare_last;
    result_same_flow <= compare_same_flow;
    result_behind    <= compare_behind;
    result_distance  <= compare_distance;
  end

  // Keep copies
  // The kept word feeds the next frame's compare and the result word across
  // the spine, so the flag has a copy for each, apart from the kind logic's.
  // The result word's copies take the three candidate keep flags and make
  // the forward pick themselves, a cycle late, with their own last value as
  // the earlier frame's keep. The compare's last mux levels then stay off the
  // wires to the bit groups.
  (* keep *) always_ff @(posedge clk) result_keep_flags <= compare_keep;
  (* keep *) always_ff @(posedge clk) result_keep_compare <= compare_keep;

  logic              keep_read;
  logic              keep_kept;
  logic              keep_updated;
  logic [GROUPS-1:0] word_forward;
  logic [GROUPS-1:0] word_keep_read;
  logic [GROUPS-1:0] word_keep_kept;
  logic [GROUPS-1:0] word_keep_updated;
  logic [GROUPS-1:0] word_keep_last;  // result_keep_word of the last cycle

  always_comb begin
    keep_read    = check_read.same_flow & check_read.behind;
    keep_kept    = check_kept.same_flow & check_kept.behind;
    keep_updated = check_updated.same_flow & check_updated.behind;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_keep_word
    (* keep *) always_ff @(posedge clk) begin
      word_forward[g]      <= compare_forward_last[g];
      word_keep_read[g]    <= keep_read;
      word_keep_kept[g]    <= keep_kept;
      word_keep_updated[g] <= keep_updated;
      word_keep_last[g]    <= result_keep_word[g];
    end

    always_comb begin
      if (!word_forward[g]) begin
        result_keep_word[g] = word_keep_read[g];
      end else if (word_keep_last[g]) begin
        result_keep_word[g] = word_keep_kept[g];
      end else begin
        result_keep_word[g] = word_keep_updated[g];
      end
    end
  end

  logic [1:0]  kind;
  logic [9:0]  missing;
  logic [12:0] sequence_result;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = GROUP_LOW[g]; i < GROUP_LOW[g + 1] && i < 54; i++) begin
        result_word[i] = result_keep_word[g] ? result_last[i] : result_key[i];
      end
    end

    if (!result_same_flow) begin
      kind = KIND_NEW;
    end else if (result_behind) begin
      kind = KIND_REORDERED;
    end else if (result_distance == 32'd1) begin
      kind = KIND_IN_ORDER;
    end else begin
      kind = KIND_MISSING;
    end

    // A missing distance is below 2^31, so 1023 or more lost is d above 1024.
    if (kind != KIND_MISSING) begin
      missing = '0;
    end else if (|result_distance[30:11] || (result_distance[10] && |result_distance[9:0])) begin
      missing = 10'd1023;
    end else begin
      missing = result_distance[9:0] - 10'd1;
    end

    sequence_result = result_check ? {1'b1, kind, missing} : '0;
  end

  always_ff @(posedge clk) begin
    if (reset_pipeline) begin
      count_reordered <= 1'b0;
      count_missing   <= 1'b0;
    end else begin
      count_reordered <= result_check && kind == KIND_REORDERED;
      count_missing   <= result_check && kind == KIND_MISSING;
    end
  end

  // FILL REGISTER
  // The entry words take their enables from a copy of their own, so the
  // buffer control sees a flop with a small load. The next fill selects are
  // decoded into a result stage register of each macro, which sits by that
  // macro's drain logic rather than with the result stage.
  logic [MACROS-1:0][BUFFER_DEPTH-1:0] fill_next;

  (* keep *) always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (reset_slot[m]) begin
        fill_next[m] <= '0;
      end else begin
        fill_next[m] <= compare_entry & {BUFFER_DEPTH{compare_check && compare_slot[1:0] == 2'(m)}};
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (reset_slot[m]) begin
        fill_enable[m] <= '0;
      end else begin
        fill_enable[m] <= fill_next[m];
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (reset_slot[m]) begin
        fill_write[m] <= '0;
      end else begin
        fill_write[m] <= fill_next[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_word <= result_word;
  end

  // WRITE BUFFER UPDATE
  // Entries are reserved at issue, in order per macro, and filled from the
  // fill register five cycles later. An entry drained in the cycle of its
  // fill is still written, and the write is harmless once it is free. The
  // count is a thermometer, so the drain, which settles last, only shifts it.
  (* keep *) always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (reset_slot[m]) begin
        entry_valid[m]  <= '0;
        buffer_head[m]  <= BUFFER_DEPTH'(1);
        buffer_tail[m]  <= BUFFER_DEPTH'(1);
        buffer_level[m] <= '0;
      end else begin
        entry_valid[m] <= (entry_valid[m] & ~(buffer_head[m] & {BUFFER_DEPTH{drain_free[m]}}))
                        | (buffer_tail[m] & {BUFFER_DEPTH{macro_read[m]}});
        if (drain_free[m]) begin
          buffer_head[m] <= {buffer_head[m][BUFFER_DEPTH-2:0], buffer_head[m][BUFFER_DEPTH-1]};
        end
        if (macro_read[m]) begin
          buffer_tail[m] <= {buffer_tail[m][BUFFER_DEPTH-2:0], buffer_tail[m][BUFFER_DEPTH-1]};
        end
        if (macro_read[m] && !drain_free[m]) begin
          buffer_level[m] <= {buffer_level[m][BUFFER_DEPTH-2:0], 1'b1};
        end else if (drain_free[m] && !macro_read[m]) begin
          buffer_level[m] <= {1'b0, buffer_level[m][BUFFER_DEPTH-1:1]};
        end
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (reset_slot[m]) begin
        drain_select[m] <= BUFFER_DEPTH'(1);
      end else if (drain_free[m]) begin
        drain_select[m] <= {drain_select[m][BUFFER_DEPTH-2:0], drain_select[m][BUFFER_DEPTH-1]};
      end
    end
  end

  // DRAIN WORD SELECTS
  // The drain word's selects, the fill bypass among them, are registered a
  // cycle ahead with one copy per bit group. A single select flop for all
  // 54 bits cannot sit beside entry words spread along the spine. Both
  // outcomes of the drain are registered, for the head staying and for the
  // head moving on, and each group picks one in the next cycle. The drain
  // decision waits on the macro read, so its terms are registered in each
  // group and combined there, and only the read crosses the spine.
  logic [MACROS-1:0][BUFFER_DEPTH-1:0]           drain_select_after;
  logic [MACROS-1:0]                             fill_head_stay;
  logic [MACROS-1:0]                             fill_head_after;
  logic [MACROS-1:0][GROUPS-1:0][BUFFER_DEPTH:0] drain_pick_stay;
  logic [MACROS-1:0][GROUPS-1:0][BUFFER_DEPTH:0] drain_pick_after;
  logic [MACROS-1:0][GROUPS-1:0]                 drain_clear;  // head left without a write
  logic [MACROS-1:0][GROUPS-1:0]                 drain_held;   // head left unless the macro was read
  logic [MACROS-1:0][GROUPS-1:0]                 drain_read;
  logic [MACROS-1:0][GROUPS-1:0]                 drain_moved;  // drain_free of the last cycle

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      drain_select_after[m] = {drain_select[m][BUFFER_DEPTH-2:0], drain_select[m][BUFFER_DEPTH-1]};
      fill_head_stay[m]     = |(fill_next[m] & drain_select[m]);
      fill_head_after[m]    = |(fill_next[m] & drain_select_after[m]);
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (reset_slot[m]) begin
          drain_pick_stay[m][g] <= (BUFFER_DEPTH + 1)'(1);
        end else begin
          drain_pick_stay[m][g] <= {fill_head_stay[m], drain_select[m] & {BUFFER_DEPTH{~fill_head_stay[m]}}};
        end
      end
    end
  end

  // No reset: loaded every cycle and used only in the cycle after a drain
  (* keep *) always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      for (int g = 0; g < GROUPS; g++) begin
        drain_pick_after[m][g] <= {fill_head_after[m], drain_select_after[m] & {BUFFER_DEPTH{~fill_head_after[m]}}};
      end
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_drain_moved
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      (* keep *) always_ff @(posedge clk) begin
        if (reset_slot[m]) begin
          drain_clear[m][g] <= 1'b0;
          drain_held[m][g]  <= 1'b0;
        end else begin
          drain_clear[m][g] <= drain_ready[m] & ~drain_latest[m];
          drain_held[m][g]  <= drain_ready[m] & drain_latest[m];
        end
        drain_read[m][g] <= macro_read[m];
      end
    end
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      for (int g = 0; g < GROUPS; g++) begin
        drain_moved[m][g] = drain_clear[m][g] | (drain_held[m][g] & ~drain_read[m][g]);
        drain_pick[m][g]  = drain_moved[m][g] ? drain_pick_after[m][g] : drain_pick_stay[m][g];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        if (macro_read[m] && buffer_tail[m][e]) begin
          entry_filled[m][e]  <= 1'b0;
          entry_latest[m][e]  <= 1'b1;
          entry_address[m][e] <= local_address[m];
        end else if (macro_read[m] && address_match[m][e]) begin
          entry_latest[m][e] <= 1'b0;
        end
        if (fill_enable[m][e]) begin
          entry_filled[m][e] <= 1'b1;
        end
        if (fill_write[m][e]) begin
          entry_word[m][e] <= fill_word;
        end
      end
    end
  end

  // OUTPUT FIFO
  // The head issues only against a free place here, so nothing behind the
  // macro read ever waits and the forwarding distances stay fixed. The
  // frame enters its place at issue and the result joins it four cycles
  // later.
  logic [OUTPUT_DEPTH-1:0][124:0] output_frame;
  logic [OUTPUT_DEPTH-1:0][12:0]  output_seq;
  logic [2:0]                     output_open_pointer;
  logic [2:0]                     output_write_pointer;
  logic [OUTPUT_DEPTH-1:0]        output_read_select;  // one-hot
  logic [2:0]                     output_count;
  logic [2:0]                     output_count_next;
  logic                           output_any;          // registered: output_count != 0
  logic [2:0]                     output_credit;
  logic [2:0]                     output_credit_next;
  logic                           output_pop;
  logic                           room_next;  // output_credit_next != 0

  function automatic logic [2:0] next_place(logic [2:0] pointer);
    return pointer == 3'(OUTPUT_DEPTH - 1) ? 3'd0 : pointer + 3'd1;
  endfunction

  // The open place is loaded every cycle that it is free, not only at issue,
  // which keeps the issue decision off the enables of the whole FIFO.
  always_ff @(posedge clk) begin
    if (output_room) begin
      output_frame[output_open_pointer] <= head_frame;
    end
    if (result_valid) begin
      output_seq[output_write_pointer] <= sequence_result;
    end
  end

  // LINK CREDITS
  // A frame leaves only against a free input place of the dispatcher, which
  // registers it on its own side. A credit is spent in the cycle it
  // arrives, so two places keep one frame a cycle.
  logic [1:0] link_credit;
  logic [1:0] link_credit_next;
  logic       link_room;  // registered: link_credit != 0

  assign output_pop = output_any & (link_room | frame_credit);

  always_comb begin
    link_credit_next = link_credit;
    if (output_pop & ~frame_credit) begin
      link_credit_next = link_credit - 2'd1;
    end else if (frame_credit & ~output_pop) begin
      link_credit_next = link_credit + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_output) begin
      link_credit <= 2'(LINK_CREDITS);
      link_room   <= 1'b1;
    end else begin
      link_credit <= link_credit_next;
      link_room   <= link_credit_next != 2'd0;
    end
  end

  assign output_credit_next = output_credit - 3'(head_issue) + 3'(output_pop);
  assign output_count_next  = output_count + 3'(result_valid) - 3'(output_pop);

  always_ff @(posedge clk) begin
    if (reset_output) begin
      output_open_pointer  <= '0;
      output_write_pointer <= '0;
      output_read_select   <= OUTPUT_DEPTH'(1);
      output_count         <= '0;
      output_any           <= 1'b0;
      output_credit        <= 3'(OUTPUT_DEPTH);
      output_room          <= 1'b1;
    end else begin
      if (head_issue) begin
        output_open_pointer <= next_place(output_open_pointer);
      end
      if (result_valid) begin
        output_write_pointer <= next_place(output_write_pointer);
      end
      if (output_pop) begin
        output_read_select <= {output_read_select[OUTPUT_DEPTH-2:0], output_read_select[OUTPUT_DEPTH-1]};
      end
      output_count  <= output_count_next;
      output_any    <= output_count_next != 3'd0;
      output_credit <= output_credit_next;
      output_room   <= room_next;
    end
  end

  // Issue room copies
  // Each macro's copy folds in the end of its own sweep, so its read needs
  // one flop for both, and takes the issue from its own head copy.
  logic [MACROS-1:0] read_room_next;

  always_comb begin
    room_next = output_pop | output_credit > 3'd1 | (output_credit == 3'd1 & ~head_issue);
    for (int m = 0; m < MACROS; m++) begin
      read_room_next[m] = ~sweep_next[m] & (output_pop | output_credit > 3'd1 | (output_credit == 3'd1 & ~local_issue[m]));
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (reset_slot[m]) begin
        read_room[m] <= 1'b0;
      end else begin
        read_room[m] <= read_room_next[m];
      end
    end
  end

  logic [124:0] leaving_frame;

  always_comb begin
    leaving_frame = '0;
    frame_seq     = '0;
    for (int p = 0; p < OUTPUT_DEPTH; p++) begin
      leaving_frame = leaving_frame | (output_frame[p] & {125{output_read_select[p]}});
      frame_seq     = frame_seq | (output_seq[p] & {13{output_read_select[p]}});
    end
    frame_valid = output_pop;
    {frame_drop, frame_end, frame_hop, frame_record, frame_key} = leaving_frame;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset && !reset_issue && !reset_pipeline && !reset_output && reset_slot == '0) begin
      for (int m = 0; m < MACROS; m++) begin
        assert (read_room[m] == (output_room & ~init_active));
        assert (init_copy == init_active);
        assert (local_spare_valid[m] == spare_valid);
        assert (!spare_valid || (local_spare_check[m] == spare_check && local_spare_select[m] == spare_select));
        assert (!spare_valid || local_spare_address[m] == spare_slot[9:2]);
        assert (sweep_active[m] == init_active && sweep_address[m] == init_address);
        assert (local_valid[m] == head_valid && local_check[m] == head_check);
        assert (!head_valid || (local_select[m] == head_select && local_address[m] == head_slot[9:2]));
        assert (local_issue[m] == head_issue);
        assert (macro_read[m] == (issue_open & head_check & head_select[m] & ~buffer_full[m]));
        assert (buffer_level[m] == BUFFER_DEPTH'((1 << $countones(entry_valid[m])) - 1));
        assert ($onehot0(buffer_head[m]) && $onehot0(buffer_tail[m]));
        assert (drain_select[m] == buffer_head[m]);
        assert ($onehot0(fill_enable[m]));
        assert (result_check || fill_next[m] == '0);
      end
      assert (compare_forward_distance == compare_forward && compare_forward_last == {GROUPS{compare_forward}});
      assert (fill_write == fill_enable);
      if (result_valid) begin
        assert (result_keep_flags == (result_same_flow & result_behind));
        assert (result_keep_compare == result_keep_flags && result_keep_word == {GROUPS{result_keep_flags}});
      end
      for (int g = 0; g < GROUPS; g++) begin
        assert (read_from_entry[g] == read_from_entry[0]);
        assert (read_from_macro[g] == read_from_macro[0]);
        assert (read_from_result[g] == read_from_result[0] && read_from_fill[g] == read_from_fill[0]);
        for (int m = 0; m < MACROS; m++) begin
          assert (drain_moved[m][g] == drain_moved[m][0]);
          assert (drain_pick[m][g] == {fill_head[m], drain_select[m] & {BUFFER_DEPTH{~fill_head[m]}}});
        end
      end
      assert (!(result_valid && output_count == 3'(OUTPUT_DEPTH)));
      assert (output_room == (output_credit != 3'd0));
      assert (output_any == (output_count != 3'd0));
      assert ($onehot0(output_read_select));
      assert (link_credit <= 2'(LINK_CREDITS));
      assert (link_room == (link_credit != 2'd0));
    end
  end

endmodule
