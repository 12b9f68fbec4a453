module refit_scheduler #(
  parameter integer LANES = 6
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [479:0] cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  wire [63:0]  head_cluster,
  input  wire [63:0]  head_seed,

  output reg          pop_valid,
  output reg  [5:0]   pop_track,
  output reg          pop_pair,

  input  wire         read_parity,
  input  wire [63:0]  ram0_data,
  input  wire [63:0]  ram1_data,

  output reg          issue_valid,
  output reg  [5:0]   issue_track,
  output reg  [63:0]  issue_entry,

  input  wire         done_valid,
  input  wire [5:0]   done_track,
  input  wire         done_complete,

  output reg          seed_write_valid,
  input  wire         seed_write_ready,
  output reg  [5:0]   seed_write_track,
  output wire [255:0] seed_write_state,
  output wire [255:0] seed_write_cov,

  output reg  [63:0]  finished_tracks,

  input  wire         free_valid,
  input  wire [5:0]   free_track
);

  localparam integer II = (30 + LANES - 1) / LANES;
  localparam integer PHASE_BITS = $clog2(II);
  localparam integer LAST = II - 1;
  localparam integer ARBITRATE = (4 * II - 4) % II;
  localparam integer PICK = (4 * II - 3) % II;
  localparam [PHASE_BITS-1:0] LAST_PHASE = LAST[PHASE_BITS-1:0];
  localparam [PHASE_BITS-1:0] ARBITRATE_PHASE = ARBITRATE[PHASE_BITS-1:0];
  localparam [PHASE_BITS-1:0] PICK_PHASE = PICK[PHASE_BITS-1:0];

  // round-robin over 64 requests in two stages: per group of eight, the
  // lowest request after the pointer and the lowest overall; then across groups
  function automatic [3:0] lowest8(input [7:0] request);
    integer j;
    begin
      lowest8 = 4'd0;
      for (j = 7; j >= 0; j = j - 1) begin
        if (request[j])
          lowest8 = {1'b1, j[2:0]};
      end
    end
  endfunction

  function automatic [63:0] round_robin_groups(input [63:0] request, input [5:0] pointer);
    reg [63:0] after;
    integer g;
    begin
      after = request & ~((64'd2 << pointer) - 64'd1);
      for (g = 0; g < 8; g = g + 1) begin
        round_robin_groups[8*g +: 8] = {lowest8(after[8*g +: 8]), lowest8(request[8*g +: 8])};
      end
    end
  endfunction

  function automatic [6:0] round_robin_pick(input [63:0] groups);
    integer g;
    reg found_after;
    reg found_any;
    begin
      round_robin_pick = 7'd0;
      found_after = 1'b0;
      found_any = 1'b0;
      for (g = 0; g < 8; g = g + 1) begin
        if (groups[8*g + 7] && !found_after) begin
          round_robin_pick = {1'b1, g[2:0], groups[8*g + 4 +: 3]};
          found_after = 1'b1;
        end
      end
      for (g = 0; g < 8; g = g + 1) begin
        if (groups[8*g + 3] && !found_after && !found_any) begin
          round_robin_pick = {1'b1, g[2:0], groups[8*g +: 3]};
          found_any = 1'b1;
        end
      end
    end
  endfunction

  // slot phase
  reg [PHASE_BITS-1:0] phase;

  always @(posedge clk) begin
    if (!rst_n)
      phase <= {PHASE_BITS{1'b0}};
    else if (phase == LAST_PHASE)
      phase <= {PHASE_BITS{1'b0}};
    else
      phase <= phase + 1'b1;
  end

  // track table
  reg  [63:0] busy;
  reg  [63:0] live;
  wire [63:0] done_mask;
  wire [63:0] issue_request;
  wire [63:0] seed_request;
  wire [63:0] close;

  assign done_mask = done_valid ? 64'd1 << done_track : 64'd0;
  assign issue_request = head_cluster & live & ~(busy & ~done_mask);
  assign seed_request = head_seed & ~live;
  assign close = head_seed & live & ~finished_tracks & ~busy;

  // issue arbitration
  reg  [63:0] issue_groups;
  reg  [5:0]  last_issued;
  wire        arbitrate_clk;
  wire [6:0]  issue_pick;
  wire        pick;

  clock_gate u_arbitrate_gate (
    .clk        (clk),
    .enable     (phase == ARBITRATE_PHASE),
    .test_enable(scan_en),
    .gated_clk  (arbitrate_clk)
  );

  always @(posedge arbitrate_clk) begin
    issue_groups <= round_robin_groups(issue_request, last_issued);
  end

  assign issue_pick = round_robin_pick(issue_groups);
  assign pick = (phase == PICK_PHASE) & issue_pick[6];

  // seed arbitration
  reg  [63:0] seed_groups;
  reg         seed_candidate_valid;
  reg  [5:0]  seed_candidate;
  reg         seed_checked;
  reg  [5:0]  seed_checked_track;
  reg  [5:0]  last_seeded;
  reg         seed_busy;
  wire        seed_arbitrate_clk;
  wire [6:0]  seed_pick;
  wire        seed_launch;

  clock_gate u_seed_arbitrate_gate (
    .clk        (clk),
    .enable     (~seed_busy),
    .test_enable(scan_en),
    .gated_clk  (seed_arbitrate_clk)
  );

  always @(posedge seed_arbitrate_clk) begin
    seed_groups <= round_robin_groups(seed_request, last_seeded);
    seed_candidate <= seed_pick[5:0];
    seed_checked_track <= seed_candidate;
  end

  assign seed_pick = round_robin_pick(seed_groups);

  // the candidate comes from a vector two cycles old, so it is checked again,
  // in a cycle of its own, before its entries are popped
  assign seed_launch = ~seed_busy & seed_checked & (phase != PICK_PHASE);

  // pops
  reg reading_issue;
  reg reading_seed;

  always @(posedge clk) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
      reading_issue <= 1'b0;
      reading_seed <= 1'b0;
      seed_candidate_valid <= 1'b0;
      seed_checked <= 1'b0;
    end else begin
      pop_valid <= pick | seed_launch;
      reading_issue <= pop_valid & ~pop_pair;
      reading_seed <= pop_valid & pop_pair;
      seed_candidate_valid <= seed_busy ? 1'b0 : seed_pick[6];
      seed_checked <= ~seed_busy & seed_candidate_valid & seed_request[seed_candidate];
    end
  end

  always @(posedge clk) begin
    if (pick | seed_launch) begin
      pop_track <= pick ? issue_pick[5:0] : seed_checked_track;
      pop_pair <= ~pick;
    end
  end

  // issue
  wire issue_clk;

  clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (reading_issue),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  always @(posedge issue_clk) begin
    issue_entry <= read_parity ? ram1_data : ram0_data;
  end

  always @(posedge clk) begin
    if (pick)
      issue_track <= issue_pick[5:0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      last_issued <= 6'd63;
    end else begin
      issue_valid <= reading_issue;
      if (pick)
        last_issued <= issue_pick[5:0];
    end
  end

  // seed write
  reg  [6:0]  seed_row;
  reg  [17:0] seed_y;
  reg  [17:0] seed_z;
  reg  [23:0] seed_s;
  reg  [23:0] seed_t;
  reg  [23:0] seed_c;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] seed_first;
  wire [63:0] seed_second;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        seed_clk;
  wire        seed_transfer;

  assign seed_first = read_parity ? ram1_data : ram0_data;
  assign seed_second = read_parity ? ram0_data : ram1_data;
  assign seed_transfer = seed_write_valid & seed_write_ready;

  clock_gate u_seed_gate (
    .clk        (clk),
    .enable     (reading_seed),
    .test_enable(scan_en),
    .gated_clk  (seed_clk)
  );

  always @(posedge seed_clk) begin
    seed_row <= seed_first[55:49];
    seed_y <= seed_first[48:31];
    seed_z <= seed_first[30:13];
    seed_s <= {seed_second[61:51], seed_first[12:0]};
    seed_t <= seed_second[50:27];
    seed_c <= seed_second[26:3];
  end

  always @(posedge clk) begin
    if (seed_launch)
      seed_write_track <= seed_checked_track;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      seed_busy <= 1'b0;
      seed_write_valid <= 1'b0;
      last_seeded <= 6'd63;
    end else begin
      if (seed_launch)
        seed_busy <= 1'b1;
      else if (seed_transfer)
        seed_busy <= 1'b0;
      if (reading_seed)
        seed_write_valid <= 1'b1;
      else if (seed_write_ready)
        seed_write_valid <= 1'b0;
      if (seed_transfer)
        last_seeded <= seed_write_track;
    end
  end

  assign seed_write_state = {127'd0, 1'b1, 1'b0, seed_row, seed_t, {6{seed_z[17]}}, seed_z,
                             seed_c, seed_s, {6{seed_y[17]}}, seed_y};
  assign seed_write_cov = {40'd0, cfg[479:456], 24'd0, cfg[455:432], cfg[431:408], 24'd0,
                           cfg[407:384], 48'd0, cfg[383:360]};

  // table updates
  wire [63:0] issue_mask;
  wire [63:0] seed_mask;
  wire [63:0] free_mask;
  wire [63:0] complete_mask;

  // decoded behind their valid bits, which keeps the unreset track registers
  // from reaching the table
  assign issue_mask = (pop_valid & ~pop_pair) ? 64'd1 << pop_track : 64'd0;
  assign seed_mask = seed_transfer ? 64'd1 << seed_write_track : 64'd0;
  assign free_mask = free_valid ? 64'd1 << free_track : 64'd0;
  assign complete_mask = (done_valid & done_complete) ? 64'd1 << done_track : 64'd0;

  // a track turns busy at its pop, a cycle after the pick, which is still
  // ahead of the next arbitration for any II of three or more
  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 64'd0;
      live <= 64'd0;
      finished_tracks <= 64'd0;
    end else begin
      busy <= (busy & ~done_mask) | issue_mask;
      live <= (live | seed_mask) & ~free_mask;
      finished_tracks <= (finished_tracks | complete_mask | close) & ~free_mask;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(done_valid && !busy[done_track]));
      assert (!(free_valid && !finished_tracks[free_track]));
    end
  end

endmodule
