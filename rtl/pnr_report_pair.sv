// Round-robin merge of two bank report streams into a queue of three places.
module pnr_report_pair (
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
  localparam int PARTS = 8;
  localparam int WIDTH = 512 / PARTS;
  localparam int CONTROL = PARTS;  // the copy that drives the pops and the count

  function automatic logic [PLACES-1:0] rotate(input logic [PLACES-1:0] position);
    return {position[PLACES-2:0], position[PLACES-1]};
  endfunction

  // ARBITER COPIES
  // Each part of the word has a whole arbiter of its own, placed among its
  // data flops, and one more copy drives the pops and the count. A select or
  // write enable is then a flop beside the bits it drives, and only the
  // inputs cross the pair. The copies see the same inputs and reset, so they
  // stay equal. keep stops synthesis from merging them back into one.
  logic [PARTS:0][1:0]        copy_grant;
  logic [PARTS:0][1:0]        copy_count;
  logic [PARTS:0][PLACES-1:0] copy_write_enable;
  logic [PARTS:0][PLACES-1:0] copy_read_at;

  for (genvar copy = 0; copy <= PARTS; copy++) begin : g_copy
    logic [1:0]        grant;          // banks popped in this cycle
    logic              prefer_second;  // bank granted next when both wait
    logic [1:0]        count;
    logic [PLACES-1:0] write_at;
    logic [PLACES-1:0] read_at;
    logic [PLACES-1:0] write_enable;   // place loaded at this edge
    logic              push;
    logic              room_next;
    logic [1:0]        request_next;
    logic [1:0]        grant_next;
    logic [PLACES-1:0] write_next;
    logic [PLACES-1:0] read_next;

    // Places fill in ring order, so the place under the write position is
    // free at the next edge exactly when the queue will not be full.
    assign push = |grant;
    assign room_next = pair_take ? ~((count == 2'd3) & push) : ~((count == 2'd3) | ((count == 2'd2) & push));
    assign write_next = push ? rotate(write_at) : write_at;
    assign read_next = pair_take ? rotate(read_at) : read_at;

    // A bank popped in this cycle still shows that report in the next one.
    assign request_next = report_valid_next & ~grant & {2{room_next}};

    always_comb begin
      grant_next = 2'b00;
      if (request_next[0] & (~request_next[1] | ~prefer_second))
        grant_next = 2'b01;
      else if (request_next[1])
        grant_next = 2'b10;
    end

    (* keep *) always_ff @(posedge core_clk) begin
      if (core_reset) begin
        grant <= 2'b00;
        prefer_second <= 1'b0;
        count <= 2'd0;
        write_at <= PLACES'(1);
        read_at <= PLACES'(1);
        write_enable <= '0;
      end else begin
        grant <= grant_next;
        if (|grant_next)
          prefer_second <= grant_next[0];
        count <= count + 2'(push) - 2'(pair_take);
        write_at <= write_next;
        read_at <= read_next;
        write_enable <= write_next & {PLACES{|grant_next}};
      end
    end

    assign copy_grant[copy] = grant;
    assign copy_count[copy] = count;
    assign copy_write_enable[copy] = write_enable;
    assign copy_read_at[copy] = read_at;

    copies_agree : assert property (@(posedge core_clk) disable iff (core_reset)
      (grant == copy_grant[CONTROL]) & (count == copy_count[CONTROL])
      & (write_enable == copy_write_enable[CONTROL]) & (read_at == copy_read_at[CONTROL]));
  end

  assign report_pop = copy_grant[CONTROL];
  assign pair_count = copy_count[CONTROL];

  // DATA
  logic [511:0] slot [PLACES];

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic [WIDTH-1:0] granted_data;
    logic [WIDTH-1:0] part_data;

    assign granted_data = copy_grant[part][1] ? report_data[1][WIDTH*part +: WIDTH]
                                              : report_data[0][WIDTH*part +: WIDTH];

    for (genvar place = 0; place < PLACES; place++) begin : g_place
      always_ff @(posedge core_clk) begin
        if (copy_write_enable[part][place])
          slot[place][WIDTH*part +: WIDTH] <= granted_data;
      end
    end

    always_comb begin
      part_data = '0;
      for (int place = 0; place < PLACES; place++) begin
        if (copy_read_at[part][place])
          part_data = part_data | slot[place][WIDTH*part +: WIDTH];
      end
    end

    assign pair_data[WIDTH*part +: WIDTH] = part_data;
  end

  // CHECKS
  no_take_when_empty : assert property (@(posedge core_clk) disable iff (core_reset)
    ~(pair_take & (pair_count == 2'd0)));

  pop_only_valid : assert property (@(posedge core_clk) disable iff (core_reset)
    ~(|(report_pop & ~report_valid)));

  no_push_when_full : assert property (@(posedge core_clk) disable iff (core_reset)
    ~((|report_pop) & (pair_count == 2'd3) & ~pair_take));

  one_write : assert property (@(posedge core_clk) disable iff (core_reset)
    $onehot0(copy_write_enable[CONTROL]) & $onehot0(report_pop));

endmodule
