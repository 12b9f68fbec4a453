Simulation checks held off across a scan shift, and the bench test of the shift procedure.

Each unit's functional assertions (kalman_engine, pending_queue, refit_scheduler,
track_output, track_store) are held off from power-up, and from any cycle in which scan_en
or test_mode is 1, until the synchronized reset has acted; the units take test_mode for this
alone. The bench's reset run then enters the integration notes' shift procedure with
clusters queued and in the engine, with every assertion on, resets the block, writes the
registers and the map again and checks the traffic that follows against the model.

The patch is applied first to the copy of the sources that each level builds. It changes
no synthesized netlist: the assertions and the registers that serve them have no cells.

diff -ruN a/rtl/kalman_engine.v b/rtl/kalman_engine.v
--- a/rtl/kalman_engine.v
+++ b/rtl/kalman_engine.v
@@ -4,6 +4,7 @@
   input          clk,
   input          rst_n,
   input          scan_en,
+  input          test_mode,
   input          issue_valid,
   input  [5:0]   issue_track,
   input  [63:0]  issue_entry,
@@ -76,6 +77,20 @@
   localparam integer P_CZ = 28;
   localparam integer PRODUCTS = 29;
 
+  // The checks below judge a state that only the reset makes consistent. They are
+  // held off from power-up, and from any cycle in which scan_en or test_mode is 1,
+  // until the synchronized reset has acted.
+  reg checks_on;
+
+  initial checks_on = 1'b0;
+
+  always @(posedge clk) begin
+    if (scan_en || test_mode)
+      checks_on <= 1'b0;
+    else if (!rst_n)
+      checks_on <= 1'b1;
+  end
+
   // offsets by II (4, 5, 6, 8); seven lanes use the table of six
   function automatic integer by_interval(input integer ii4, input integer ii5, input integer ii6, input integer ii8);
     by_interval = II == 4 ? ii4 : II == 5 ? ii5 : II == 6 ? ii6 : ii8;
@@ -1328,7 +1343,7 @@
 
       // one product at most in each lane and cycle
       always @(posedge clk) begin
-        if (rst_n) begin
+        if (rst_n && checks_on && !scan_en && !test_mode) begin
           assert ((lane_claims & (lane_claims - 1'b1)) == {PRODUCTS{1'b0}});
         end
       end
@@ -1507,8 +1522,10 @@
         issue_tail <= issue_tail + 3'd1;
       end
       if (done_valid) begin
-        assert (done_track == issue_tag[issue_head]);
-        assert (8'(loop_clock - issue_time[issue_head]) <= 8'(LOOP_BOUND));
+        if (checks_on && !scan_en && !test_mode) begin
+          assert (done_track == issue_tag[issue_head]);
+          assert (8'(loop_clock - issue_time[issue_head]) <= 8'(LOOP_BOUND));
+        end
         issue_head <= issue_head + 3'd1;
       end
     end
@@ -1539,7 +1556,7 @@
   endgenerate
 
   always @(posedge clk) begin
