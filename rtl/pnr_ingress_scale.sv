// Unit rescaler for one hop record field.
module pnr_ingress_scale #(
  parameter int WIDTH = 20
) (
  input  logic             clk,
  input  logic [31:0]      raw,
  input  logic [20:0]      scale,  // shift [20:16], multiplier [15:0]
  output logic [WIDTH-1:0] value   // seven cycles after raw and scale
);

  typedef logic [47:0] word_t;

  function automatic word_t carry_out(word_t a, word_t b, word_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // OPERAND REGISTER
  // The multiplier is registered once per byte of raw and raw once per half
  // of the rows, so no operand bit drives more than eight partial product
  // bits. keep stops synthesis from merging the equal copies.
  logic [1:0][31:0] operand_raw;
  logic [3:0][15:0] operand_multiplier;
  logic [4:0]       operand_shift;

  (* keep *) always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      operand_raw[half] <= raw;
    end
    for (int part = 0; part < 4; part++) begin
      operand_multiplier[part] <= scale[15:0];
    end
  end

  always_ff @(posedge clk) begin
    operand_shift <= scale[20:16];
  end

  // PARTIAL PRODUCTS
  word_t       rows [16];
  logic [31:0] row_bits;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 32; j++) begin
        row_bits[j] = operand_multiplier[j / 8][i] & operand_raw[i / 8][j];
      end
      rows[i] = word_t'(row_bits) << i;
    end
  end

  // CARRY-SAVE TREE, 16 ROWS TO 6
  // The product is below 2^48, so carries out of bit 47 can be dropped.
  word_t level1 [11];
  word_t level2 [8];
  word_t level3 [6];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      level1[2*k]   = rows[3*k] ^ rows[3*k+1] ^ rows[3*k+2];
      level1[2*k+1] = carry_out(rows[3*k], rows[3*k+1], rows[3*k+2]);
    end
    level1[10] = rows[15];

    for (int k = 0; k < 3; k++) begin
      level2[2*k]   = level1[3*k] ^ level1[3*k+1] ^ level1[3*k+2];
      level2[2*k+1] = carry_out(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];

    for (int k = 0; k < 2; k++) begin
      level3[2*k]   = level2[3*k] ^ level2[3*k+1] ^ level2[3*k+2];
      level3[2*k+1] = carry_out(level2[3*k], level2[3*k+1], level2[3*k+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
  end

  word_t      tree_rows [6];
  logic [4:0] tree_shift;

  always_ff @(posedge clk) begin
    tree_rows  <= level3;
    tree_shift <= operand_shift;
  end

  // CARRY-SAVE TREE, 6 ROWS TO 3
  word_t level4 [4];
  word_t level5 [3];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      level4[2*k]   = tree_rows[3*k] ^ tree_rows[3*k+1] ^ tree_rows[3*k+2];
      level4[2*k+1] = carry_out(tree_rows[3*k], tree_rows[3*k+1], tree_rows[3*k+2]);
    end

    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = carry_out(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
  end

  word_t      partial_rows [3];
  logic [4:0] partial_shift;

  always_ff @(posedge clk) begin
    partial_rows  <= level5;
    partial_shift <= tree_shift;
  end

  // LAST ROW AND CHUNK SUMS
  // Each 6-bit chunk is added twice, for a carry in of zero and of one, and
  // the chunk carries are resolved in the next stage. Chunks this narrow keep
  // the add short even where synthesis maps it as a ripple.
  localparam int CHUNKS = 8;

  word_t                  last_sum;
  word_t                  last_carry;
  logic [CHUNKS-1:0][6:0] chunk_zero;
  logic [CHUNKS-1:0][6:0] chunk_one;

  always_comb begin
    last_sum   = partial_rows[0] ^ partial_rows[1] ^ partial_rows[2];
    last_carry = carry_out(partial_rows[0], partial_rows[1], partial_rows[2]);
    for (int k = 0; k < CHUNKS; k++) begin
      chunk_zero[k] = {1'b0, last_sum[6*k +: 6]} + {1'b0, last_carry[6*k +: 6]};
      chunk_one[k]  = {1'b0, last_sum[6*k +: 6]} + {1'b0, last_carry[6*k +: 6]} + 7'd1;
    end
  end

  logic [CHUNKS-1:0][5:0] sum_zero;    // chunk sums, carry in zero
  logic [CHUNKS-1:1][5:0] sum_one;     // chunk sums, carry in one
  logic [CHUNKS-2:0]      carry_zero;  // chunk carries out
  logic [CHUNKS-2:1]      carry_one;
  logic [4:0]             chunk_shift;

  always_ff @(posedge clk) begin
    for (int k = 0; k < CHUNKS; k++) begin
      sum_zero[k] <= chunk_zero[k][5:0];
    end
    for (int k = 1; k < CHUNKS; k++) begin
      sum_one[k] <= chunk_one[k][5:0];
    end
    for (int k = 0; k < CHUNKS - 1; k++) begin
      carry_zero[k] <= chunk_zero[k][6];
    end
    for (int k = 1; k < CHUNKS - 1; k++) begin
      carry_one[k] <= chunk_one[k][6];
    end
    chunk_shift <= partial_shift;
  end

  // CARRY SELECT
  // A chunk that carries out with a carry in of zero also does with one.
  function automatic logic [CHUNKS-1:1] chunk_carries(logic [CHUNKS-2:0] zero, logic [CHUNKS-2:1] one);
    logic [CHUNKS-1:1] carry;
    carry[1] = zero[0];
    for (int k = 1; k < CHUNKS - 1; k++) begin
      carry[k+1] = zero[k] | (one[k] & carry[k]);
    end
    return carry;
  endfunction

  logic [CHUNKS-1:1] chunk_carry;
  word_t             product_sum;

  always_comb begin
    chunk_carry = chunk_carries(carry_zero, carry_one);
    product_sum[5:0] = sum_zero[0];
    for (int k = 1; k < CHUNKS; k++) begin
      product_sum[6*k +: 6] = chunk_carry[k] ? sum_one[k] : sum_zero[k];
    end
  end

  // The byte part of the shift is decoded one-hot into one copy for each
  // group of eight coarse bits and one for the overflow flag, because the
  // product bits that it selects spread along the whole multiplier.
  localparam int KEPT        = WIDTH + 7;
  localparam int BYTE_GROUPS = (KEPT + 7) / 8 + 1;  // the last one for the overflow

  word_t                       product;
  logic [2:0]                  product_shift;  // the bit part
  logic [BYTE_GROUPS-1:0][3:0] byte_select;

  always_ff @(posedge clk) begin
    product       <= product_sum;
    product_shift <= chunk_shift[2:0];
  end

  for (genvar group = 0; group < BYTE_GROUPS; group++) begin : g_byte_select
    (* keep *) always_ff @(posedge clk) begin
      for (int s = 0; s < 4; s++) begin
        byte_select[group][s] <= chunk_shift[4:3] == 2'(s);
      end
    end
  end

  // BYTE SHIFT
  // The product is shifted by whole bytes here and by the last three bits
  // of the shift in the next stage. Bits that the fine shift cannot bring
  // into the field are only ORed into the overflow flag.
  logic [KEPT-1:0] byte_shifted;
  logic            byte_overflow;

  always_comb begin
    byte_shifted  = '0;
    byte_overflow = 1'b0;
    for (int k = 0; k < KEPT; k++) begin
      for (int s = 0; s < 4; s++) begin
        if (k + 8 * s < 48) begin
          byte_shifted[k] = byte_shifted[k] | (byte_select[k / 8][s] & product[k + 8 * s]);
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      byte_overflow = byte_overflow | (byte_select[BYTE_GROUPS-1][s] & ((product >> (KEPT + 8 * s)) != '0));
    end
  end

  logic [KEPT-1:0] coarse;
  logic            coarse_overflow;
  logic [2:0]      fine_shift;

  always_ff @(posedge clk) begin
    coarse          <= byte_shifted;
    coarse_overflow <= byte_overflow;
    fine_shift      <= product_shift;
  end

  // BIT SHIFT AND SATURATE
  logic [6:0]       overflow_mask;
  logic [WIDTH-1:0] shifted;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      overflow_mask[i] = i >= int'(fine_shift);
    end
    shifted = WIDTH'(coarse >> fine_shift);
  end

  logic [WIDTH-1:0] scaled;
  logic             saturated;

  always_ff @(posedge clk) begin
    scaled    <= shifted;
    saturated <= coarse_overflow | (|(coarse[KEPT-1:WIDTH] & overflow_mask));
  end

  assign value = scaled | {WIDTH{saturated}};

endmodule
