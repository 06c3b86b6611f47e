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
  input  logic              pair_take
);

  localparam int PLACES = 3;
  localparam int GROUPS = 16;
  localparam int GROUP_WIDTH = 512 / GROUPS;

  // PLACES
  // The write and read positions are one-hot. Each place has its own full
  // bit, and its own write enable held in a flop.
  logic [PLACES-1:0] full;
  logic [PLACES-1:0] write_at;
  logic [PLACES-1:0] read_at;
  logic [PLACES-1:0] write_enable;  // place loaded at this edge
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
  assign free_next = write_next & ~full_next;

  // ARBITER
  // The pops of the next cycle are chosen in this one, from each bank's
  // next valid bit and the places free at the next edge, and held in flops
  // that drive the pops, the data select and the write enables. A bank
  // popped now still shows that report in the next cycle, so it waits one
  // cycle, which costs nothing because a bank makes at most one report every
  // second cycle. The take frees its place only an edge later, so a report
  // holds a place for three cycles and three places keep the stream at one
  // report a cycle.
  logic [1:0] grant;          // banks popped in this cycle
  logic [1:0] request_next;
  logic [1:0] grant_next;
  logic       prefer_second;  // bank granted next when both wait

  assign request_next = report_valid_next & ~grant & {2{|free_next}};

  always_comb begin
    grant_next = 2'b00;
    if (request_next[0] & (~request_next[1] | ~prefer_second))
      grant_next = 2'b01;
    else if (request_next[1])
      grant_next = 2'b10;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      grant <= 2'b00;
      prefer_second <= 1'b0;
    end else begin
      grant <= grant_next;
      if (|grant_next)
        prefer_second <= grant_next[0];
    end
  end

  // The enables and the read position below equal copies in every group,
  // so they carry keep as well. Without it synthesis folds them into one
  // copy, which then sits among one group of the data with the arbiter
  // loop running through it.
  (* keep *) always_ff @(posedge core_clk) begin
    if (core_reset)
      write_enable <= '0;
    else
      write_enable <= free_next & {PLACES{|grant_next}};
  end

  (* keep *) always_ff @(posedge core_clk) begin
    if (core_reset)
      read_at <= PLACES'(1);
    else
      read_at <= read_next;
  end

  assign report_pop = grant;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      full <= '0;
      write_at <= PLACES'(1);
      count <= 2'd0;
    end else begin
      full <= full_next;
      write_at <= write_next;
      count <= count + 2'(push) - 2'(pair_take);
    end
  end

  // DATA
  // The data select, the write enables and the read select are driven by
  // their own copies, one set for each 32-bit group of the word, placed
  // among that group's flops.
  //
  // With the input stage, the granted report is registered beside the banks
  // and written into its place one cycle later, so the slots and their
  // enables need not sit by the banks. The place still counts as full from
  // the grant. The final stage decides a take from the count of the next
  // cycle and reads a cycle after that, so the late write is always in time.
  for (genvar group = 0; group < GROUPS; group++) begin : g_part
    localparam int LOW = GROUP_WIDTH * group;

    logic [PLACES-1:0][GROUP_WIDTH-1:0] slot;  // this group's part of every place
    logic                   select_second;
    logic [PLACES-1:0]      load_place;
    logic [PLACES-1:0]      read_place;
    logic [GROUP_WIDTH-1:0] granted;
    logic [GROUP_WIDTH-1:0] write_data;
    logic [GROUP_WIDTH-1:0] part_data;

    (* keep *) always_ff @(posedge core_clk) begin
      select_second <= grant_next[1];
    end

    assign granted = select_second ? report_data[1][LOW +: GROUP_WIDTH]
                                   : report_data[0][LOW +: GROUP_WIDTH];

    if (INPUT_STAGE) begin : g_stage
      logic [GROUP_WIDTH-1:0] granted_held;

      always_ff @(posedge core_clk) begin
        granted_held <= granted;
      end

      // These copies take the enables of the last cycle from their flops,
      // so no logic sits ahead of them.
      (* keep *) always_ff @(posedge core_clk) begin
        if (core_reset)
          load_place <= '0;
        else
          load_place <= write_enable;
      end

      assign write_data = granted_held;

      late_copies_agree : assert property (@(posedge core_clk) disable iff (core_reset)
        load_place == $past(write_enable));

      no_take_before_write : assert property (@(posedge core_clk) disable iff (core_reset)
        ~(pair_take & (|(read_at & load_place))));
    end else begin : g_direct
      (* keep *) always_ff @(posedge core_clk) begin
        if (core_reset)
          load_place <= '0;
        else
          load_place <= free_next & {PLACES{|grant_next}};
      end

      assign write_data = granted;

      copies_agree : assert property (@(posedge core_clk) disable iff (core_reset)
        load_place == write_enable);
    end

    (* keep *) always_ff @(posedge core_clk) begin
      if (core_reset)
        read_place <= PLACES'(1);
      else
        read_place <= read_next;
    end

    always_ff @(posedge core_clk) begin
      for (int place = 0; place < PLACES; place++) begin
        if (load_place[place])
          slot[place] <= write_data;
      end
    end

    always_comb begin
      part_data = '0;
      for (int place = 0; place < PLACES; place++) begin
        if (read_place[place])
          part_data = part_data | slot[place];
      end
    end

    assign pair_data[LOW +: GROUP_WIDTH] = part_data;

    selects_agree : assert property (@(posedge core_clk) disable iff (core_reset)
      (read_place == read_at) & (~(|grant) | (select_second == grant[1])));
  end

  assign pair_count = count;

  // CHECKS
  no_take_when_empty : assert property (@(posedge core_clk) disable iff (core_reset)
    ~(pair_take & (count == 2'd0)));

  pop_only_valid : assert property (@(posedge core_clk) disable iff (core_reset)
    ~(|(report_pop & ~report_valid)));

  write_only_free : assert property (@(posedge core_clk) disable iff (core_reset)
    ~(|(write_enable & full)) & ((|write_enable) == (|grant)));

  count_matches_places : assert property (@(posedge core_clk) disable iff (core_reset)
    count == 2'($countones(full)));

endmodule