-    if (rst_n) begin
+    if (rst_n && checks_on && !scan_en && !test_mode) begin
       assert (!issue_valid || (issued & off_interval) == {DONE{1'b0}});
       assert (!(read_valid && write_valid));
       assert (displacement_valid == (at[RETURN_A] || at[RETURN_B]));
diff -ruN a/rtl/medora_trf.v b/rtl/medora_trf.v
--- a/rtl/medora_trf.v
+++ b/rtl/medora_trf.v
@@ -90,6 +90,7 @@
     .clk         (core_clk),
     .rst_n       (unit_rst_n),
     .scan_en     (scan_en),
+    .test_mode   (test_mode),
     .push_valid  (push_valid),
     .push_ready  (push_ready),
     .push_track  (push_track),
@@ -128,6 +129,7 @@
     .clk             (core_clk),
     .rst_n           (unit_rst_n),
     .scan_en         (scan_en),
+    .test_mode       (test_mode),
     .cfg             (cfg),
     .head_cluster    (head_cluster),
     .head_seed       (head_seed),
@@ -175,6 +177,7 @@
     .clk               (core_clk),
     .rst_n             (unit_rst_n),
     .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .issue_valid       (issue_valid),
     .issue_track       (issue_track),
     .issue_entry       (issue_entry),
@@ -251,6 +254,7 @@
     .clk               (core_clk),
     .rst_n             (unit_rst_n),
     .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .engine_read_valid (engine_read_valid),
     .engine_read_track (engine_read_track),
     .engine_state      (engine_state),
@@ -277,6 +281,7 @@
     .clk               (core_clk),
     .rst_n             (unit_rst_n),
     .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .finished_tracks   (finished_tracks),
     .readout_valid     (readout_valid),
     .readout_ready     (readout_ready),
diff -ruN a/rtl/pending_queue.v b/rtl/pending_queue.v
--- a/rtl/pending_queue.v
+++ b/rtl/pending_queue.v
@@ -2,6 +2,7 @@
   input  wire        clk,
   input  wire        rst_n,
   input  wire        scan_en,
+  input  wire        test_mode,
 
   input  wire        push_valid,
   output reg         push_ready,
@@ -136,8 +137,22 @@
     end
   end
 
+  // The checks below judge a state that only the reset makes consistent. They are
+  // held off from power-up, and from any cycle in which scan_en or test_mode is 1,
+  // until the synchronized reset has acted.
+  reg checks_on;
+
+  initial checks_on = 1'b0;
+
+  always @(posedge clk) begin
+    if (scan_en || test_mode)
+      checks_on <= 1'b0;
+    else if (!rst_n)
+      checks_on <= 1'b1;
+  end
+
   always @(posedge clk) begin
-    if (rst_n) begin
+    if (rst_n && checks_on && !scan_en && !test_mode) begin
       assert ({1'b0, buffer_count} + {2'b00, incoming_count} - {2'b00, written} <= 4'd4);
     end
   end
diff -ruN a/rtl/refit_scheduler.v b/rtl/refit_scheduler.v
--- a/rtl/refit_scheduler.v
+++ b/rtl/refit_scheduler.v
@@ -4,6 +4,7 @@
   input  wire         clk,
   input  wire         rst_n,
   input  wire         scan_en,
+  input  wire         test_mode,
 
   /* verilator lint_off UNUSEDSIGNAL */
   input  wire [479:0] cfg,
@@ -320,8 +321,22 @@
     end
   end
 
+  // The checks below judge a state that only the reset makes consistent. They are
+  // held off from power-up, and from any cycle in which scan_en or test_mode is 1,
+  // until the synchronized reset has acted.
+  reg checks_on;
+
+  initial checks_on = 1'b0;
+
+  always @(posedge clk) begin
+    if (scan_en || test_mode)
+      checks_on <= 1'b0;
+    else if (!rst_n)
+      checks_on <= 1'b1;
+  end
+
   always @(posedge clk) begin
-    if (rst_n) begin
+    if (rst_n && checks_on && !scan_en && !test_mode) begin
       assert (!(done_valid && !busy[done_track]));
       assert (!(free_valid && !finished_tracks[free_track]));
     end
diff -ruN a/rtl/track_output.v b/rtl/track_output.v
--- a/rtl/track_output.v
+++ b/rtl/track_output.v
@@ -2,6 +2,7 @@
   input  wire         clk,
   input  wire         rst_n,
   input  wire         scan_en,
+  input  wire         test_mode,
 
   input  wire [63:0]  finished_tracks,
 
@@ -178,8 +179,22 @@
     end
   end
 
+  // The checks below judge a state that only the reset makes consistent. They are
+  // held off from power-up, and from any cycle in which scan_en or test_mode is 1,
+  // until the synchronized reset has acted.
+  reg checks_on;
+
+  initial checks_on = 1'b0;
+
+  always @(posedge clk) begin
+    if (scan_en || test_mode)
+      checks_on <= 1'b0;
+    else if (!rst_n)
+      checks_on <= 1'b1;
+  end
+
   always @(posedge clk) begin
-    if (rst_n) begin
+    if (rst_n && checks_on && !scan_en && !test_mode) begin
       assert (!(readout_data_valid && state != WAIT_SECOND));
       assert (!(state == WAIT_SECOND && !readout_data_valid));
     end
diff -ruN a/rtl/track_store.v b/rtl/track_store.v
--- a/rtl/track_store.v
+++ b/rtl/track_store.v
@@ -2,6 +2,7 @@
   input          clk,
   input          rst_n,
   input          scan_en,
+  input          test_mode,
   input          engine_read_valid,
   input  [5:0]   engine_read_track,
   output [255:0] engine_state,
@@ -132,16 +133,22 @@
   assign readout_cov = engine_cov;
   assign readout_data_valid = readout_done;
 
-  // a power-up state can hold both valid bits, so the check waits for the first reset.
-  // No logic sets this flag: it stays set from an all-ones start until a reset clears it
-  reg awaiting_reset;
+  // The checks below judge a state that only the reset makes consistent. They are
+  // held off from power-up, and from any cycle in which scan_en or test_mode is 1,
+  // until the synchronized reset has acted.
+  reg checks_on;
+
+  initial checks_on = 1'b0;
 
   always @(posedge clk) begin
-    if (!rst_n)
-      awaiting_reset <= 1'b0;
+    if (scan_en || test_mode)
+      checks_on <= 1'b0;
+    else if (!rst_n)
+      checks_on <= 1'b1;
   end
 
   // the engine's read and write-back slots of the modulo schedule never coincide
-  engine_slots_apart: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset) !(engine_read_valid && engine_write_valid));
+  engine_slots_apart: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en || test_mode)
+    !(engine_read_valid && engine_write_valid));
 
 endmodule
