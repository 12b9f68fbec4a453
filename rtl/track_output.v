module track_output (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire [63:0]  finished_tracks,

  output reg          readout_valid,
  input  wire         readout_ready,
  output reg  [5:0]   readout_track,
  input  wire         readout_data_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [255:0] readout_state,
  input  wire [255:0] readout_cov,
  /* verilator lint_on UNUSEDSIGNAL */

  input  wire [7:0]   dropped_count,
  input  wire [5:0]   unknown_count,

  output wire         track_valid,
  output reg  [255:0] track_data,
  input  wire         track_ready,

  output reg          free_valid,
  output wire [5:0]   free_track
);

  localparam [2:0] SETTLE = 3'd0;
  localparam [2:0] IDLE = 3'd1;
  localparam [2:0] REQUEST = 3'd2;
  localparam [2:0] WAIT_FIRST = 3'd3;
  localparam [2:0] WAIT_SECOND = 3'd4;
  localparam [2:0] OFFER = 3'd5;
  localparam [2:0] FREE = 3'd6;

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

  reg [2:0] state;
  reg       valid_register;

  assign track_valid = valid_register & rst_n;
  assign free_track = readout_track;

  // arbitration
  // the first stage runs in SETTLE and IDLE only, after the freed track has
  // left the finished vector, so a pick never sees the track just sent
  reg  [63:0] finished_groups;
  wire        arbitrate_clk;
  wire [6:0]  pick;
  wire        start;

  clock_gate u_arbitrate_gate (
    .clk        (clk),
    .enable     ((state == SETTLE) | (state == IDLE)),
    .test_enable(scan_en),
    .gated_clk  (arbitrate_clk)
  );

  always @(posedge arbitrate_clk) begin
    finished_groups <= round_robin_groups(finished_tracks, readout_track);
  end

  assign pick = round_robin_pick(finished_groups);
  assign start = (state == IDLE) & pick[6];

  // output register
  wire load;
  wire output_clk;

  assign load = (state == WAIT_SECOND) & readout_data_valid;

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always @(posedge output_clk) begin
    track_data <= {unknown_count, dropped_count, readout_track, readout_state[129],
                   readout_state[126:120], readout_state[145:138], readout_state[137:130],
                   readout_state[189:170], readout_state[169:146], readout_cov[167:144],
                   readout_cov[23:0], readout_state[119:0]};
  end

  // read-out and hand-over
  always @(posedge clk) begin
    if (!rst_n)
      readout_track <= 6'd63;
    else if (start)
      readout_track <= pick[5:0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= SETTLE;
      readout_valid <= 1'b0;
      valid_register <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      free_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            readout_valid <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (readout_ready) begin
            readout_valid <= 1'b0;
            state <= WAIT_FIRST;
          end
        end
        WAIT_FIRST: begin
          state <= WAIT_SECOND;
        end
        WAIT_SECOND: begin
          if (readout_data_valid) begin
            valid_register <= 1'b1;
            state <= OFFER;
          end
        end
        OFFER: begin
          if (track_ready) begin
            valid_register <= 1'b0;
            free_valid <= 1'b1;
            state <= FREE;
          end
        end
        default: begin
          state <= (state == FREE) ? SETTLE : IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(readout_data_valid && state != WAIT_SECOND));
      assert (!(state == WAIT_SECOND && !readout_data_valid));
    end
  end

endmodule
