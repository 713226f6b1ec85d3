module avu_fma (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [2:0]  in_slot,
  input  logic [31:0] in_multiplicand,
  input  logic [31:0] in_multiplier,
  input  logic [31:0] in_addend,
  output logic        out_valid,
  output logic [2:0]  out_slot,
  output logic [31:0] out_result
);

  // operand classes
  logic [7:0]  multiplicand_exponent;
  logic [7:0]  multiplier_exponent;
  logic [7:0]  addend_exponent;
  logic        multiplicand_zero;
  logic        multiplier_zero;
  logic        addend_zero;
  logic        multiplicand_nan;
  logic        multiplier_nan;
  logic        multiplicand_infinite;
  logic        multiplier_infinite;
  logic [23:0] multiplicand_significand;
  logic [23:0] multiplier_significand;
  logic        product_zero;
  logic        product_nan;
  logic        product_infinite;

  assign multiplicand_exponent = in_multiplicand[30:23];
  assign multiplier_exponent = in_multiplier[30:23];
  assign addend_exponent = in_addend[30:23];

  assign multiplicand_zero = multiplicand_exponent == 8'h00;
  assign multiplier_zero = multiplier_exponent == 8'h00;
  assign addend_zero = addend_exponent == 8'h00;
  assign multiplicand_nan = (multiplicand_exponent == 8'hFF) & (in_multiplicand[22:0] != 23'd0);
  assign multiplier_nan = (multiplier_exponent == 8'hFF) & (in_multiplier[22:0] != 23'd0);
  assign multiplicand_infinite = (multiplicand_exponent == 8'hFF) & (in_multiplicand[22:0] == 23'd0);
  assign multiplier_infinite = (multiplier_exponent == 8'hFF) & (in_multiplier[22:0] == 23'd0);

  // subnormal operands read as zero
  assign multiplicand_significand = multiplicand_zero ? 24'd0 : {1'b1, in_multiplicand[22:0]};
  assign multiplier_significand = multiplier_zero ? 24'd0 : {1'b1, in_multiplier[22:0]};

  assign product_zero = multiplicand_zero | multiplier_zero;
  assign product_nan = multiplicand_nan | multiplier_nan | (multiplicand_infinite & multiplier_zero) | (multiplier_infinite & multiplicand_zero);
  assign product_infinite = (multiplicand_infinite | multiplier_infinite) & ~product_nan;

  // addend alignment amount
  // The sum is formed in a 76-bit window. Bit 0 collects the addend bits that
  // are shifted out, the product sits at bits 48:1 and an unshifted addend at
  // bits 74:51. A shift of 0 also serves every addend that lies further left,
  // because the product then only acts as a sticky bit two places below it.
  logic [8:0]  exponent_sum;
  logic [10:0] shift_difference;
  logic        addend_above;
  logic        addend_below;
  logic [6:0]  shift;
  logic [10:0] window_exponent;

  assign exponent_sum = {1'b0, multiplicand_exponent} + {1'b0, multiplier_exponent};
  assign shift_difference = {2'b00, exponent_sum} - {3'b000, addend_exponent} - 11'd100;
  assign addend_above = product_zero | (~addend_zero & (shift_difference[10] | (shift_difference == 11'd0)));
  assign addend_below = addend_zero | (~shift_difference[10] & (shift_difference >= 11'd75));
  assign shift = addend_above ? 7'd0 : addend_below ? 7'd75 : shift_difference[6:0];

  // biased exponent of a result whose leading one is at window bit 75
  assign window_exponent = addend_above ? {3'b000, addend_exponent} + 11'd1 : {2'b00, exponent_sum} - 11'd99;

  // partial products and first half of the tree
  logic [12:0][74:0] booth_rows;
  logic [8:0][74:0]  level1_rows;
  logic [5:0][74:0]  level2_rows;
  logic [3:0][74:0]  level3_rows;

  avu_fma_booth u_booth (
    .multiplicand (multiplicand_significand),
    .multiplier   (multiplier_significand),
    .rows         (booth_rows)
  );

  for (genvar group = 0; group < 4; group++) begin : g_level1
    avu_fma_csa #(.WIDTH(75)) u_csa (
      .first  (booth_rows[3*group]),
      .second (booth_rows[3*group+1]),
      .third  (booth_rows[3*group+2]),
      .sum    (level1_rows[2*group]),
      .carry  (level1_rows[2*group+1])
    );
  end

  assign level1_rows[8] = booth_rows[12];

  for (genvar group = 0; group < 3; group++) begin : g_level2
    avu_fma_csa #(.WIDTH(75)) u_csa (
      .first  (level1_rows[3*group]),
      .second (level1_rows[3*group+1]),
      .third  (level1_rows[3*group+2]),
      .sum    (level2_rows[2*group]),
      .carry  (level2_rows[2*group+1])
    );
  end

  for (genvar group = 0; group < 2; group++) begin : g_level3
    avu_fma_csa #(.WIDTH(75)) u_csa (
      .first  (level2_rows[3*group]),
      .second (level2_rows[3*group+1]),
      .third  (level2_rows[3*group+2]),
      .sum    (level3_rows[2*group]),
      .carry  (level3_rows[2*group+1])
    );
  end

  // stage 1
  logic             stage1_clock;
  logic             stage1_valid;
  logic [2:0]       stage1_slot;
  logic [3:0][74:0] stage1_rows;
  logic [31:0]      stage1_addend;
  logic [6:0]       stage1_shift;
  logic [10:0]      stage1_exponent;
  logic             stage1_product_sign;
  logic             stage1_product_nan;
  logic             stage1_product_infinite;

  avu_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge stage1_clock) begin
    stage1_slot <= in_slot;
    stage1_rows <= level3_rows;
    stage1_addend <= in_addend;
    stage1_shift <= shift;
    stage1_exponent <= window_exponent;
    stage1_product_sign <= in_multiplicand[31] ^ in_multiplier[31];
    stage1_product_nan <= product_nan;
    stage1_product_infinite <= product_infinite;
  end

  // rest of the tree
  logic [2:0][74:0] level4_rows;
  logic [1:0][74:0] level5_rows;

  avu_fma_csa #(.WIDTH(75)) u_level4 (
    .first  (stage1_rows[0]),
    .second (stage1_rows[1]),
    .third  (stage1_rows[2]),
    .sum    (level4_rows[0]),
    .carry  (level4_rows[1])
  );

  assign level4_rows[2] = stage1_rows[3];

  avu_fma_csa #(.WIDTH(75)) u_level5 (
    .first  (level4_rows[0]),
    .second (level4_rows[1]),
    .third  (level4_rows[2]),
    .sum    (level5_rows[0]),
    .carry  (level5_rows[1])
  );

  // addend alignment
  logic        addend_sign;
  logic        addend_nan;
  logic        addend_infinite;
  logic [23:0] addend_significand;
  logic [98:0] addend_shifted;
  logic [74:0] addend_aligned;
  logic        subtract;
  logic [75:0] addend_row;

  assign addend_sign = stage1_addend[31];
  assign addend_nan = (stage1_addend[30:23] == 8'hFF) & (stage1_addend[22:0] != 23'd0);
  assign addend_infinite = (stage1_addend[30:23] == 8'hFF) & (stage1_addend[22:0] == 23'd0);
  assign addend_significand = (stage1_addend[30:23] == 8'h00) ? 24'd0 : {1'b1, stage1_addend[22:0]};

  assign addend_shifted = {addend_significand, 75'd0} >> stage1_shift;
  assign addend_aligned = addend_shifted[98:24] | {74'd0, addend_shifted[23:0] != 24'd0};

  assign subtract = stage1_product_sign ^ addend_sign;
  assign addend_row = {1'b0, addend_aligned} ^ {76{subtract}};

  logic [75:0] merged_sum;
  logic [75:0] merged_carry;

  avu_fma_csa #(.WIDTH(76)) u_merge (
    .first  ({level5_rows[0], 1'b0}),
    .second ({level5_rows[1], 1'b0}),
    .third  (addend_row),
    .sum    (merged_sum),
    .carry  (merged_carry)
  );

  // special results
  logic special_nan;
  logic special_infinite;

  assign special_nan = stage1_product_nan | addend_nan | (stage1_product_infinite & addend_infinite & subtract);
  assign special_infinite = stage1_product_infinite | addend_infinite;

  // stage 2
  logic        stage2_clock;
  logic        stage2_valid;
  logic [2:0]  stage2_slot;
  logic [75:0] stage2_sum;
  logic [75:0] stage2_carry;
  logic        stage2_subtract;
  logic        stage2_product_sign;
  logic        stage2_addend_sign;
  logic [10:0] stage2_exponent;
  logic        stage2_nan;
  logic        stage2_infinite;
  logic        stage2_infinite_sign;

  avu_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clock) begin
    stage2_slot <= stage1_slot;
    stage2_sum <= merged_sum;
    stage2_carry <= merged_carry;
    stage2_subtract <= subtract;
    stage2_product_sign <= stage1_product_sign;
    stage2_addend_sign <= addend_sign;
    stage2_exponent <= stage1_exponent;
    stage2_nan <= special_nan;
    stage2_infinite <= special_infinite;
    stage2_infinite_sign <= stage1_product_infinite ? stage1_product_sign : addend_sign;
  end

  // wide addition
  // The subtract bit is the carry in. Without it the adder gives the sum less
  // one, whose complement is the magnitude of a negative sum, so no increment
  // follows the adder.
  logic [75:0] total_less_one;
  logic [75:0] total;
  logic        total_negative;
  logic [75:0] magnitude;

  avu_fma_adder #(.WIDTH(76)) u_adder (
    .first        (stage2_sum),
    .second       (stage2_carry),
    .sum          (total_less_one),
    .sum_plus_one (total)
  );

  assign total_negative = stage2_subtract & total[75];
  assign magnitude = total_negative ? ~total_less_one : stage2_subtract ? total : total_less_one;

  // stage 3
  logic        stage3_clock;
  logic        stage3_valid;
  logic [2:0]  stage3_slot;
  logic [75:0] stage3_magnitude;
  logic        stage3_sign;
  logic        stage3_zero_sign;
  logic [10:0] stage3_exponent;
  logic        stage3_nan;
  logic        stage3_infinite;
  logic        stage3_infinite_sign;

  avu_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (test_enable),
    .gated_clk   (stage3_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  // an exact zero keeps its sign only when both terms had that sign
  always_ff @(posedge stage3_clock) begin
    stage3_slot <= stage2_slot;
    stage3_magnitude <= magnitude;
    stage3_sign <= total_negative ? stage2_addend_sign : stage2_product_sign;
    stage3_zero_sign <= stage2_product_sign & stage2_addend_sign;
    stage3_exponent <= stage2_exponent;
    stage3_nan <= stage2_nan;
    stage3_infinite <= stage2_infinite;
    stage3_infinite_sign <= stage2_infinite_sign;
  end

  // normalization
  logic [6:0]  leading_zeros;
  logic        magnitude_zero;
  logic [75:0] normalized;

  avu_fma_lzc u_lzc (
    .value (stage3_magnitude),
    .count (leading_zeros),
    .zero  (magnitude_zero)
  );

  assign normalized = stage3_magnitude << leading_zeros;

  // stage 4
  logic        stage4_clock;
  logic        stage4_valid;
  logic [2:0]  stage4_slot;
  logic [75:0] stage4_normalized;
  logic        stage4_zero;
  logic        stage4_sign;
  logic        stage4_zero_sign;
  logic [10:0] stage4_exponent;
  logic        stage4_nan;
  logic        stage4_infinite;
  logic        stage4_infinite_sign;

  avu_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (test_enable),
    .gated_clk   (stage4_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge stage4_clock) begin
    stage4_slot <= stage3_slot;
    stage4_normalized <= normalized;
    stage4_zero <= magnitude_zero;
    stage4_sign <= stage3_sign;
    stage4_zero_sign <= stage3_zero_sign;
    stage4_exponent <= stage3_exponent - {4'd0, leading_zeros};
    stage4_nan <= stage3_nan;
    stage4_infinite <= stage3_infinite;
    stage4_infinite_sign <= stage3_infinite_sign;
  end

  // rounding to nearest even
  logic [23:0] significand;
  logic        round_bit;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;
  logic [10:0] rounded_exponent;
  logic        underflow;
  logic        overflow;
  logic [31:0] result;

  assign significand = stage4_normalized[75:52];
  assign round_bit = stage4_normalized[51];
  assign sticky = stage4_normalized[50:0] != 51'd0;
  assign round_up = round_bit & (sticky | significand[0]);
  assign rounded = {1'b0, significand[22:0]} + {23'd0, round_up};
  assign rounded_exponent = stage4_exponent + {10'd0, rounded[23]};

  // A result below 2^-126 is kept only when rounding to 24 bits carries it to
  // 2^-126, which takes 24 ones and a set round bit. The significand is then odd,
  // so the sticky bit does not matter, and the normal path gives 0x00800000.
  assign underflow = stage4_exponent[10] | ((stage4_exponent == 11'd0) & ~(round_bit & (&significand)));
  assign overflow = ~rounded_exponent[10] & (rounded_exponent[9:0] >= 10'd255);

  always_comb begin
    if (stage4_nan) begin
      result = 32'h7FC00000;
    end else if (stage4_infinite) begin
      result = {stage4_infinite_sign, 8'hFF, 23'd0};
    end else if (stage4_zero) begin
      result = {stage4_zero_sign, 31'd0};
    end else if (underflow) begin
      result = {stage4_sign, 31'd0};
    end else if (overflow) begin
      result = {stage4_sign, 8'hFF, 23'd0};
    end else begin
      result = {stage4_sign, rounded_exponent[7:0], rounded[22:0]};
    end
  end

  // stage 5
  logic        stage5_clock;
  logic        stage5_valid;
  logic [2:0]  stage5_slot;
  logic [31:0] stage5_result;

  avu_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (stage4_valid),
    .test_enable (test_enable),
    .gated_clk   (stage5_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge stage5_clock) begin
    stage5_slot <= stage4_slot;
    stage5_result <= result;
  end

  assign out_valid = stage5_valid;
  assign out_slot = stage5_slot;
  assign out_result = stage5_result;

endmodule
