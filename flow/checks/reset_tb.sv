`timescale 1ps/1ps

module reset_tb;
  localparam int HALF_PERIOD = 520;
  localparam int UNKNOWN_CYCLES = 3;
  localparam int RESET_CYCLES = 4;
  localparam int TAKES_EFFECT = 3;
  localparam int READY_EARLIEST = 3;
  localparam int READY_LATEST = 16;
  localparam int AFTER_CYCLES = 400;

  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic         cluster_valid = 1'b0;
  logic [127:0] cluster_data = 'x;
  logic         track_ready = 1'b1;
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

  typedef struct {
    string name;
    int    unknown;
    int    first;
  } record_t;

  record_t records [3] = '{'{"cluster_ready", 0, 0}, '{"track_valid", 0, 0},
                           '{"scan_out", 0, 0}};
  int errors = 0;
  int ready_cycle = -1;
  logic [15:0] unknown_chains = '0;

  task automatic sample(int index, logic [15:0] value, int cycle);
    if ($isunknown(value)) begin
      if (records[index].unknown == 0) records[index].first = cycle;
      records[index].unknown++;
    end
  endtask

  // cycle 0 is the one in the middle of which rst_n rises, and cycle n the one after the
  // nth rising edge since; the outputs are read in the middle of each cycle, before
  // rst_n changes
  task automatic cycle_at(int cycle, bit held);
    #(HALF_PERIOD) clk = 1'b1;
    #(HALF_PERIOD) clk = 1'b0;
    sample(0, cluster_ready, cycle);
    sample(1, track_valid, cycle);
    sample(2, scan_out, cycle);
    foreach (scan_out[chain]) if ($isunknown(scan_out[chain])) unknown_chains[chain] = 1'b1;
    if (track_valid === 1'b1) begin
      errors++;
      $display("cycle %0d: track_valid high with no cluster given", cycle);
    end
    if (held && cluster_ready !== 1'b0) begin
      errors++;
      $display("cycle %0d: cluster_ready is %b before it may rise", cycle, cluster_ready);
    end
    if (!held && ready_cycle < 0 && cluster_ready === 1'b1) ready_cycle = cycle;
  endtask

  // the design's own assertions wait for the reset, as they do behind a disable iff
  initial begin
    $assertoff(0, dut);
    for (int k = 0; k < UNKNOWN_CYCLES; k++) begin
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
    end

    // rst_n falls and rises in the middle of a cycle, for the minimum time
    rst_n = 1'b0;
    for (int k = 1; k <= RESET_CYCLES; k++) begin
      if (k < TAKES_EFFECT) begin
        #(HALF_PERIOD) clk = 1'b1;
        #(HALF_PERIOD) clk = 1'b0;
      end else begin
        if (k == TAKES_EFFECT) $asserton(0, dut);
        cycle_at(k - RESET_CYCLES, 1'b1);
      end
    end
    rst_n = 1'b1;
    for (int cycle = 1; cycle <= AFTER_CYCLES; cycle++) begin
      cycle_at(cycle, cycle < READY_EARLIEST);
    end

    $display("       output  unknown cycles  first  result");
    foreach (records[index]) begin
      $display("%13s  %14d  %5s  %s", records[index].name, records[index].unknown,
               records[index].unknown ? $sformatf("%0d", records[index].first) : "-",
               records[index].unknown ? "FAIL" : "pass");
      if (records[index].unknown != 0) errors++;
    end
    if (unknown_chains != 0) begin
      $write("scan_out unknown on chains");
      for (int chain = 0; chain < 16; chain++) if (unknown_chains[chain]) $write(" %0d", chain);
      $write("\n");
    end
    if (ready_cycle < 0) begin
      $display("cluster_ready never rises after the reset");
      errors++;
    end else begin
      $display("cluster_ready rises in cycle %0d after the release (allowed %0d to %0d)",
               ready_cycle, READY_EARLIEST, READY_LATEST);
      if (ready_cycle > READY_LATEST) errors++;
    end
    $display("reset: %0d errors in %0d cycles after the reset took effect", errors,
             RESET_CYCLES - TAKES_EFFECT + 1 + AFTER_CYCLES);
    if (errors != 0) $error("reset: %0d errors", errors);
    $finish;
  end

endmodule
