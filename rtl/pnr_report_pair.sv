// Round-robin merge of two bank report streams into a queue of three places.
module pnr_report_pair #(
  parameter bit INPUT_STAGE = 1'b0  // register the granted report beside the banks
) (
  input  logic              core_clk,
  input  logic              core_reset,

  input  logic [1:0]        report_valid,
  input  logic [1:0]        report_valid_next,
  input  logic [1:0][511:0] report_data,
  output logic [1:0]        report_pop,

  output logic [1:0]        pair_count,
  output logic [511:0]      pair_data,
  input  logic              pair_take,
  input  logic              group_take   // copy of pair_take for the groups
);

  localparam int PLACES = 3;
  localparam int GROUPS = 16;
  localparam int GROUP_WIDTH = 512 / GROUPS;

  // PLACES
  // The write and read positions are one-hot. Each place has its own full
  // bit, set by the write enable in the cycle of the grant.
  logic [PLACES-1:0] full;
  logic [PLACES-1:0] write_at;
  logic [PLACES-1:0] read_at;
  logic [PLACES-1:0] write_enable;  // place claimed by this cycle's grant
  logic [PLACES-1:0] full_next;
  logic [PLACES-1:0] write_next;
  logic [PLACES-1:0] read_next;
  logic [PLACES-1:0] free_next;
  logic              push;
  logic [1:0]        count;

  assign push = |write_enable;
  assign full_next = (full & ~(read_at & {PLACES{pair_take}})) | write_enable;
  assign write_next = push ? {write_at[PLACES-2:0], write_at[PLACES-1]} : write_at;
  assign read_next = pair_take ? {read_at[PLACES-2:0], read_at[PLACES-1]} : read_at;

  // ARBITER
  // The pops of the next cycle are chosen in this one, from each bank's
  // next valid bit and the places free at the next edge. A bank popped now
  // still shows that report in the next cycle, so it waits one cycle, which
  // costs nothing because a bank makes at most one report every second
  // cycle. The take frees its place only an edge later.
  //
  // The take comes from the final stage at the far end of the spine, so the
  // room at the next edge is formed for both of its values and the take
  // only selects between them, ahead of the flops.
  logic [1:0] grant;          // banks popped in this cycle
  logic [1:0] grant_sent;     // the same, for the groups only
  logic [1:0] pick;           // bank granted next if there is room
  logic [1:0] grant_next;
  logic       room_kept;      // next write place free if nothing is taken
  logic       room_taken;     // and if the head is taken now
  logic       prefer_second;  // bank granted next when both wait

  always_comb begin
    pick = 2'b00;
    if (report_valid_next[0] & ~grant[0] & (~(report_valid_next[1] & ~grant[1]) | ~prefer_second))
      pick = 2'b01;
    else if (report_valid_next[1] & ~grant[1])
      pick = 2'b10;
  end

  assign room_kept = ~|(write_next & (full | write_enable));
  assign room_taken = ~|(write_next & ((full & ~read_at) | write_enable));
  assign free_next = write_next & ~full_next;

  // Keep holds the two candidates apart, so that synthesis leaves the take
  // as the last select ahead of the flops.
  (* keep *) logic [1:0] grant_kept;
  (* keep *) logic [1:0] grant_taken;

  assign grant_kept = pick & {2{room_kept}};
  assign grant_taken = pick & {2{room_taken}};
  assign grant_next = pair_take ? grant_taken : grant_kept;

  (* keep *) always_ff @(posedge core_clk) begin
    if (core_reset) begin
      grant <= 2'b00;
      prefer_second <= 1'b0;
    end else begin
      grant <= grant_next;
      if (|grant_next)
        prefer_second <= grant_next[0];
    end
  end

  // The grant and this copy carry keep so that synthesis does not merge
  // them. The arbiter loop then stays compact while the copy is placed
  // among the groups that it drives.
  (* keep *) always_ff @(posedge core_clk) begin
    if (core_reset)
      grant_sent <= 2'b00;
    else
      grant_sent <= grant_next;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      write_enable <= '0;
    else
      write_enable <= write_next & {PLACES{|grant_next}};
  end

  // With a one-hot write position, its place is free exactly when there is room.
  room_is_free : assert property (@(posedge core_clk) disable iff (core_reset)
    ~$onehot(write_at) | ((pair_take ? room_taken : room_kept) == (|free_next)));

  assign report_pop = grant;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      full <= '0;
      write_at <= PLACES'(1);
      read_at <= PLACES'(1);
      count <= 2'd0;
    end else begin
      full <= full_next;
      write_at <= write_next;
      read_at <= read_next;
      count <= count + 2'(push) - 2'(pair_take);
    end
  end

  // DATA
  // Every 32-bit group forms its own data select, write enables and read
  // select from registers of its own, placed among that group's flops. The
  // only signals that reach a group from outside are registered: the grant
  // copy, the take and the reset.
  //
  // The popped bank holds its report for the cycle after the pop, so the
  // groups select it in that cycle from a plain copy of the grant. The
  // direct pair writes it into its place at the end of that cycle. With the
  // input stage the report is registered beside the banks at that edge and
  // written one cycle later, and a take in that cycle reads the stage
  // register instead of the place. The final stage takes a report two
  // cycles after its grant at the earliest, so the count and the
  // throughput are as without the stage.
  localparam int SELECT_COPIES = 4;  // data select copies in each group
  localparam int SELECT_WIDTH = GROUP_WIDTH / SELECT_COPIES;

  for (genvar group = 0; group < GROUPS; group++) begin : g_part
    localparam int LOW = GROUP_WIDTH * group;

    logic [PLACES-1:0][GROUP_WIDTH-1:0] slot;  // this group's part of every place
    logic                     group_reset;
    logic [SELECT_COPIES-1:0] select_second;  // one copy for each byte
    logic                     loading;       // grant of the last cycle
    logic                     write_now;
    logic [PLACES-1:0]        write_place;
    logic [PLACES-1:0]        read_place;
    logic [GROUP_WIDTH-1:0]   granted;
    logic [GROUP_WIDTH-1:0]   write_data;
    logic [GROUP_WIDTH-1:0]   slot_data;
    logic [GROUP_WIDTH-1:0]   part_data;

    // The group's reset copy releases one edge after the pair's. No grant
    // can be made in that first cycle, so the group misses nothing.
    (* keep *) always_ff @(posedge core_clk) begin
      group_reset <= core_reset;
    end

    (* keep *) always_ff @(posedge core_clk) begin
      if (group_reset)
        loading <= 1'b0;
      else
        loading <= |grant_sent;
    end

    // The copies are written one process each, because synthesis merges
    // equal bits of one register.
    for (genvar part = 0; part < SELECT_COPIES; part++) begin : g_select
      localparam int BIT = LOW + SELECT_WIDTH * part;

      (* keep *) always_ff @(posedge core_clk) begin
        select_second[part] <= grant_sent[1];
      end

      assign granted[SELECT_WIDTH*part +: SELECT_WIDTH] = select_second[part] ? report_data[1][BIT +: SELECT_WIDTH]
                                                                              : report_data[0][BIT +: SELECT_WIDTH];
    end

    // Places are written in turn, so the group tracks the write position
    // from its own writes.
    (* keep *) always_ff @(posedge core_clk) begin
      if (group_reset) begin
        write_place <= PLACES'(1);
        read_place <= PLACES'(1);
      end else begin
        if (write_now)
          write_place <= {write_place[PLACES-2:0], write_place[PLACES-1]};
        if (group_take)
          read_place <= {read_place[PLACES-2:0], read_place[PLACES-1]};
      end
    end

    always_ff @(posedge core_clk) begin
      for (int place = 0; place < PLACES; place++) begin
        if (write_now & write_place[place])
          slot[place] <= write_data;
      end
    end

    always_comb begin
      slot_data = '0;
      for (int place = 0; place < PLACES; place++) begin
        if (read_place[place])
          slot_data = slot_data | slot[place];
      end
    end

    if (INPUT_STAGE) begin : g_stage
      logic [GROUP_WIDTH-1:0] granted_held;
      logic                   loading_late;
      logic                   read_held;

      always_ff @(posedge core_clk) begin
        granted_held <= granted;
      end

      (* keep *) always_ff @(posedge core_clk) begin
        if (group_reset)
          loading_late <= 1'b0;
        else
          loading_late <= loading;
      end

      assign write_now = loading_late;
      assign write_data = granted_held;
      assign read_held = loading_late & (|(write_place & read_place));
      assign part_data = read_held ? granted_held : slot_data;
    end else begin : g_direct
      assign write_now = loading;
      assign write_data = granted;
      assign part_data = slot_data;

      no_take_before_write : assert property (@(posedge core_clk) disable iff (core_reset | group_reset)
        ~(group_take & write_now & (|(write_place & read_place))));
    end

    assign pair_data[LOW +: GROUP_WIDTH] = part_data;

    selects_agree : assert property (@(posedge core_clk) disable iff (core_reset | group_reset)
      (read_place == read_at)
      & (loading == (|$past(grant)))
      & (~loading | (select_second == {SELECT_COPIES{$past(grant[1])}})));
  end

  assign pair_count = count;

  // CHECKS
  take_copies_agree : assert property (@(posedge core_clk) disable iff (core_reset) group_take == pair_take);

  no_take_when_empty : assert property (@(posedge core_clk) disable iff (core_reset)
    ~(pair_take & (count == 2'd0)));

  pop_only_valid : assert property (@(posedge core_clk) disable iff (core_reset)
    ~(|(report_pop & ~report_valid)));

  write_only_free : assert property (@(posedge core_clk) disable iff (core_reset)
    ~(|(write_enable & full)) & ((|write_enable) == (|grant)));

  count_matches_places : assert property (@(posedge core_clk) disable iff (core_reset)
    count == 2'($countones(full)));

  // A popped report stays on the bank's bus for the next cycle.
  for (genvar bank = 0; bank < 2; bank++) begin : g_held_check
    popped_report_held : assert property (@(posedge core_clk) disable iff (core_reset)
      ~$past(grant[bank]) | (report_valid[bank] & (report_data[bank] == $past(report_data[bank]))));
  end

endmodule