diff -ruN a/tb/medora_trf_tb.sv b/tb/medora_trf_tb.sv
--- a/tb/medora_trf_tb.sv
+++ b/tb/medora_trf_tb.sv
@@ -36,12 +36,16 @@
     .scan_out(scan_out)
   );
 
+  // a clock that is stopped falls at its next half period and stays low
+  bit clk_run = 1;
+  bit scan_clk_run = 1;
+
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
-    forever #(period_ns / 2.0) clk = ~clk;
+    forever #(period_ns / 2.0) clk = clk_run ? ~clk : 1'b0;
   end
 
-  initial forever #5.0 scan_clk = ~scan_clk;
+  initial forever #5.0 scan_clk = scan_clk_run ? ~scan_clk : 1'b0;
 
   // bench state
   trf_model model = new;
@@ -1086,6 +1090,77 @@
     gap_percent = 20;
   endtask
 
+  event scan_restart_start;
+  event scan_restart_done;
+
+  // The integration notes' shift procedure entered with clusters queued and in the engine:
+  // clk stopped low, test_mode and then scan_en raised, scan_clk run with random scan_in,
+  // stopped, scan_en and then test_mode lowered, and clk started with rst_n low. The shift
+  // loads every gated register on each scan_clk edge, so the state it leaves is undefined;
+  // nothing may stop the run, and after the reset the registers and the map are written
+  // again and the traffic that follows is checked against the model.
+  task automatic test_scan_restart();
+    longint start;
+    int shifts = 40 + $urandom_range(20);
+    wait_safe();
+    scan_clk_run = 0;
+    gap_percent = 0;
+    ready_percent = 100;
+    start = cycle;
+    for (int n = 0; n < 8; n++) start_track(n, 8);
+    for (int c = 0; c < 5; c++)
+      for (int n = 0; n < 8; n++) step_track(slot_of(n));
+    wait_sent();
+    while (cycle < start + 200) @(posedge clk);
+    if (active.size() != 8) fail($sformatf("%0d tracks open before the shift", active.size()));
+
+    // stop clk low with nothing offered or taken
+    ready_percent = 0;
+    @(posedge clk);
+    @(negedge clk);
+    clk_run = 0;
+    cluster_valid = 0;
+    track_ready = 0;
+    #2.0 test_mode = 1;
+    #1.0 scan_en = 1;
+    #1.0 scan_clk_run = 1;
+    repeat (shifts) begin
+      @(negedge scan_clk);
+      scan_in = 16'($urandom);
+    end
+    scan_clk_run = 0;
+    #1.0 scan_en = 0;
+    #1.0 test_mode = 0;
+    #2.0 rst_n = 0;
+    #1.0 clk_run = 1;
+    cycles(6);
+    #(period_ns * 0.3);
+    rst_n = 1;
+    scan_clk_run = 1;
+    $display("scan shift of %0d scan_clk cycles with clusters in the engine, then reset %0d", shifts,
+             resets_seen);
+
+    // a new start: registers and map written again, then traffic against the model
+    cycles(4);
+    active.delete();
+    foreach (number_used[i]) number_used[i] = 0;
+    gen.reset();
+    ready_percent = 70;
+    gap_percent = 20;
+    default_config();
+    configure();
+    write_map();
+    traffic(12, 6);
+    wait_safe();
+  endtask
+
+  // in a process of its own, so that the main process does not grow
+  initial forever begin
+    @(scan_restart_start);
+    test_scan_restart();
+    -> scan_restart_done;
+  end
+
   task automatic test_reset();
     length_low = 3;
     length_high = 10;
@@ -1103,6 +1178,9 @@
     reset_in_traffic(700, 4.0, 0.05, 50);
     traffic(12, 6);
     if (resets_seen != 4) fail($sformatf("%0d resets seen", resets_seen));
+
+    -> scan_restart_start;
+    @(scan_restart_done);
   endtask
 
   // sustained workload
