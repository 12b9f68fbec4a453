module trilinear_interpolator (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         corner_valid,
  input  wire [239:0] corner_words,
  input  wire [2:0]   cell_parity,
  input  wire [7:0]   fraction_r,
  input  wire [7:0]   fraction_y,
  input  wire [7:0]   fraction_z,

  output reg          displacement_valid,
  output reg  [29:0]  displacement
);

  genvar n;
  genvar c;
  genvar i;
  genvar j;

  // corner reorder
  // corner {i, j, k} of the cell sits in bank {i, j, k} ^ cell_parity
  wire [29:0] bank_word [0:7];
  wire [29:0] r_order [0:7];
  wire [29:0] ry_order [0:7];
  wire [29:0] corner [0:7];

  for (n = 0; n < 8; n = n + 1) begin : reorder
    assign bank_word[n] = corner_words[n*30 +: 30];
    assign r_order[n] = cell_parity[2] ? bank_word[n ^ 4] : bank_word[n];
    assign ry_order[n] = cell_parity[1] ? r_order[n ^ 2] : r_order[n];
    assign corner[n] = cell_parity[0] ? ry_order[n ^ 1] : ry_order[n];
  end

  // stage 1: z differences
  reg               stage1_valid;
  reg signed [9:0]  z_near [0:11];
  reg signed [10:0] z_step [0:11];
  reg        [7:0]  stage1_fraction_r;
  reg        [7:0]  stage1_fraction_y;
  reg        [7:0]  stage1_fraction_z;
  wire              stage1_clk;

  clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     (corner_valid),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  for (c = 0; c < 3; c = c + 1) begin : z_pair_component
    for (i = 0; i < 2; i = i + 1) begin : z_pair_r
      for (j = 0; j < 2; j = j + 1) begin : z_pair_y
        localparam integer PAIR = c*4 + i*2 + j;
        localparam integer NEAR = i*4 + j*2;

        wire signed [9:0] near_value;
        wire signed [9:0] far_value;

        assign near_value = corner[NEAR][c*10 +: 10];
        assign far_value = corner[NEAR + 1][c*10 +: 10];

        always @(posedge stage1_clk) begin
          z_near[PAIR] <= near_value;
          z_step[PAIR] <= far_value - near_value;
        end
      end
    end
  end

  always @(posedge stage1_clk) begin
    stage1_fraction_r <= fraction_r;
    stage1_fraction_y <= fraction_y;
    stage1_fraction_z <= fraction_z;
  end

  // stage 2: four lerps along z
  // the corners are d * 16, so the z lerp works on d and drops 4 bits, not 8.
  // Each lerp adds its rounding constant in the empty low bits of the near term.
  reg               stage2_valid;
  reg signed [13:0] z_point [0:11];
  reg        [7:0]  stage2_fraction_r;
  reg        [7:0]  stage2_fraction_y;
  wire              stage2_clk;

  clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (stage1_valid),
    .test_enable(scan_en),
    .gated_clk  (stage2_clk)
  );

  for (n = 0; n < 12; n = n + 1) begin : z_lerp
    wire signed [13:0] point;
    wire        [3:0]  unused_rounding;

    assign {point, unused_rounding} = $signed({z_near[n], 8'h08}) + z_step[n] * $signed({1'b0, stage1_fraction_z});

    always @(posedge stage2_clk) begin
      z_point[n] <= point;
    end
  end

  always @(posedge stage2_clk) begin
    stage2_fraction_r <= stage1_fraction_r;
    stage2_fraction_y <= stage1_fraction_y;
  end

  // stage 3: two lerps along y
  reg               stage3_valid;
  reg signed [13:0] y_point [0:5];
  reg        [7:0]  stage3_fraction_r;
  wire              stage3_clk;

  clock_gate u_stage3_gate (
    .clk        (clk),
    .enable     (stage2_valid),
    .test_enable(scan_en),
    .gated_clk  (stage3_clk)
  );

  for (n = 0; n < 6; n = n + 1) begin : y_lerp
    wire signed [14:0] step;
    wire signed [13:0] point;
    wire        [7:0]  unused_rounding;

    assign step = z_point[2*n + 1] - z_point[2*n];
    assign {point, unused_rounding} = $signed({z_point[2*n], 8'h80}) + step * $signed({1'b0, stage2_fraction_y});

    always @(posedge stage3_clk) begin
      y_point[n] <= point;
    end
  end

  always @(posedge stage3_clk) begin
    stage3_fraction_r <= stage2_fraction_r;
  end

  // stage 4: one lerp along r
  reg               stage4_valid;
  reg signed [13:0] r_point [0:2];
  wire              stage4_clk;

  clock_gate u_stage4_gate (
    .clk        (clk),
    .enable     (stage3_valid),
    .test_enable(scan_en),
    .gated_clk  (stage4_clk)
  );

  for (n = 0; n < 3; n = n + 1) begin : r_lerp
    wire signed [14:0] step;
    wire signed [13:0] point;
    wire        [7:0]  unused_rounding;

    assign step = y_point[2*n + 1] - y_point[2*n];
    assign {point, unused_rounding} = $signed({y_point[2*n], 8'h80}) + step * $signed({1'b0, stage3_fraction_r});

    always @(posedge stage4_clk) begin
      r_point[n] <= point;
    end
  end

  // stage 5: rounding to the map format
  wire output_clk;

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (stage4_valid),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  for (n = 0; n < 3; n = n + 1) begin : round
    wire [9:0] rounded;
    wire [3:0] unused_rounding;

    assign {rounded, unused_rounding} = r_point[n] + 14'sd8;

    always @(posedge output_clk) begin
      displacement[n*10 +: 10] <= rounded;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      displacement_valid <= 1'b0;
    end else begin
      stage1_valid <= corner_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      displacement_valid <= stage4_valid;
    end
  end

endmodule
