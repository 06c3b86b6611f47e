// Reassembly bank: entry queue, read-modify-write pipeline with bypass, report FIFO.
module pnr_bank #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         scan_mode,

  input  logic         entry_valid,
  input  logic [145:0] entry_data,
  output logic         credit,

  input  logic         scan_valid,
  input  logic [7:0]   scan_bucket,
  output logic         scan_taken,

  input  logic         step_valid,   // pulse, add step to now
  input  logic [15:0]  step,
  input  logic [14:0]  timeout,

  output logic         report_valid,
  output logic         report_valid_next,  // the value report_valid takes at the next edge
  output logic [511:0] report_data,
  input  logic         report_pop,

  output logic         count_duplicate,
  output logic         count_collision,
  output logic         count_late,
  output logic         count_timeout,
  output logic         init_done
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int REPORT_DEPTH  = 4;

  // FORMATS
  typedef struct packed {
    logic [7:0]  bucket;
    logic [63:0] key;
    logic [2:0]  hop;
    logic        end_marker;
    logic        drop;
    logic [12:0] sequence_result;  // checked, kind, missing count
    logic [55:0] record;
  } access_t;

  // The field order stores the stamp in data0 and every other input of the
  // bypass facts in data2, which faces the key macro across their channel.
  typedef struct packed {
    logic        valid;
    logic        closed;
    logic [5:0]  present;
    logic        end_known;
    logic [2:0]  end_index;
    logic        end_kind;
    logic [5:0]  duplicate;
    logic [12:0] sequence_result;
    logic [15:0] stamp;            // first seen while open, close time once closed
  } state_t;

  typedef struct packed {
    logic [63:0]      key;
    state_t           state;
    logic [5:0][55:0] records;
  } entry_t;

  // Only the fields of a packet report that can be nonzero are stored.
  typedef struct packed {
    logic [5:0][55:0] records;
    logic [9:0]       missing;
    logic [63:0]      key;
    logic [15:0]      first_seen;
    logic [5:0]       duplicate;
    logic [5:0]       gap;
    logic [5:0]       present;
    logic [2:0]       end_index;
    logic             collision;
    logic [1:0]       sequence_kind;
    logic             sequence_checked;
    logic             end_kind;
    logic             end_known;
    logic             timeout;
  } report_t;

  // HOP MASKS
  function automatic logic [5:0] hop_bit(input logic [2:0] hop);
    return 6'(7'd1 << hop);
  endfunction

  function automatic logic [5:0] hops_below(input logic [2:0] hop);
    return 6'((7'd1 << hop) - 7'd1);
  endfunction

  function automatic logic [5:0] hops_through(input logic [2:0] hop);
    return hops_below(hop) | hop_bit(hop);
  endfunction

  function automatic logic [5:0] gap_mask(input logic [5:0] present, input logic end_known,
                                          input logic [2:0] end_index);
    logic [5:0] above;
    logic [5:0] limit;
    above[5] = 1'b0;
    for (int h = 4; h >= 0; h--) begin
      above[h] = above[h + 1] | present[h + 1];
    end
    limit = end_known ? hops_below(end_index) : above;
    return ~present & limit;
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] queue_next(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // RESETS
  // Second level of the reset tree. The three registers are equal, and each
  // clears one part of the bank, so none of them drives far.
  logic reset_queue;
  logic reset_pipeline;
  logic reset_report;

  (* keep *) always_ff @(posedge clk) reset_queue <= reset;
  (* keep *) always_ff @(posedge clk) reset_pipeline <= reset;
  (* keep *) always_ff @(posedge clk) reset_report <= reset;

  // INPUT REGISTERS
  // Signals from the dispatcher side of the die are registered here first.
  // The scanner pointer moves an edge after scan_taken and is copied an edge
  // later, which still lands before the next issue slot.
  logic        step_seen;
  logic [15:0] step_copy;
  logic [14:0] timeout_copy;
  logic        scan_request;
  logic [7:0]  scan_address;
  logic        pop_seen;

  // Every bank registers the same step and timeout, so keep stops synthesis
  // from merging the four copies into one far from three banks.
  (* keep *) always_ff @(posedge clk) begin
    step_copy <= step;
    timeout_copy <= timeout;
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      step_seen <= 1'b0;
    end else begin
      step_seen <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    scan_address <= scan_bucket;
  end

  always_ff @(posedge clk) begin
    if (reset_pipeline) begin
      scan_request <= 1'b0;
    end else begin
      scan_request <= scan_valid;
    end
  end

  // A pop takes effect an edge after the assembler asserts it, so the
  // assembler skips a bank in the cycle after popping it.
  always_ff @(posedge clk) begin
    if (reset_report) begin
      pop_seen <= 1'b0;
    end else begin
      pop_seen <= report_pop;
    end
  end

  // CLOCK GATE
  // The queue runs on the free clock, so the enable needs no input from
  // outside the bank.
  logic gated_clk;
  logic gate_enable;
  logic queue_not_empty;
  logic front_valid;
  logic merge_valid;

  assign gate_enable = reset_pipeline | ~init_done | queue_not_empty | scan_request
                     | front_valid | merge_valid | pop_seen;

  pnr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // TIME BASE
  // This copy of now adds each step at the same edge as the age unit's own,
  // so it must reset on the bank's reset input, which acts at the same edge
  // as the age unit's, and not on the later registered copies.
  logic [15:0] now;

  always_ff @(posedge clk) begin
    if (reset) begin
      now <= 16'd0;
    end else if (step_seen) begin
      now <= now + step_copy;
    end
  end

  // An access ages and stamps with now as it stood in its Read cycle. The
  // unexpired window is [now - timeout, now] modulo 2^16, so an access
  // needs two magnitude compares and no subtraction. time_now only stamps,
  // and the compares take a kept copy of their own, so that neither is
  // pulled between the stamp logic and the compares.
  logic [15:0] time_now;
  logic [15:0] window_end;
  logic [15:0] window_start;
  logic        window_wraps;

  (* keep *) always_ff @(posedge gated_clk) begin
    time_now <= now;
  end

  (* keep *) always_ff @(posedge gated_clk) begin
    window_end <= now;
    {window_wraps, window_start} <= {1'b0, now} - {2'b00, timeout_copy};
  end

  // ENTRY QUEUE
  access_t                  queue_data [QUEUE_DEPTH];
  access_t                  queue_head;
  logic [POINTER_WIDTH-1:0] queue_write_pointer;
  logic [POINTER_WIDTH-1:0] queue_read_pointer;
  logic [POINTER_WIDTH-1:0] address_pointer;  // copy of the read pointer for the macro address
  logic [7:0]               head_bucket;
  logic [POINTER_WIDTH:0]   queue_count;
  logic                     queue_pop;

  assign queue_not_empty = (queue_count != '0);
  assign queue_head = queue_data[queue_read_pointer];
  assign head_bucket = queue_data[address_pointer].bucket;

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      queue_data[queue_write_pointer] <= entry_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_queue) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (entry_valid) begin
        queue_write_pointer <= queue_next(queue_write_pointer);
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_next(queue_read_pointer);
      end
      queue_count <= queue_count + (POINTER_WIDTH + 1)'(entry_valid) - (POINTER_WIDTH + 1)'(queue_pop);
    end
  end

  // The read pointer selects all 146 bits of the head, so the macro address
  // reads the head's bucket through a copy of its own beside the address.
  (* keep *) always_ff @(posedge clk) begin
    if (reset_queue) begin
      address_pointer <= '0;
    end else if (queue_pop) begin
      address_pointer <= queue_next(address_pointer);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_queue) begin
      credit <= 1'b0;
    end else begin
      credit <= queue_pop;
    end
  end

  // ISSUE
  // Accesses issue only in even cycles, so reads reach the macros on odd
  // edges and writes on even edges. A copy of the phase drives the load
  // enables of the Merge stage register, so that no single flop fans out to
  // all the wide stage registers.
  logic       odd_cycle;
  logic       merge_phase;
  logic       address_phase;
  logic [2:0] report_claims;  // FIFO places held or claimed by accesses in flight
  logic       report_space;
  logic       issue_slot;
  logic       issue_head;
  logic       issue_scan;
  logic       issue;

  always_ff @(posedge gated_clk) begin
    if (reset_pipeline) begin
      odd_cycle <= 1'b0;
      merge_phase <= 1'b0;
    end else begin
      odd_cycle <= ~odd_cycle;
      merge_phase <= ~merge_phase;
    end
  end

  // A third copy of the phase steers only the macro address, which sits
  // beside the macros and away from the rest of the phase's loads.
  (* keep *) always_ff @(posedge gated_clk) begin
    if (reset_pipeline) begin
      address_phase <= 1'b0;
    end else begin
      address_phase <= ~address_phase;
    end
  end

  assign report_space = (report_claims < 3'(REPORT_DEPTH));
  assign issue_slot = init_done & ~odd_cycle & report_space;
  assign issue_head = issue_slot & queue_not_empty;
  assign issue_scan = issue_slot & ~queue_not_empty & scan_request;
  assign issue = issue_head | issue_scan;
  assign queue_pop = issue_head;
  assign scan_taken = issue_scan;

  // READ AND BYPASS STAGE REGISTER
  // Holds the access through its Read and Bypass cycles.
  access_t     front;
  logic        front_scan;
  logic [63:0] compare_key;

  always_ff @(posedge gated_clk) begin
    if (reset_pipeline) begin
      front_valid <= 1'b0;
    end else if (~odd_cycle) begin
      front_valid <= issue;
    end
  end

  // Both this register and the key copy below carry keep, because synthesis
  // otherwise folds the equal key bits into one register with every load.
  (* keep *) always_ff @(posedge gated_clk) begin
    if (issue_head) begin
      front <= queue_head;
    end else if (issue_scan) begin
      front.bucket <= scan_address;
    end
    if (issue) begin
      front_scan <= issue_scan;
    end
  end

  // A copy of the access key for the read word's compare alone, so that it
  // can sit by the key macro. A scanner access leaves it as it is, because a
  // scan never uses the key compare.
  (* keep *) always_ff @(posedge gated_clk) begin
    if (issue_head) begin
      compare_key <= queue_head.key;
    end
  end

  // MACROS
  logic [7:0]   memory_address;
  logic         memory_enable;
  logic         memory_write;
  logic         chip_enable;
  logic [63:0]  write_key;
  state_t       write_state;
  logic [5:0][55:0] write_records;
  entry_t       write_entry;
  logic [63:0]  key_read_data;
  logic [127:0] data0_read_data;
  logic [127:0] data1_read_data;
  logic [127:0] data2_read_data;
  entry_t       read_entry;

  assign chip_enable = memory_enable & ~scan_mode;
  assign write_entry = {write_key, write_state, write_records};

  pnr_sram_256x64 u_key (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (write_key),
    .read_data    (key_read_data)
  );

  pnr_sram_256x128 u_data0 (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   ({write_state[15:0], write_records[1], write_records[0]}),
    .read_data    (data0_read_data)
  );

  pnr_sram_256x128 u_data1 (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   ({write_state[31:16], write_records[3], write_records[2]}),
    .read_data    (data1_read_data)
  );

  pnr_sram_256x128 u_data2 (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   ({write_state[47:32], write_records[5], write_records[4]}),
    .read_data    (data2_read_data)
  );

  assign read_entry = {key_read_data,
                       data2_read_data[127:112], data1_read_data[127:112], data0_read_data[127:112],
                       data2_read_data[111:0], data1_read_data[111:0], data0_read_data[111:0]};

  // BYPASS FACTS
  // Computed on the read word and on the forwarded entry in parallel, so the
  // read side starts as soon as the read data arrives. The registered bucket
  // compare selects one set just before the Merge stage register. Merge
  // finishes every fact with one or two gates: the key quarters are ANDed,
  // the missing hops are ORed, and each window compare is split at the byte.
  // The stamp comes from data0 and the other facts from data2 and the key
  // macro, so the window compares are a group of their own.
  typedef struct packed {
    logic [3:0] key_equal;  // one for each 16-bit quarter
    logic       open;
    logic       tombstone;
    logic       end_ok;     // the end is known, or the postcard ends the packet
    logic [5:0] missing;    // hops that still keep the entry from completing
  } facts_t;

  typedef struct packed {
    logic high_after_oldest;   // stamp[15:8] against the window ends
    logic high_at_oldest;
    logic high_before_newest;
    logic high_at_newest;
    logic low_from_oldest;     // stamp[7:0] against the window ends
    logic low_to_newest;
  } window_t;

  // A scan passes no hop and no end, so that its facts tell whether the
  // entry is complete as it is.
  function automatic facts_t entry_facts(
    input logic [3:0]  key_equal,
    input logic        valid,
    input logic        closed,
    input logic [5:0]  present,
    input logic        end_known,
    input logic [2:0]  end_index,
    input logic [5:0]  own_hop,
    input logic [5:0]  hops_before,
    input logic        ends
  );
    facts_t facts;
    facts.key_equal = key_equal;
    facts.open = valid & ~closed;
    facts.tombstone = valid & closed;
    facts.end_ok = end_known | ends;
    if (end_known) begin
      facts.missing = ~present & hops_through(end_index) & ~own_hop;
    end else begin
      facts.missing = ~present & hops_before;
    end
    return facts;
  endfunction

  function automatic window_t window_facts(input logic [15:0] stamp, input logic [15:0] oldest,
                                           input logic [15:0] newest);
    window_t window;
    window.high_after_oldest = (stamp[15:8] > oldest[15:8]);
    window.high_at_oldest = (stamp[15:8] == oldest[15:8]);
    window.high_before_newest = (stamp[15:8] < newest[15:8]);
    window.high_at_newest = (stamp[15:8] == newest[15:8]);
    window.low_from_oldest = (stamp[7:0] >= oldest[7:0]);
    window.low_to_newest = (stamp[7:0] <= newest[7:0]);
    return window;
  endfunction

  // READ: BUCKET COMPARE
  // The only access that can still be unwritten when this one reads is the
  // one in Merge now, which is in Write during our Bypass cycle. Only a
  // write is forwarded.
  access_t     merge_access;
  logic        merge_writes;
  logic        forward_match;
  logic [63:0] next_key;
  state_t      next_state;
  logic        forward_key_equal;

  logic       forward_next;
  logic       forward_window;  // copy of forward_match for the window compares
  logic [8:0] forward_entry;   // copies of forward_match for the entry select

  assign forward_next = odd_cycle & front_valid & merge_valid & merge_writes
                      & (front.bucket == merge_access.bucket);

  (* keep *) always_ff @(posedge gated_clk) begin
    if (reset_pipeline) begin
      forward_match <= 1'b0;
    end else begin
      forward_match <= forward_next;
    end
  end

  // forward_match itself selects only the facts and the record selects. The
  // window compares sit by data0 and take a copy of their own, and the
  // 448-bit entry select takes one copy for each key half, the state and
  // each record, so that every copy can sit among its own bits of the Merge
  // stage register.
  (* keep *) always_ff @(posedge gated_clk) begin
    if (reset_pipeline) begin
      forward_window <= 1'b0;
    end else begin
      forward_window <= forward_next;
    end
  end

  for (genvar k = 0; k < 9; k++) begin : g_forward_copy
    (* keep *) always_ff @(posedge gated_clk) begin
      if (reset_pipeline) begin
        forward_entry[k] <= 1'b0;
      end else begin
        forward_entry[k] <= forward_next;
      end
    end
  end

  // READ: FORWARDED ENTRY
  // The key that the write register takes at the end of this cycle is
  // compared with the access in Read now, so the forwarded entry needs no
  // key compare in Bypass. The fields of the write register that the facts
  // use are loaded again into kept copies beside the facts, because the
  // write register itself sits at the pins of three macros. All of these
  // are used only with forward_match.
  logic        forward_valid;
  logic        forward_closed;
  logic [5:0]  forward_present;
  logic        forward_end_known;
  logic [2:0]  forward_end_index;
  logic [15:0] forward_stamp;

  always_ff @(posedge gated_clk) begin
    forward_key_equal <= (next_key == front.key);
  end

  (* keep *) always_ff @(posedge gated_clk) begin
    forward_valid <= next_state.valid;
    forward_closed <= next_state.closed;
    forward_present <= next_state.present;
    forward_end_known <= next_state.end_known;
    forward_end_index <= next_state.end_index;
    forward_stamp <= next_state.stamp;
  end

  // READ: HOP MASKS
  // Decoded from the access in Read and held into Bypass, where front has
  // not changed yet, so the facts see them straight from flops. The own-hop
  // mask equals the record take copies bit for bit, and keep holds it apart
  // from them, beside the facts.
  logic       front_marker;
  logic [5:0] bypass_own_hop;
  logic [5:0] bypass_hops_before;
  logic       bypass_ends;

  assign front_marker = front.end_marker | front.drop;

  (* keep *) always_ff @(posedge gated_clk) begin
    bypass_own_hop <= front_scan ? 6'd0 : hop_bit(front.hop);
    bypass_hops_before <= hops_below(front.hop);
    bypass_ends <= ~front_scan & front_marker;
  end

  // BYPASS
  logic [3:0] read_key_equal;
  facts_t     read_facts;
  facts_t     write_facts;
  facts_t     bypass_facts;
  window_t    read_window;
  window_t    write_window;
  window_t    bypass_window;
  entry_t     bypass_entry;

  for (genvar q = 0; q < 4; q++) begin : g_key_quarter
    assign read_key_equal[q] = (read_entry.key[16 * q +: 16] == compare_key[16 * q +: 16]);
  end

  assign read_facts = entry_facts(read_key_equal, read_entry.state.valid,
                                  read_entry.state.closed, read_entry.state.present,
                                  read_entry.state.end_known, read_entry.state.end_index,
                                  bypass_own_hop, bypass_hops_before, bypass_ends);

  assign write_facts = entry_facts({4{forward_key_equal}}, forward_valid, forward_closed,
                                   forward_present, forward_end_known, forward_end_index,
                                   bypass_own_hop, bypass_hops_before, bypass_ends);

  assign read_window = window_facts(read_entry.state.stamp, window_start, window_end);
  assign write_window = window_facts(forward_stamp, window_start, window_end);

  assign bypass_facts = forward_match ? write_facts : read_facts;
  assign bypass_window = forward_window ? write_window : read_window;
  assign bypass_entry.key[63:32] = forward_entry[8] ? write_key[63:32] : read_entry.key[63:32];
  assign bypass_entry.key[31:0] = forward_entry[7] ? write_key[31:0] : read_entry.key[31:0];
  assign bypass_entry.state = forward_entry[6] ? write_state : read_entry.state;

  for (genvar h = 0; h < 6; h++) begin : g_bypass_record
    assign bypass_entry.records[h] = forward_entry[h] ? write_records[h] : read_entry.records[h];
  end

  // MERGE STAGE REGISTER
  // Holds the access and its entry through the Merge and Write cycles.
  logic        merge_scan;
  entry_t      merge_entry;
  facts_t      merge_facts;
  window_t     merge_window;
  logic [15:0] merge_now;
  logic        merge_wraps;

  always_ff @(posedge gated_clk) begin
    if (reset_pipeline) begin
      merge_valid <= 1'b0;
    end else if (~odd_cycle) begin
      merge_valid <= front_valid;
    end
  end

  // RECORD AND KEY SELECTS
  // The record and key selects of the write register are registered here
  // for each half record and each key half, so that no select net crosses
  // the bank's strip in Merge. Each copy carries keep, since the copies are
  // equal. The key compare settles last, so it is registered on its own and
  // the rest of each select is worked out for the case of a match.
  logic [5:0]  bypass_present;
  logic        bypass_open;
  logic        early_key_equal;  // a scan, or the forwarded key matches
  logic        bypass_key_equal;
  logic [11:0] record_key_equal;  // a scan, or the entry's own key
  logic [11:0] record_take;       // postcard of this hop
  logic [11:0] record_duplicate;  // postcard of a hop that a matching entry holds
  logic [11:0] record_hold;       // a matching entry keeps this record
  logic [1:0]  key_scan;

  assign bypass_present = forward_match ? forward_present : read_entry.state.present;
  assign bypass_open = front_scan | bypass_facts.open;
  assign early_key_equal = front_scan | (forward_match & forward_key_equal);
  assign bypass_key_equal = early_key_equal | (~forward_match & (&read_key_equal));

  for (genvar g = 0; g < 12; g++) begin : g_record_select
    localparam int H = g / 2;
    logic take;

    assign take = ~front_scan & (front.hop == 3'(H));

    (* keep *) always_ff @(posedge gated_clk) begin
      record_key_equal[g] <= bypass_key_equal;
      record_take[g] <= take;
      record_duplicate[g] <= take & bypass_open & bypass_present[H];
      record_hold[g] <= bypass_open & (~take | bypass_present[H]);
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_key_select
    (* keep *) always_ff @(posedge gated_clk) begin
      if (~merge_phase) begin
        key_scan[k] <= front_scan;
      end
    end
  end

  // merge_scan equals the key half copies, so keep holds it apart from them
  // for the decisions of Merge.
  (* keep *) always_ff @(posedge gated_clk) begin
    if (~merge_phase) begin
      merge_scan <= front_scan;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (~merge_phase) begin
      merge_access <= front;
      merge_entry <= bypass_entry;
      merge_now <= time_now;
      merge_wraps <= window_wraps;
    end
  end

  // The facts and the record selects are used in Merge alone, so they load at
  // every edge and need no enable mux. What they hold during Write reaches
  // only the loads of the write register and its forward copies at the end
  // of Write, which nothing reads before the next Merge loads them again.
  always_ff @(posedge gated_clk) begin
    merge_facts <= bypass_facts;
    merge_window <= bypass_window;
  end

  // MERGE: OUTCOME
  logic       key_equal;
  logic       complete;
  logic       after_oldest;
  logic       before_newest;
  logic       expired;
  logic       merge_keep;
  logic       postcard;
  logic       joins;
  logic       fresh;
  logic       collision;
  logic       displace;
  logic       late;
  logic [5:0] hop_mask;
  logic       marker;
  logic       single_complete;
  logic       late_entry;
  logic       scan_closes;
  logic       close_age;
  logic       close;
  logic       restamp;
  logic       invalidate;
  logic [5:0] duplicate_hops;
  logic       duplicate_hit;
  logic       merge_reports;

  // For a scan, complete means complete as the entry stands. For a postcard,
  // it means complete once the postcard's hop joins.
  assign key_equal = &merge_facts.key_equal;
  assign complete = merge_facts.end_ok & (merge_facts.missing == 6'd0);

  assign after_oldest = merge_window.high_after_oldest
                      | (merge_window.high_at_oldest & merge_window.low_from_oldest);
  assign before_newest = merge_window.high_before_newest
                       | (merge_window.high_at_newest & merge_window.low_to_newest);
  assign expired = merge_wraps ? ~(after_oldest | before_newest) : ~(after_oldest & before_newest);

  assign merge_keep = merge_scan | (merge_facts.open & key_equal);
  assign postcard = ~merge_scan;
  assign joins = postcard & merge_keep;
  assign fresh = ~merge_keep;
  assign collision = postcard & merge_facts.open & ~key_equal & ~expired;
  assign displace = postcard & merge_facts.open & ~key_equal & expired;
  assign late_entry = merge_facts.tombstone & key_equal & ~expired;
  assign late = postcard & late_entry;

  assign hop_mask = hop_bit(merge_access.hop);
  assign marker = merge_access.end_marker | merge_access.drop;

  // A fresh entry holds one hop, so it is complete only as a hop-0 end.
  assign single_complete = marker & (merge_access.hop == 3'd0);
  assign scan_closes = merge_facts.open & (complete | expired);

  // The close, write and report decisions are written out for each kind of
  // entry, so that each is a few gates from the Merge stage register. The
  // entry that a displaced one leaves behind stays open even when complete.
  always_comb begin
    if (merge_scan) begin
      close = scan_closes;
      restamp = scan_closes;
      merge_writes = scan_closes | (merge_facts.tombstone & expired);
      merge_reports = scan_closes;
    end else if (merge_facts.open) begin
      close = key_equal & (complete | expired);
      restamp = ~key_equal | complete | expired;
      merge_writes = key_equal | expired;
      merge_reports = ~key_equal | complete | expired;
    end else begin
      close = single_complete & ~late_entry;
      restamp = 1'b1;
      merge_writes = ~late_entry;
      merge_reports = single_complete & ~late_entry;
    end
  end

  assign close_age = expired & merge_facts.open & ~complete & (merge_scan | key_equal);
  assign invalidate = merge_scan & merge_facts.tombstone & expired;
  assign duplicate_hops = joins ? (hop_mask & merge_entry.state.present) : 6'd0;
  assign duplicate_hit = (duplicate_hops != 6'd0);

  // MERGE: NEW ENTRY
  logic [5:0][55:0] next_records;
  logic [5:0]       kept_present;
  logic             use_access_end;
  logic             use_access_sequence;
  logic [15:0]      first_seen;

  assign kept_present = merge_keep ? merge_entry.state.present : 6'd0;
  assign use_access_end = fresh | (joins & ~merge_entry.state.end_known);
  assign use_access_sequence = fresh | (joins & ~merge_entry.state.present[0]);

  always_comb begin
    next_key[63:32] = key_scan[1] ? merge_entry.key[63:32] : merge_access.key[63:32];
    next_key[31:0] = key_scan[0] ? merge_entry.key[31:0] : merge_access.key[31:0];

    next_state.valid = ~invalidate;
    next_state.closed = close;
    next_state.present = kept_present | (postcard ? hop_mask : 6'd0);
    next_state.duplicate = (merge_keep ? merge_entry.state.duplicate : 6'd0) | duplicate_hops;
    if (use_access_end) begin
      next_state.end_known = marker;
      next_state.end_index = marker ? merge_access.hop : 3'd0;
      next_state.end_kind = merge_access.drop;
    end else begin
      next_state.end_known = merge_entry.state.end_known;
      next_state.end_index = merge_entry.state.end_index;
      next_state.end_kind = merge_entry.state.end_kind;
    end
    next_state.stamp = restamp ? merge_now : merge_entry.state.stamp;
    if (use_access_sequence) begin
      next_state.sequence_result = merge_access.sequence_result;
    end else begin
      next_state.sequence_result = merge_entry.state.sequence_result;
    end
  end

  // The postcard's hop takes its record unless a kept entry already holds
  // that hop. Other hops keep the entry's record, or clear in a new entry.
  logic [11:0] insert;
  logic [11:0] hold;

  for (genvar g = 0; g < 12; g++) begin : g_record
    localparam int H = g / 2;
    localparam int L = (g % 2) * 28;
    assign insert[g] = record_take[g] & ~(record_duplicate[g] & record_key_equal[g]);
    assign hold[g] = record_hold[g] & record_key_equal[g];
    assign next_records[H][L +: 28] = ({28{insert[g]}} & merge_access.record[L +: 28])
                                    | ({28{hold[g]}} & merge_entry.records[H][L +: 28]);
  end

  assign first_seen = (fresh & ~displace) ? merge_now : merge_entry.state.stamp;

  // WRITE REGISTER AND MACRO PINS
  // The sweep after reset writes with the valid bit clear, so every address
  // becomes invalid. The rest of the word is written as it stands and is
  // never read from an entry that is not valid.
  logic [8:0] init_count;  // sweep address, and the end of the sweep in bit 8

  always_ff @(posedge gated_clk) begin
    if (reset_pipeline) begin
      write_state.valid <= 1'b0;
    end else if (odd_cycle & merge_valid) begin
      write_state.valid <= next_state.valid;
    end
  end

  // The rest of the write register loads at every edge and needs no enable.
  // The Merge stage register holds through Write, so the load at the end of
  // Write repeats the value and the register stays stable for its use. Its
  // forward copies load the same values, so both carry keep.
  (* keep *) always_ff @(posedge gated_clk) begin
    write_key <= next_key;
    write_state.closed <= next_state.closed;
    write_state.present <= next_state.present;
    write_state.duplicate <= next_state.duplicate;
    write_state.end_known <= next_state.end_known;
    write_state.end_index <= next_state.end_index;
    write_state.end_kind <= next_state.end_kind;
    write_state.stamp <= next_state.stamp;
    write_state.sequence_result <= next_state.sequence_result;
    write_records <= next_records;
  end

  always_ff @(posedge gated_clk) begin
    if (reset_pipeline) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else if (~init_count[8]) begin
      memory_enable <= 1'b1;
      memory_write <= 1'b1;
    end else if (odd_cycle) begin
      memory_enable <= merge_valid & merge_writes;
      memory_write <= 1'b1;
    end else begin
      memory_enable <= issue;
      memory_write <= 1'b0;
    end
  end

  // In an even cycle the address follows the queue head whether or not the
  // access issues. The macros are enabled only on an issue, so the address
  // of a cycle without one is never used.
  always_ff @(posedge gated_clk) begin
    if (~init_count[8]) begin
      memory_address <= init_count[7:0];
    end else if (address_phase) begin
      memory_address <= merge_access.bucket;
    end else if (queue_not_empty) begin
      memory_address <= head_bucket;
    end else begin
      memory_address <= scan_address;
    end
  end

  // WRITE: REPORT BUILD
  logic        write_valid;
  logic        write_reports;
  logic        write_report_old;
  logic        write_timeout;
  logic        write_collision;
  logic [15:0] write_first_seen;
  entry_t      report_source;
  logic [5:0]  report_gap;
  report_t     report_next;
  logic        report_push;

  always_ff @(posedge gated_clk) begin
    if (reset_pipeline) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= odd_cycle & merge_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (odd_cycle & merge_valid) begin
      write_reports <= merge_reports;
      write_report_old <= displace;
      write_timeout <= displace | close_age;
      write_collision <= collision;
      write_first_seen <= first_seen;
    end
  end

  // A displaced entry reports from the Merge stage register, every other
  // report from the write register.
  assign report_source = write_report_old ? merge_entry : write_entry;

  // The gaps are worked out on both candidates and then selected, so that
  // the select reaches the report as a single mux level.
  assign report_gap = write_report_old
                     ? gap_mask(merge_entry.state.present, merge_entry.state.end_known,
                                merge_entry.state.end_index)
                     : gap_mask(write_state.present, write_state.end_known, write_state.end_index);
  assign report_push = write_valid & write_reports;

  always_comb begin
    report_next.records = report_source.records;
    report_next.missing = report_source.state.sequence_result[9:0];
    report_next.key = report_source.key;
    report_next.first_seen = write_first_seen;
    report_next.duplicate = report_source.state.duplicate;
    report_next.gap = report_gap;
    report_next.present = report_source.state.present;
    report_next.end_index = report_source.state.end_index;
    report_next.collision = write_collision;
    report_next.sequence_kind = report_source.state.sequence_result[11:10];
    report_next.sequence_checked = report_source.state.sequence_result[12];
    report_next.end_kind = report_source.state.end_kind;
    report_next.end_known = report_source.state.end_known;
    report_next.timeout = write_timeout;
  end

  // REPORT FIFO
  // report_data leaves from the head register, and up to three reports wait
  // behind it in the store.
  localparam int STORE_DEPTH = REPORT_DEPTH - 1;

  report_t    report_head;
  report_t    report_store [STORE_DEPTH];
  logic [1:0] store_write_pointer;
  logic [1:0] store_read_pointer;
  logic [1:0] store_count;
  logic [1:0] store_count_next;
  logic       store_filled;
  logic       head_select;     // copy of store_filled for the head's data select
  logic       head_free;
  logic       head_load;
  logic       head_from_store;
  logic       head_from_push;
  logic       store_write;
  logic       store_push;
  report_t    head_next;
  logic       report_release;

  function automatic logic [1:0] store_next(input logic [1:0] pointer);
    if (pointer == 2'(STORE_DEPTH - 1)) begin
      return 2'd0;
    end
    return pointer + 2'd1;
  endfunction

  // A push behind a valid head is written to the store whether or not the
  // head leaves in the same cycle, and is kept there only if it does not go
  // straight to the head. So a pop never reaches the store's load enables,
  // only the head's and the pointers.
  assign head_next = head_select ? report_store[store_read_pointer] : report_next;
  assign head_free = ~report_valid | pop_seen;
  assign head_from_store = head_free & store_filled;
  assign head_from_push = head_free & ~store_filled & report_push;
  assign head_load = head_from_store | head_from_push;
  assign store_write = report_push & report_valid;
  assign store_push = report_push & ~head_from_push;
  assign report_release = write_valid & ~write_reports;

  // The assembler steers its pops with this a cycle ahead.
  assign report_valid_next = ~reset_report & ((report_valid & ~pop_seen) | head_load);
  assign store_count_next = store_count + 2'(store_push) - 2'(head_from_store);

  always_ff @(posedge gated_clk) begin
    if (store_write) begin
      report_store[store_write_pointer] <= report_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (head_load) begin
      report_head <= head_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_report) begin
      store_write_pointer <= 2'd0;
      store_read_pointer <= 2'd0;
      store_count <= 2'd0;
      report_valid <= 1'b0;
      report_claims <= 3'd0;
    end else begin
      if (store_push) begin
        store_write_pointer <= store_next(store_write_pointer);
      end
      if (head_from_store) begin
        store_read_pointer <= store_next(store_read_pointer);
      end
      store_count <= store_count_next;
      report_valid <= report_valid_next;
      report_claims <= report_claims + 3'(issue) - 3'(report_release) - 3'(pop_seen);
    end
  end

  // The store's fill state is kept as flops rather than decoded from the
  // count, and the copy that selects the head's 450 data bits is its own.
  (* keep *) always_ff @(posedge gated_clk) begin
    if (reset_report) begin
      store_filled <= 1'b0;
    end else begin
      store_filled <= (store_count_next != 2'd0);
    end
  end

  (* keep *) always_ff @(posedge gated_clk) begin
    if (reset_report) begin
      head_select <= 1'b0;
    end else begin
      head_select <= (store_count_next != 2'd0);
    end
  end

  assign report_data = {report_head.records,
                        38'd0,
                        report_head.missing,
                        report_head.key,
                        report_head.first_seen,
                        2'd0,
                        report_head.duplicate,
                        2'd0,
                        report_head.gap,
                        2'd0,
                        report_head.present,
                        5'd0,
                        report_head.end_index,
                        1'b0,
                        report_head.collision,
                        report_head.sequence_kind,
                        report_head.sequence_checked,
                        report_head.end_kind,
                        report_head.end_known,
                        report_head.timeout,
                        8'h81};

  // EVENT COUNTS
  always_ff @(posedge gated_clk) begin
    if (reset_pipeline) begin
      count_duplicate <= 1'b0;
      count_collision <= 1'b0;
      count_late <= 1'b0;
      count_timeout <= 1'b0;
    end else begin
      count_duplicate <= odd_cycle & merge_valid & duplicate_hit;
      count_collision <= odd_cycle & merge_valid & collision;
      count_late <= odd_cycle & merge_valid & late;
      count_timeout <= odd_cycle & merge_valid & (displace | close_age);
    end
  end

  // INITIALIZATION SWEEP
  // init_done rises in the cycle after the last sweep write lands.
  always_ff @(posedge gated_clk) begin
    if (reset_pipeline) begin
      init_count <= 9'd0;
      init_done <= 1'b0;
    end else begin
      if (~init_count[8]) begin
        init_count <= init_count + 9'd1;
      end
      init_done <= init_count[8];
    end
  end

  // PIPELINE CHECKS
  // Checked once the sweep after a reset has ended, so that a simulation
  // that starts without a reset does not trip them.
  always_ff @(posedge clk) begin
    if (~reset & ~reset_pipeline & init_done) begin
      assert (!(entry_valid && queue_count == (POINTER_WIDTH + 1)'(QUEUE_DEPTH)));
      assert (!(pop_seen && !report_valid));
      assert (!(report_pop && pop_seen));
      assert (!(store_push && store_count == 2'(STORE_DEPTH) && !head_from_store));
      assert (report_valid || !store_filled);
      assert (store_filled == (store_count != 2'd0));
      assert (head_select == store_filled);
      assert (report_claims <= 3'(REPORT_DEPTH));
      assert (!(issue && odd_cycle));
      assert (merge_phase == odd_cycle);
      assert (address_phase == odd_cycle);
      // The write on the pins in a Bypass cycle is forwarded exactly when it
      // is to the bucket being read.
      assert (!(~odd_cycle && front_valid)
              || (forward_match == (memory_enable && memory_write && memory_address == front.bucket)));
      // Both key compares of Bypass work on copies made earlier, which must
      // still match the access and the write register.
      assert (!(~odd_cycle && front_valid && forward_match)
              || (forward_key_equal == (write_key == front.key)));
      assert (!(~odd_cycle && front_valid && !front_scan) || (compare_key == front.key));
      // The forwarded facts come from copies of the write register's fields.
      assert (!(~odd_cycle && front_valid && forward_match)
              || ({forward_valid, forward_closed, forward_present, forward_end_known,
                   forward_end_index, forward_stamp}
                  == {write_state.valid, write_state.closed, write_state.present,
                      write_state.end_known, write_state.end_index, write_state.stamp}));
      // The hop masks of Bypass were decoded from the same access a cycle before.
      assert (!(~odd_cycle && front_valid)
              || ((bypass_own_hop == (front_scan ? 6'd0 : hop_bit(front.hop)))
                  && (bypass_hops_before == hops_below(front.hop))
                  && (bypass_ends == (~front_scan & front_marker))));
      assert (window_end == time_now);
      assert (forward_entry == {9{forward_match}});
      assert (forward_window == forward_match);
      assert (address_pointer == queue_read_pointer);
      // The select copies of Merge must agree with the decision they stand for.
      assert (!merge_valid || (key_scan == {2{merge_scan}}));
      for (int g = 0; g < 12; g++) begin
        assert (!(odd_cycle && merge_valid) || (record_take[g] == (postcard & hop_mask[g / 2])));
        assert (!(odd_cycle && merge_valid)
                || (insert[g] == (record_take[g] & ~(merge_keep & merge_entry.state.present[g / 2]))));
        assert (!(odd_cycle && merge_valid) || (hold[g] == (merge_keep & ~insert[g])));
      end
    end
  end

endmodule
