module multiply_lane (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         in_valid,
  input  [23:0] a,
  input  [23:0] b,
  input  [23:0] addend,
  input  [4:0]  shift,
  input         subtract,
  output        out_valid,
  output [23:0] result
);

  function automatic [47:0] csa_sum(input [47:0] x, input [47:0] y, input [47:0] z);
    csa_sum = x ^ y ^ z;
  endfunction

  function automatic [47:0] csa_carry(input [47:0] x, input [47:0] y, input [47:0] z);
    csa_carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  reg         product_valid;
  reg         aligned_valid;
  reg         result_valid;

  wire        product_clk;
  wire        aligned_clk;
  wire        result_clk;

  // stage 1: radix-4 booth digits of b
  wire [24:0] multiplier = {b, 1'b0};
  wire [24:0] multiplicand = {a[23], a};
  wire [24:0] multiplicand_double = {a, 1'b0};
  wire [24:0] partial [0:11];
  wire [11:0] negative;

  genvar i;
  generate
    for (i = 0; i < 12; i = i + 1) begin : booth
      wire [2:0] digit = multiplier[2 * i + 2 : 2 * i];
      wire       single = digit[1] ^ digit[0];
      wire       double = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
      assign negative[i] = digit[2];
      assign partial[i] = ((multiplicand & {25{single}}) | (multiplicand_double & {25{double}})) ^ {25{digit[2]}};
    end
  endgenerate

  // partial product rows
  // sign extension is folded into the rows as {~s, s, s} on row 0 and {1, ~s} on the others,
  // and the +1 of a negative digit fills a free low bit of the next row (row 12 for the last)
  wire [47:0] row [0:12];

  assign row[0] = {21'b0, ~partial[0][24], partial[0][24], partial[0][24], partial[0][23:0]};

  generate
    for (i = 1; i < 12; i = i + 1) begin : rows
      assign row[i] = ({22'b0, 1'b1, ~partial[i][24], partial[i][23:0]} << (2 * i)) | ({47'b0, negative[i - 1]} << (2 * i - 2));
    end
  endgenerate

  assign row[12] = {25'b0, negative[11], 22'b0};

  // carry-save tree, 13 rows to 2
  wire [47:0] level1 [0:7];
  wire [47:0] level2 [0:5];
  wire [47:0] level3 [0:3];
  wire [47:0] level4 [0:2];

  generate
    for (i = 0; i < 4; i = i + 1) begin : tree1
      assign level1[2 * i] = csa_sum(row[3 * i], row[3 * i + 1], row[3 * i + 2]);
      assign level1[2 * i + 1] = csa_carry(row[3 * i], row[3 * i + 1], row[3 * i + 2]);
    end
  endgenerate

  assign level2[0] = csa_sum(level1[0], level1[1], level1[2]);
  assign level2[1] = csa_carry(level1[0], level1[1], level1[2]);
  assign level2[2] = csa_sum(level1[3], level1[4], level1[5]);
  assign level2[3] = csa_carry(level1[3], level1[4], level1[5]);
  assign level2[4] = csa_sum(level1[6], level1[7], row[12]);
  assign level2[5] = csa_carry(level1[6], level1[7], row[12]);

  assign level3[0] = csa_sum(level2[0], level2[1], level2[2]);
  assign level3[1] = csa_carry(level2[0], level2[1], level2[2]);
  assign level3[2] = csa_sum(level2[3], level2[4], level2[5]);
  assign level3[3] = csa_carry(level2[3], level2[4], level2[5]);

  assign level4[0] = csa_sum(level3[0], level3[1], level3[2]);
  assign level4[1] = csa_carry(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  wire [47:0] tree_sum = csa_sum(level4[0], level4[1], level4[2]);
  // the carry row is always 0 in bits 0 to 4 and 6, so those bits take no register
  wire [47:7] tree_carry = (level4[0][46:6] & level4[1][46:6]) | (level4[0][46:6] & level4[2][46:6]) | (level4[1][46:6] & level4[2][46:6]);
  wire        tree_carry_bit5 = (level4[0][4] & level4[1][4]) | (level4[0][4] & level4[2][4]) | (level4[1][4] & level4[2][4]);

  // stage 1 registers
  reg  [47:0] product_sum;
  reg  [47:7] product_carry;
  reg         product_carry_bit5;
  reg  [23:0] addend_product;
  reg  [4:0]  shift_product;
  reg         subtract_product;

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always @(posedge product_clk) begin
    product_sum <= tree_sum;
    product_carry <= tree_carry;
    product_carry_bit5 <= tree_carry_bit5;
    addend_product <= addend;
    shift_product <= shift;
    subtract_product <= subtract;
  end

  // stage 2: carry-propagate add, then the rounding shift
  // a subtraction inverts the product before the shift, so the shifter output is ~q and
  // its lowest bit, one below the kept bits, becomes the carry-in ~round
  wire [47:0] product = product_sum + {product_carry, 1'b0, product_carry_bit5, 5'b0};
  wire [48:0] signed_product = {product, 1'b0} ^ {49{subtract_product}};
  wire        product_sign = signed_product[48];

  wire [40:0] shifted16 = shift_product[4] ? {{8{product_sign}}, signed_product[48:16]} : signed_product[40:0];
  wire [32:0] shifted8 = shift_product[3] ? shifted16[40:8] : shifted16[32:0];
  wire [28:0] shifted4 = shift_product[2] ? shifted8[32:4] : shifted8[28:0];
  wire [26:0] shifted2 = shift_product[1] ? shifted4[28:2] : shifted4[26:0];
  wire [25:0] shifted1 = shift_product[0] ? shifted2[26:1] : shifted2[25:0];

  // the shifted product overflows 25 bits when a sign change lies at or above bit 24 + shift
  wire [22:0] sign_change = product[47:25] ^ product[46:24];
  wire [22:0] above_shift = 23'h7fffff << shift_product;
  wire        product_overflow = |(sign_change & above_shift);

  // stage 2 registers
  reg  [24:0] term;
  reg         carry_in;
  reg         overflow;
  reg         overflow_negative;
  reg  [23:0] addend_aligned;

  clock_gate u_aligned_gate (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(scan_en),
    .gated_clk  (aligned_clk)
  );

  always @(posedge aligned_clk) begin
    term <= shifted1[25:1];
    carry_in <= shifted1[0];
    overflow <= product_overflow;
    overflow_negative <= product_sign;
    addend_aligned <= addend_product;
  end

  // stage 3: add and saturate
  wire [25:0] total = {{2{addend_aligned[23]}}, addend_aligned} + {term[24], term} + {25'b0, carry_in};
  wire        in_range = (total[25] == total[24]) & (total[24] == total[23]);
  wire        saturate = overflow | ~in_range;
  wire        saturate_negative = overflow ? overflow_negative : total[25];
  wire [23:0] result_next = saturate ? {saturate_negative, {23{~saturate_negative}}} : total[23:0];

  reg  [23:0] result_value;

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (aligned_valid),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always @(posedge result_clk) begin
    result_value <= result_next;
  end

  // valid pipeline
  always @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      aligned_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      aligned_valid <= product_valid;
      result_valid <= aligned_valid;
    end
  end

  assign out_valid = result_valid;
  assign result = result_value;

endmodule
