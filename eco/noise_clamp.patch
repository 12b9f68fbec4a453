diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -33,7 +33,7 @@
     "seconds": 40,
     "plusargs": ["+test=basic", "+test=random +seed=1", "+test=random +seed=2",
                  "+test=queue_full", "+test=missed_rows", "+test=seeds",
-                 "+test=config_after_cluster", "+test=errors", "+test=reset",
+                 "+test=config_after_cluster,noise_clamp", "+test=errors", "+test=reset",
                  "+test=workload", "+test=virus", "+test=order"]
   },
   "spec": "doc/specification.rst",
diff -ruN a/model/trf_model.sv b/model/trf_model.sv
--- a/model/trf_model.sv
+++ b/model/trf_model.sv
@@ -103,6 +103,8 @@
       PAD_PITCH: return zext(s64'(data), 12);
       Y0_STEP: return sext(s64'(data), 16);
       V_DRIFT, YMAP_SCALE, ZMAP_SCALE: return zext(s64'(data), 16);
+      R_Y, R_Z, Q_MS, Q_S0, Q_C, P0_Y, P0_S, P0_C, P0_Z, P0_T:
+        return clamp(sext(s64'(data), 24), 0, MAX24);
       default: return sext(s64'(data), 24);
     endcase
   endfunction
diff -ruN a/rtl/packet_unpacker.v b/rtl/packet_unpacker.v
--- a/rtl/packet_unpacker.v
+++ b/rtl/packet_unpacker.v
@@ -48,6 +48,14 @@
     endcase
   endfunction
 
+  // variances and noise terms, which a write of a negative value sets to zero
+  function automatic register_nonnegative(input integer address);
+    case (address)
+      9, 10, 12, 13, 14, 15, 16, 17, 18, 19: register_nonnegative = 1'b1;
+      default: register_nonnegative = 1'b0;
+    endcase
+  endfunction
+
   // input register
   // two slots, each loaded straight from the port; the head slot is the packet
   // being decided
@@ -221,9 +229,11 @@
       localparam integer WIDTH = register_width(a);
       reg  [WIDTH-1:0] value;
       wire             write;
+      wire             clamp;
       wire             config_clk;
 
       assign write = accept_config & (head_address == a);
+      assign clamp = register_nonnegative(a) & head[WIDTH-1];
 
       clock_gate u_gate (
         .clk        (clk),
@@ -235,6 +245,8 @@
       always @(posedge config_clk) begin
         if (!rst_n)
           value <= {WIDTH{1'b0}};
+        else if (clamp)
+          value <= {WIDTH{1'b0}};
         else
           value <= head[WIDTH-1:0];
       end
diff -ruN a/tb/medora_trf_tb.sv b/tb/medora_trf_tb.sv
--- a/tb/medora_trf_tb.sv
+++ b/tb/medora_trf_tb.sv
@@ -942,6 +942,119 @@
     p_conversion = 0;
   endtask
 
+  // variance and noise registers
+  // release 1.0 stores a negative write to these as written, so these rounds fail on it
+  int noise_register[10] = '{R_Y, R_Z, Q_MS, Q_S0, Q_C, P0_Y, P0_S, P0_C, P0_Z, P0_T};
+
+  function automatic s64 noise_value(int kind);
+    case (kind)
+      0: return MIN24;
+      1: return -1;
+      2: return -s64'($urandom_range(8388607));
+      3: return 0;
+      4: return s64'($urandom_range(63)) + 1;
+      5: return MAX24;
+      default: return s64'(4194304 + $urandom_range(4194303));
+    endcase
+  endfunction
+
+  // registers 5 to 19 are read at issue, so each round drains before the next one writes
+  task automatic fit_round(int tracks);
+    traffic(tracks, 4);
+    wait_safe();
+  endtask
+
+  task automatic test_noise_clamp();
+    finish_tracks();
+    wait_safe();
+
+    // every register at one kind of value, then at mixed kinds
+    for (int round = 0; round < 10; round++) begin
+      foreach (noise_register[i])
+        write_register(noise_register[i], noise_value((round < 7) ? round : $urandom_range(6)));
+      fit_round(5);
+    end
+
+    // one register negative beside the usual values
+    for (int pass = 0; pass < 2; pass++)
+      foreach (noise_register[i]) begin
+        default_config();
+        configure();
+        write_register(noise_register[i], noise_value(pass ? 2 : 0));
+        fit_round(4);
+      end
+
+    // signed registers that keep a negative value
+    for (int round = 0; round < 3; round++) begin
+      default_config();
+      configure();
+      case (round)
+        0: begin
+          write_register(Y0_BASE, -10240 - $urandom_range(1500));
+          write_register(Y0_STEP, -1 - $urandom_range(200));
+          write_register(Z0, -1 - $urandom_range(3000));
+          write_register(YMAP_MIN, -11500 - $urandom_range(500));
+          write_register(ZMAP_MIN, -2000 - $urandom_range(1000));
+          write_register(GATE, -1);
+        end
+        1: begin
+          write_register(YMAP_MIN, -1);
+          write_register(ZMAP_MIN, -1);
+          write_register(GATE, MIN24);
+        end
+        default: begin
+          write_register(Y0_BASE, MIN24);
+          write_register(Z0, MIN24);
+          write_register(GATE, -1 - $urandom_range(1000));
+        end
+      endcase
+      fit_round(5);
+    end
+
+    // a negative gate, seen on clusters that hit the prediction exactly
+    // with a flat map, a level row origin and seeds of zero slope, every cluster at the seed's
+    // pad and time has zero residual, so each one after the first is an outlier only while
+    // the gate is below zero
+    default_config();
+    configure();
+    write_flat_map();
+    write_register(Y0_STEP, 0);
+    write_register(GATE, -1 - $urandom_range(1000));
+    for (int n = 0; n < 8; n++) exact_track(n, 4 + $urandom_range(8));
+    wait_safe();
+    write_register(GATE, MIN24);
+    for (int n = 0; n < 8; n++) exact_track(n, 4 + $urandom_range(8));
+    wait_safe();
+    write_map();
+    default_config();
+    configure();
+  endtask
+
+  task automatic write_flat_map();
+    int index[3];
+    bit [29:0] value[3] = '{default: '0};
+    for (int i = 0; i < 2048; i++) begin
+      index[0] = i;
+      push(map_packet(1, index, value));
+    end
+  endtask
+
+  task automatic exact_track(int number, int length);
+    bit [127:0] packet = noise128();
+    int row = $urandom_range(127 - length);
+    packet[127:125] = 3'd0;
+    packet[124:119] = 6'(number);
+    packet[117:111] = 7'(row);
+    packet[84:13] = '0;
+    push(packet);
+    packet[127:125] = 3'd1;
+    for (int i = 1; i <= length; i++) begin
+      packet[118] = (i == length);
+      packet[117:111] = 7'(row + i);
+      push(packet);
+    end
+  endtask
+
   // nodes that a track's lookups use
   function automatic void corners(track_source t, ref int list[$]);
     int ur, uy, uz;
@@ -1587,18 +1700,8 @@
     for (int round = 0; round < 16; round++) map_write_round(4 * (round / 2), round % 2);
   endtask
 
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    void'($urandom(seed));
-    verbose = $test$plusargs("verbose");
-    $display("test %s seed %0d period %0.4f ns", test_name, seed, period_ns);
-    if (test_name == "workload") begin
-      geo_y_low = -10000.0;
-      geo_y_high = 1500.0;
-    end
-    setup();
-    case (test_name)
+  task automatic run_test(string name);
+    case (name)
       "basic": test_basic();
       "random": test_random();
       "queue_full": test_queue_full();
@@ -1610,8 +1713,33 @@
       "workload": test_workload();
       "virus": test_virus();
       "order": test_order();
-      default: fail($sformatf("unknown test %s", test_name));
+      "noise_clamp": test_noise_clamp();
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // a run may name several tests, separated by commas, in the order given
+  task automatic run_tests(string list);
+    int start = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        run_test(list.substr(start, i - 1));
+        start = i + 1;
+      end
+  endtask
+
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+    verbose = $test$plusargs("verbose");
+    $display("test %s seed %0d period %0.4f ns", test_name, seed, period_ns);
+    if (test_name == "workload") begin
+      geo_y_low = -10000.0;
+      geo_y_high = 1500.0;
+    end
+    setup();
+    run_tests(test_name);
 
     // drain and final check
     finish_tracks();
