`timescale 1ns/1ps

module scan_shift_tb;
  import scan_plan::*;

  localparam int MARGIN = 16;
  localparam int PATTERNS = 3;
  localparam real HALF_PERIOD = 5.0;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  localparam int SEGMENT = longest() + MARGIN;
  localparam int TOTAL = PATTERNS * SEGMENT;
  localparam int CYCLES = TOTAL + longest();

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic         cluster_valid = 1'b0;
  logic [127:0] cluster_data = '0;
  logic         track_ready = 1'b0;
  logic [15:0]  scan_in = '0;
  wire          cluster_ready;
  wire          track_valid;
  wire  [255:0] track_data;
  wire  [15:0]  scan_out;

  medora_trf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cluster_valid(cluster_valid),
    .cluster_data (cluster_data),
    .cluster_ready(cluster_ready),
    .track_valid  (track_valid),
    .track_data   (track_data),
    .track_ready  (track_ready),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // a lone one, a lone zero and random bits, each as long as the longest chain and the
  // margin; the odd bit sits at a different place in each chain, so crossed chains show
  bit stream [CHAINS][TOTAL];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    int failed;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int k = 0; k < SEGMENT; k++) begin
        stream[chain][k] = k == 2 * chain + 1;
        stream[chain][SEGMENT + k] = k != 3 * chain + 2;
        stream[chain][2 * SEGMENT + k] = $urandom_range(1);
      end
      first_mismatch[chain] = -1;
    end

    // shift mode: scan_en on, scan_clk through the root mux, clk idle; zeros follow the
    // patterns until the last bit of each is out
    #(HALF_PERIOD);
    for (int k = 0; k <= CYCLES; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (k < LENGTH[chain] || k - LENGTH[chain] >= TOTAL) continue;
        expected = stream[chain][k - LENGTH[chain]] ^ INVERTS[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (first_mismatch[chain] < 0) first_mismatch[chain] = k;
        end
      end
      if (k == CYCLES) break;
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = k < TOTAL && stream[chain][k];
      #(HALF_PERIOD) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;
    end

    $display("chain  flops  polarity    bits  mismatches  first  result");
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %5d  %8s  %6d  %10d  %5s  %s", chain, LENGTH[chain],
               INVERTS[chain] ? "inverted" : "kept", checked[chain], mismatches[chain],
               first_mismatch[chain] < 0 ? "-" : $sformatf("%0d", first_mismatch[chain]),
               mismatches[chain] == 0 ? "pass" : "FAIL");
      if (mismatches[chain] != 0) failed++;
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $error("scan shift: %0d chains do not shift", failed);
    $finish;
  end

endmodule
