// Hash dispatcher from the sequence checker to the four reassembly banks.
module pnr_dispatch #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic             core_clk,
  input  logic             core_reset,

  input  logic             frame_valid,
  output logic             frame_credit,   // one input place freed
  input  logic [63:0]      frame_key,
  input  logic [2:0]       frame_hop,
  input  logic [55:0]      frame_record,
  input  logic             frame_end,
  input  logic             frame_drop,
  input  logic [12:0]      frame_seq,

  output logic [3:0]       entry_valid,
  output logic [3:0][145:0] entry_data,
  input  logic [3:0]       credit
);

  localparam int CREDIT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam logic [CREDIT_WIDTH-1:0] FULL_CREDITS = CREDIT_WIDTH'(QUEUE_DEPTH);

  localparam int GROUPS = 4;  // bit groups of the staging slots and launch register
  localparam int GROUP_WIDTH = 37;

  typedef logic [137:0] frame_t;  // key, hop, end, drop, sequence, record

  typedef struct packed {
    logic                    write_slot;
    logic                    read_slot;
    logic [1:0]              staged;
    logic                    staged_any;
    logic                    staged_full;
    logic [CREDIT_WIDTH-1:0] credits;
    logic                    credit_left;
    logic                    blocked;
    logic                    send;
    logic [1:0]              slot_load;
    logic [2:0]              launch_pick;
  } step_t;  // one bank's staging state after a cycle

  function automatic step_t next_step(
    input logic                    held,         // frame for this bank in the hash stage
    input logic                    room,
    input logic                    write_slot,
    input logic                    read_slot,
    input logic [1:0]              staged,
    input logic                    staged_any,
    input logic [CREDIT_WIDTH-1:0] credits,
    input logic                    credit_left,
    input logic                    arriving      // credit returned in this cycle
  );
    step_t next;
    logic  push;
    logic  send;
    logic  room_next;

    push = held & room;
    send = (staged_any | held) & (credit_left | arriving);

    next.staged = staged;
    if (push & ~send)
      next.staged = staged + 2'd1;
    else if (send & ~push)
      next.staged = staged - 2'd1;

    next.credits = credits;
    if (send & ~arriving)
      next.credits = credits - 1'b1;
    else if (arriving & ~send)
      next.credits = credits + 1'b1;

    next.write_slot = write_slot ^ push;
    next.read_slot = read_slot ^ send;
    next.staged_any = (next.staged != 2'd0);
    next.staged_full = (next.staged == 2'd2);
    next.credit_left = (next.credits != '0);
    next.blocked = next.staged_full & ~next.credit_left;
    next.send = send;

    room_next = ~next.staged_full | next.credit_left;
    next.slot_load[0] = room_next & ~next.write_slot;
    next.slot_load[1] = room_next & next.write_slot;
    next.launch_pick[0] = next.staged_any & ~next.read_slot;
    next.launch_pick[1] = next.staged_any & next.read_slot;
    next.launch_pick[2] = ~next.staged_any;
    return next;
  endfunction

  // Low ten bits of the CRC-32C of the key, least significant byte first
  function automatic logic [9:0] serial_hash(input logic [63:0] key);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 64; i++) begin
      if (crc[0] ^ key[i])
        crc = (crc >> 1) ^ 32'h82F6_3B78;
      else
        crc = crc >> 1;
    end
    return ~crc[9:0];
  endfunction

  // Key bits that each hash bit depends on
  function automatic logic [9:0][63:0] hash_masks();
    logic [9:0][63:0] masks;
    logic [9:0]       column;
    for (int i = 0; i < 64; i++) begin
      column = serial_hash(64'd1 << i) ^ serial_hash(64'd0);
      for (int j = 0; j < 10; j++)
        masks[j][i] = column[j];
    end
    return masks;
  endfunction

  // The CRC is affine in the key, so each hash bit is built as one parity
  // tree over its masked key bits rather than as a 64-step serial chain.
  localparam logic [9:0]       HASH_CONSTANT = serial_hash(64'd0);
  localparam logic [9:0][63:0] HASH_MASK = hash_masks();

  // INPUT PLACES
  // The checker sends only against a credit, so a frame is written here at
  // the edge that ends its valid cycle, whatever the stage behind does. The
  // place under the write pointer loads every cycle while it is free, which
  // keeps the checker's valid off the 138 enables.

  frame_t     input_frame [2];
  logic       input_write;   // place written next
  logic       input_read;    // place of the oldest frame
  logic       input_read_key;  // copy of input_read for the key bits
  logic [1:0] input_count;
  logic       input_any;     // registered: input_count != 0
  logic       input_full;    // registered: input_count == 2
  logic [1:0] input_count_next;
  logic       hash_load;

  always_ff @(posedge core_clk) begin
    if (~input_full)
      input_frame[input_write] <= {frame_key, frame_hop, frame_end, frame_drop, frame_seq, frame_record};
  end

  always_comb begin
    input_count_next = input_count;
    if (frame_valid & ~hash_load)
      input_count_next = input_count + 2'd1;
    else if (hash_load & ~frame_valid)
      input_count_next = input_count - 2'd1;
  end

  // The key select has its own copy, because the hash waits on it.
  (* keep *) always_ff @(posedge core_clk) begin
    if (core_reset)
      input_read_key <= 1'b0;
    else if (hash_load)
      input_read_key <= ~input_read_key;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    if (core_reset) begin
      input_write <= 1'b0;
      input_read <= 1'b0;
      input_count <= 2'd0;
      input_any <= 1'b0;
      input_full <= 1'b0;
      frame_credit <= 1'b0;
    end else begin
      if (frame_valid)
        input_write <= ~input_write;
      if (hash_load)
        input_read <= ~input_read;
      input_count <= input_count_next;
      input_any <= (input_count_next != 2'd0);
      input_full <= (input_count_next == 2'd2);
      frame_credit <= hash_load;
    end
  end

  // HASH STAGE

  logic [63:0]  head_key;
  logic [73:0]  head_fields;  // hop, end, drop, sequence, record
  logic [7:0]   head_bucket;
  logic [1:0]   place_bank [2];
  logic [1:0]   head_bank;
  logic         hash_valid;
  logic [3:0]   hash_target;  // bank of the held frame, one-hot, zero when empty
  logic [145:0] hash_entry;   // bucket, key, hop, end, drop, sequence, record
  logic [3:0]   blocked;      // registered copy of each bank's lack of room
  logic         hash_moves;

  assign head_key = input_read_key ? input_frame[1][137:74] : input_frame[0][137:74];
  assign head_fields = input_read ? input_frame[1][73:0] : input_frame[0][73:0];

  for (genvar j = 0; j < 8; j++) begin : g_hash
    assign head_bucket[j] = HASH_CONSTANT[j + 2] ^ (^(head_key & HASH_MASK[j + 2]));
  end

  // The bank bits are formed for each place ahead of the select, because
  // they travel on to the target copies beside the staging buffers.
  for (genvar p = 0; p < 2; p++) begin : g_place_bank
    for (genvar j = 0; j < 2; j++) begin : g_bit
      assign place_bank[p][j] = HASH_CONSTANT[j] ^ (^(input_frame[p][137:74] & HASH_MASK[j]));
    end
  end

  assign head_bank = input_read ? place_bank[1] : place_bank[0];

  // The move is decided from flops beside this stage, among them a copy of
  // each bank's room. Each bank has its own copy of the target, so the
  // staging enables never wait on this decision.
  assign hash_moves = |(hash_target & ~blocked);
  assign hash_load = input_any & (~hash_valid | hash_moves);

  // Every copy and its original carry keep, since flat synthesis would
  // otherwise merge each pair back into one flop.
  (* keep *) always_ff @(posedge core_clk) begin
    if (core_reset) begin
      hash_valid <= 1'b0;
      hash_target <= 4'd0;
    end else if (hash_load) begin
      hash_valid <= 1'b1;
      hash_target <= 4'd1 << head_bank;
    end else if (hash_moves) begin
      hash_valid <= 1'b0;
      hash_target <= 4'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hash_load)
      hash_entry <= {head_bucket, head_key, head_fields};
  end

  // STAGING AND CREDITS PER BANK

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [145:0]            slot [2];
    logic                    target;        // copy of hash_target[b]
    logic                    write_slot;
    logic                    read_slot;
    logic [1:0]              staged;
    logic                    staged_any;    // registered: staged != 0
    logic                    staged_full;   // registered: staged == 2
    logic [CREDIT_WIDTH-1:0] credits;
    logic                    credit_left;   // registered: credits != 0
    logic                    room;
    logic                    push;
    logic                    send;
    logic [GROUPS-1:0][1:0]  slot_load;     // per slot and bit group
    logic [GROUPS-1:0][2:0]  launch_pick;   // slot 0, slot 1, hash stage

    (* keep *) always_ff @(posedge core_clk) begin
      if (core_reset)
        target <= 1'b0;
      else if (hash_load)
        target <= (head_bank == 2'(b));
      else if (hash_moves)
        target <= 1'b0;
    end

    // A returning credit is spent in the cycle it arrives, so the loop to the
    // bank queue is one registered cycle each way. Room ignores it to keep
    // the cross-die credit wire out of the hash stage. A frame that finds
    // the buffer empty is sent straight from the hash stage. It is still
    // written into its slot, which is then counted as sent, so the slot
    // enables never see the credit.
    assign room = ~staged_full | credit_left;

    // NEXT STATE, BOTH WAYS
    // The target copy sits by the hash stage, across the die from this
    // bank's counters and back again from the launch selects. The next state
    // is therefore formed twice from local flops, once for a held frame and
    // once for none, and the target only picks between the two at the end.
    // Keep holds the two cones apart through synthesis, which would
    // otherwise fold the target back in at the head of the logic.
    (* keep *) step_t step_idle;
    (* keep *) step_t step_held;
    // The groups take their selects from the two results, not from step.
    /* verilator lint_off UNUSEDSIGNAL */
    step_t       step;
    /* verilator lint_on UNUSEDSIGNAL */

    assign step_idle = next_step(1'b0, room, write_slot, read_slot, staged, staged_any, credits, credit_left, credit[b]);
    assign step_held = next_step(1'b1, room, write_slot, read_slot, staged, staged_any, credits, credit_left, credit[b]);
    assign step = target ? step_held : step_idle;

    assign push = target & room;
    assign send = step.send;

    (* keep *) always_ff @(posedge core_clk) begin
      if (core_reset) begin
        write_slot <= 1'b0;
        read_slot <= 1'b0;
        staged <= 2'd0;
        staged_any <= 1'b0;
        staged_full <= 1'b0;
      end else begin
        write_slot <= step.write_slot;
        read_slot <= step.read_slot;
        staged <= step.staged;
        staged_any <= step.staged_any;
        staged_full <= step.staged_full;
      end
    end

    // SLOT AND LAUNCH SELECTS
    // The slot under the write pointer loads the hash stage whenever the
    // bank has room, target or not, so the target stays off the slot
    // enables. That slot is then free or is being sent in this cycle. The
    // enables and launch selects are registered one cycle ahead, with one
    // copy per bit group, so each copy can sit among its own flops.
    //
    // Each group registers the held and the idle results and its own copy
    // of the target, and picks between them after the flops. The target
    // wire then ends at a flop of the group instead of at one shared select
    // placed between the groups. Each group also has its own reset copy. It
    // releases one edge after the bank's, when the target is still clear and
    // the idle results equal the reset values.
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic       group_reset;
      logic       target_seen;  // target of the last cycle
      logic [1:0] load_held;
      logic [1:0] load_idle;
      logic [2:0] pick_held;
      logic [2:0] pick_idle;

      (* keep *) always_ff @(posedge core_clk) begin
        group_reset <= core_reset;
      end

      (* keep *) always_ff @(posedge core_clk) begin
        if (group_reset) begin
          target_seen <= 1'b0;
          load_held <= 2'b00;
          load_idle <= 2'b01;
          pick_held <= 3'b000;
          pick_idle <= 3'b100;
        end else begin
          target_seen <= target;
          load_held <= step_held.slot_load;
          load_idle <= step_idle.slot_load;
          pick_held <= step_held.launch_pick;
          pick_idle <= step_idle.launch_pick;
        end
      end

      assign slot_load[g] = target_seen ? load_held : load_idle;
      assign launch_pick[g] = target_seen ? pick_held : pick_idle;

      group_copies_agree : assert property (@(posedge core_clk) disable iff (core_reset | group_reset)
        (slot_load[g] == slot_load[0]) & (launch_pick[g] == launch_pick[0]));

      localparam int LOW = g * GROUP_WIDTH;
      localparam int HIGH = (g == GROUPS - 1) ? 145 : LOW + GROUP_WIDTH - 1;

      always_ff @(posedge core_clk) begin
        if (slot_load[g][0])
          slot[0][HIGH:LOW] <= hash_entry[HIGH:LOW];
        if (slot_load[g][1])
          slot[1][HIGH:LOW] <= hash_entry[HIGH:LOW];
      end

      // Launch register toward the bank. The data loads every cycle, because
      // the bank reads it only with entry_valid, and this keeps the returning
      // credit off its enables.
      always_ff @(posedge core_clk) begin
        entry_data[b][HIGH:LOW] <= (slot[0][HIGH:LOW] & {(HIGH - LOW + 1){launch_pick[g][0]}})
                                 | (slot[1][HIGH:LOW] & {(HIGH - LOW + 1){launch_pick[g][1]}})
                                 | (hash_entry[HIGH:LOW] & {(HIGH - LOW + 1){launch_pick[g][2]}});
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        credits <= FULL_CREDITS;
        credit_left <= 1'b1;
      end else begin
        credits <= step.credits;
        credit_left <= step.credit_left;
      end
    end

    (* keep *) always_ff @(posedge core_clk) begin
      if (core_reset)
        blocked[b] <= 1'b0;
      else
        blocked[b] <= step.blocked;
    end

    always_ff @(posedge core_clk) begin
      if (core_reset)
        entry_valid[b] <= 1'b0;
      else
        entry_valid[b] <= step.send;
    end

    // ASSERTIONS

    credits_in_range : assert property (@(posedge core_clk) disable iff (core_reset)
      credits <= FULL_CREDITS);

    flags_match : assert property (@(posedge core_clk) disable iff (core_reset)
      (staged_any == (staged != 2'd0)) & (staged_full == (staged == 2'd2)) & (credit_left == (credits != '0)));

    copies_match : assert property (@(posedge core_clk) disable iff (core_reset)
      (target == hash_target[b]) & (blocked[b] == ~room));

    // These also hold from an all-zero start, which a simulation sees for a
    // few cycles before the reset synchronizer asserts reset.
    for (genvar g = 0; g < GROUPS; g++) begin : g_group_check
      push_loads_write_slot : assert property (@(posedge core_clk) disable iff (core_reset)
        ~push | (slot_load[g] == (write_slot ? 2'b10 : 2'b01)));

      staged_slot_kept : assert property (@(posedge core_clk) disable iff (core_reset)
        ~(slot_load[g][~write_slot] & staged_any) & ~(slot_load[g][write_slot] & staged_full & ~send));

      send_picks_oldest : assert property (@(posedge core_clk) disable iff (core_reset)
        ~send | (launch_pick[g] == (~staged_any ? 3'b100 : read_slot ? 3'b010 : 3'b001)));
    end

    no_credit_overflow : assert property (@(posedge core_clk) disable iff (core_reset)
      ~((credits == FULL_CREDITS) & credit[b]));
  end

  // ASSERTIONS

  input_flags_match : assert property (@(posedge core_clk) disable iff (core_reset)
    (input_any == (input_count != 2'd0)) & (input_full == (input_count == 2'd2)) & (input_count <= 2'd2)
    & (input_read_key == input_read));

  no_input_overflow : assert property (@(posedge core_clk) disable iff (core_reset)
    ~(frame_valid & input_full));

  target_matches_valid : assert property (@(posedge core_clk) disable iff (core_reset)
    (hash_valid == (hash_target != 4'd0)) & $onehot0(hash_target));

endmodule
