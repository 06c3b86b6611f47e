// Configuration registers and event counters, written and read in band.
module pnr_csr (
  input  logic         clk,
  input  logic         reset,

  // From ingress
  input  logic         config_write,
  input  logic         config_read,
  input  logic [15:0]  config_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  config_data,  // [31:21] is stored by no register
  /* verilator lint_on UNUSEDSIGNAL */

  // Events
  input  logic         count_postcard,
  input  logic         count_drop,
  input  logic         count_malformed,
  input  logic         count_hop_range,
  input  logic         count_reordered,
  input  logic         count_missing,
  input  logic [3:0]   count_duplicate,  // one bit per bank
  input  logic [3:0]   count_collision,
  input  logic [3:0]   count_late,
  input  logic [3:0]   count_timeout,
  input  logic         count_report,

  input  logic [15:0]  now,

  // Settings
  output logic [20:0]  a_latency_scale,
  output logic [20:0]  a_qdepth_scale,
  output logic [20:0]  b_latency_scale,
  output logic [20:0]  b_qdepth_scale,
  output logic [14:0]  timeout,

  // Read reply
  output logic         reply_valid,
  output logic         reply_valid_next,  // the value reply_valid takes at the next edge
  output logic [511:0] reply_data
);

  // ADDRESSES
  localparam logic [15:0] ADDRESS_ID              = 16'h0000;
  localparam logic [15:0] ADDRESS_TIMEOUT         = 16'h0004;
  localparam logic [15:0] ADDRESS_A_LATENCY_SCALE = 16'h0008;
  localparam logic [15:0] ADDRESS_A_QDEPTH_SCALE  = 16'h000C;
  localparam logic [15:0] ADDRESS_B_LATENCY_SCALE = 16'h0010;
  localparam logic [15:0] ADDRESS_B_QDEPTH_SCALE  = 16'h0014;
  localparam logic [15:0] ADDRESS_NOW             = 16'h0018;
  localparam logic [15:0] ADDRESS_COUNTERS        = 16'h0040;

  localparam logic [31:0] BLOCK_ID = 32'h504E_5201;

  // Counters from 0x0040 in steps of four: POSTCARDS, DROPS, MALFORMED,
  // HOP_RANGE, DUPLICATES, COLLISIONS, LATE, REPORTS, TIMEOUTS, REORDERED,
  // MISSING.
  localparam int COUNTERS = 11;

  function automatic logic [2:0] ones(logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // RESET COPY
  // The counters take no copy. Reset reaches them through their own clear
  // registers, each beside its 39 flops, since a shared copy cannot sit
  // among loads spread over the whole block.
  logic register_reset;

  (* keep *) always_ff @(posedge clk) begin
    register_reset <= reset;
  end

  // SETTINGS
  always_ff @(posedge clk) begin
    if (register_reset) begin
      timeout         <= 15'h0062;
      a_latency_scale <= 21'h00_0001;
      a_qdepth_scale  <= 21'h08_0001;
      b_latency_scale <= 21'h00_000A;
      b_qdepth_scale  <= 21'h08_0050;
    end else if (config_write) begin
      case (config_address)
        ADDRESS_TIMEOUT:         timeout         <= config_data[14:0];
        ADDRESS_A_LATENCY_SCALE: a_latency_scale <= config_data[20:0];
        ADDRESS_A_QDEPTH_SCALE:  a_qdepth_scale  <= config_data[20:0];
        ADDRESS_B_LATENCY_SCALE: b_latency_scale <= config_data[20:0];
        ADDRESS_B_QDEPTH_SCALE:  b_qdepth_scale  <= config_data[20:0];
        default: ;
      endcase
    end
  end

  // EVENT REGISTER
  // Events and counter clears both wait one cycle here, so a clear drops
  // exactly the events that reach the ports in the cycle of its write.
  // Reset is a clear of every counter. The bank events arrive from across
  // the die, so each is registered as it comes and the four are summed in
  // the counter stage.
  logic [COUNTERS-1:0][3:0]  events;  // one bit per source
  logic [COUNTERS-1:0][3:0]  event_bits;
  logic [COUNTERS-1:0]       clear;
  logic [COUNTERS-1:0][31:0] counter;

  always_comb begin
    events[0]  = 4'(count_postcard);
    events[1]  = 4'(count_drop);
    events[2]  = 4'(count_malformed);
    events[3]  = 4'(count_hop_range);
    events[4]  = count_duplicate;
    events[5]  = count_collision;
    events[6]  = count_late;
    events[7]  = 4'(count_report);
    events[8]  = count_timeout;
    events[9]  = 4'(count_reordered);
    events[10] = 4'(count_missing);
  end

  // The event bits need no reset because the clear register is set
  // throughout reset and one edge after it, and a cleared counter ignores
  // its events.
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      event_bits[i] <= events[i];
      clear[i]      <= reset || (config_write && config_address == ADDRESS_COUNTERS + 16'(4 * i));
    end
  end

  // COUNTERS
  // The events are added to the low nibble only. Each higher nibble has a
  // registered flag that is set while all its bits are one. The carry into
  // nibble k is the low nibble's carry ANDed with an enable formed from the
  // flags alone, so the low carry passes one gate before the nibble adds.
  // Once every higher nibble is full they hold, and a carry out of the low
  // nibble saturates it.
  logic [COUNTERS-1:0][7:1]  nibble_full;
  logic [COUNTERS-1:0][7:1]  nibble_enable;
  logic [COUNTERS-1:0]       upper_full;
  logic [COUNTERS-1:0][4:0]  low_sum;
  logic [COUNTERS-1:0][7:1]  nibble_carry;
  logic [COUNTERS-1:0]       saturated;
  logic [COUNTERS-1:0][31:0] counter_next;
  logic [COUNTERS-1:0][7:1]  nibble_full_next;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      upper_full[i] = &nibble_full[i];
      for (int k = 1; k < 8; k++) begin
        nibble_enable[i][k] = ~upper_full[i];
        for (int j = 1; j < k; j++) begin
          nibble_enable[i][k] = nibble_enable[i][k] & nibble_full[i][j];
        end
      end

      low_sum[i]      = {1'b0, counter[i][3:0]} + 5'(ones(event_bits[i]));
      nibble_carry[i] = nibble_enable[i] & {7{low_sum[i][4]}};
      saturated[i]    = low_sum[i][4] & upper_full[i];

      counter_next[i][3:0] = saturated[i] ? 4'hF : low_sum[i][3:0];
      for (int k = 1; k < 8; k++) begin
        counter_next[i][4*k +: 4] = counter[i][4*k +: 4] + 4'(nibble_carry[i][k]);
        nibble_full_next[i][k]    = nibble_carry[i][k] ? counter[i][4*k +: 4] == 4'hE : nibble_full[i][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (clear[i]) begin
        counter[i]     <= '0;
        nibble_full[i] <= '0;
      end else begin
        counter[i]     <= counter_next[i];
        nibble_full[i] <= nibble_full_next[i];
      end
    end
  end

  // READ
  // The settings sit by the ingress at the west end of the spine and the
  // counters by the report assembler at the east end, so each side is read
  // with selects of its own. A select is registered once for every byte of
  // its register, since the bits of a counter spread with their carry logic.
  // The settings are gathered from the read's address as it arrives and the
  // result crosses the die in the next cycle. The counter selects are decoded
  // a cycle later from the registered address, beside the counters.
  localparam int SETTINGS = 7;
  localparam int GROUPS   = 3;

  logic [SETTINGS-1:0][31:0] setting_source;

  always_comb begin
    setting_source[0] = BLOCK_ID;
    setting_source[1] = 32'(timeout);
    setting_source[2] = 32'(a_latency_scale);
    setting_source[3] = 32'(a_qdepth_scale);
    setting_source[4] = 32'(b_latency_scale);
    setting_source[5] = 32'(b_qdepth_scale);
    setting_source[6] = 32'(now);
  end

  // Settings selects
  logic                     read_pending;
  logic [15:0]              read_address;
  logic [3:0][SETTINGS-1:0] setting_select;  // one copy per byte
  logic [SETTINGS-1:0]      setting_match;

  always_comb begin
    setting_match[0] = config_address == ADDRESS_ID;
    setting_match[1] = config_address == ADDRESS_TIMEOUT;
    setting_match[2] = config_address == ADDRESS_A_LATENCY_SCALE;
    setting_match[3] = config_address == ADDRESS_A_QDEPTH_SCALE;
    setting_match[4] = config_address == ADDRESS_B_LATENCY_SCALE;
    setting_match[5] = config_address == ADDRESS_B_QDEPTH_SCALE;
    setting_match[6] = config_address == ADDRESS_NOW;
  end

  always_ff @(posedge clk) begin
    if (register_reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= config_read;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= config_address;
  end

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_setting_select
    (* keep *) always_ff @(posedge clk) begin
      setting_select[byte_index] <= setting_match;
    end
  end

  // Settings gather and counter selects
  logic [31:0]              setting_value;
  logic                     select_pending;
  logic [15:0]              select_address;
  logic [31:0]              setting_part;
  logic [3:0][COUNTERS-1:0] counter_select;  // one copy per byte
  logic [COUNTERS-1:0]      counter_match;

  always_comb begin
    setting_value = '0;
    for (int i = 0; i < SETTINGS; i++) begin
      for (int b = 0; b < 32; b++) begin
        setting_value[b] = setting_value[b] | (setting_source[i][b] & setting_select[b / 8][i]);
      end
    end
    for (int i = 0; i < COUNTERS; i++) begin
      counter_match[i] = read_address == ADDRESS_COUNTERS + 16'(4 * i);
    end
  end

  always_ff @(posedge clk) begin
    if (register_reset) begin
      select_pending <= 1'b0;
    end else begin
      select_pending <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    select_address <= read_address;
    setting_part   <= setting_value;
  end

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_counter_select
    (* keep *) always_ff @(posedge clk) begin
      counter_select[byte_index] <= counter_match;
    end
  end

  // Counter gather
  // The first six counters and the last five make a group each.
  localparam int LOW_COUNTERS = 6;

  logic [GROUPS-1:1][31:0] counter_part;

  always_comb begin
    counter_part = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      for (int b = 0; b < 32; b++) begin
        if (i < LOW_COUNTERS) begin
          counter_part[1][b] = counter_part[1][b] | (counter[i][b] & counter_select[b / 8][i]);
        end else begin
          counter_part[2][b] = counter_part[2][b] | (counter[i][b] & counter_select[b / 8][i]);
        end
      end
    end
  end

  logic                    gather_pending;
  logic [15:0]             gather_address;
  logic [GROUPS-1:0][31:0] gather_part;

  always_ff @(posedge clk) begin
    if (register_reset) begin
      gather_pending <= 1'b0;
    end else begin
      gather_pending <= select_pending;
    end
  end

  always_ff @(posedge clk) begin
    gather_address <= select_address;
    gather_part    <= {counter_part, setting_part};
  end

  // REPLY
  logic [15:0] reply_address;
  logic [31:0] reply_value;

  assign reply_valid_next = ~register_reset & gather_pending;

  always_ff @(posedge clk) begin
    reply_valid <= reply_valid_next;
  end

  always_ff @(posedge clk) begin
    reply_address <= gather_address;
    reply_value   <= gather_part[0] | gather_part[1] | gather_part[2];
  end

  assign reply_data = {448'b0, reply_value, reply_address, 8'h00, 8'h90};

  // CHECKS
  always_ff @(posedge clk) begin
    if (clear == '0) begin
      for (int i = 0; i < COUNTERS; i++) begin
        for (int k = 1; k < 8; k++) begin
          assert (nibble_full[i][k] == (&counter[i][4*k +: 4]));
        end
      end
    end
  end

endmodule
