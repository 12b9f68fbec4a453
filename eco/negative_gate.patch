diff -ruN '--exclude=scratch' a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -31,10 +31,10 @@
     "inc": [],
     "data": [],
     "seconds": 40,
-    "plusargs": ["+test=basic", "+test=random +seed=1", "+test=random +seed=2",
-                 "+test=queue_full", "+test=missed_rows", "+test=seeds",
-                 "+test=config_after_cluster,noise_clamp", "+test=errors", "+test=reset",
-                 "+test=workload", "+test=virus", "+test=order"]
+    "plusargs": ["+test=basic", "+test=random,negative_gate +seed=1",
+                 "+test=random,negative_gate +seed=2", "+test=queue_full", "+test=missed_rows",
+                 "+test=seeds", "+test=config_after_cluster,noise_clamp", "+test=errors",
+                 "+test=reset", "+test=workload", "+test=virus", "+test=order"]
   },
   "spec": "doc/specification.rst",
   "model": "model/trf_model.sv",
diff -ruN '--exclude=scratch' a/model/trf_model.sv b/model/trf_model.sv
--- a/model/trf_model.sv
+++ b/model/trf_model.sv
@@ -494,7 +494,10 @@
           end
         end
         CONFIG: begin
-          if (packet[124:117] < 20)
+          // a gate write with bit 23 set is dropped and counted as an unknown packet
+          if (packet[124:117] == GATE && packet[23]) begin
+            if (unknown < 63) unknown++;
+          end else if (packet[124:117] < 20)
             cfg[packet[124:117]] = config_value(int'(packet[124:117]), packet[23:0]);
         end
         MAP_WRITE: map_write(packet[124:0]);
diff -ruN '--exclude=scratch' a/rtl/packet_unpacker.v b/rtl/packet_unpacker.v
--- a/rtl/packet_unpacker.v
+++ b/rtl/packet_unpacker.v
@@ -56,6 +56,12 @@
     endcase
   endfunction
 
+  // the gate, whose write with data bit 23 set is refused: accepted and dropped,
+  // and counted as an unknown packet
+  function automatic register_refusable(input integer address);
+    register_refusable = address == 11;
+  endfunction
+
   // input register
   // two slots, each loaded straight from the port; the head slot is the packet
   // being decided
@@ -161,6 +167,9 @@
                   accept_map_write | is_unknown;
   assign load_convert = accept_seed | accept_queued;
 
+  // a refused write of the gate: only an accepted write counts, once
+  wire refused = accept_config & (head_address == 8'd11) & head[23];
+
   // the port stays ready only while the head moves on: a head that is held
   // would otherwise let a third packet in behind the two slots
   always @(posedge clk) begin
@@ -216,7 +225,7 @@
       if (accept_dropped & ~&dropped_count) begin
         dropped_count <= dropped_count + 8'd1;
       end
-      if (is_unknown & ~&unknown_count) begin
+      if ((is_unknown | refused) & ~&unknown_count) begin
         unknown_count <= unknown_count + 6'd1;
       end
     end
@@ -237,7 +246,7 @@
 
       clock_gate u_gate (
         .clk        (clk),
-        .enable     (write | ~rst_n),
+        .enable     ((write & ~(register_refusable(a) & head[23])) | ~rst_n),
         .test_enable(scan_en),
         .gated_clk  (config_clk)
       );
diff -ruN '--exclude=scratch' a/tb/medora_trf_tb.sv b/tb/medora_trf_tb.sv
--- a/tb/medora_trf_tb.sv
+++ b/tb/medora_trf_tb.sv
@@ -90,6 +90,11 @@
   int rise_edges = 100;
   int resets_seen = 0;
 
+  // packets in the input register as the port shows them
+  bit input_refused[$];
+  longint input_taken_at[$];
+  int refused_held_cycles = 0;
+
   // generator settings
   s64 cfg_value[20] = '{default: 0};
   real geo_y_low = -7000.0;
@@ -286,9 +291,24 @@
     end
 
     // cluster port
+    // ready is registered, so a low ready means that the oldest packet taken two or more edges
+    // before and not yet passed on was held at the head of the input register
+    if (fall_edges > 0 || rise_edges <= 3) begin
+      input_refused.delete();
+      input_taken_at.delete();
+    end else if (input_taken_at.size() > 0 && input_taken_at[0] <= cycle - 2) begin
+      if (cluster_ready) begin
+        void'(input_refused.pop_front());
+        void'(input_taken_at.pop_front());
+      end else if (input_refused[0]) begin
+        refused_held_cycles++;
+      end
+    end
     taken = cluster_valid && cluster_ready;
     if (taken) begin
       if (fall_edges == 0) begin
+        input_refused.push_back(refused_gate(cluster_data));
+        input_taken_at.push_back(cycle);
         prior = model.track[cluster_data[124:119]];
         updates_before = model.updates;
         model.accept(cluster_data);
@@ -984,7 +1004,7 @@
         fit_round(4);
       end
 
-    // signed registers that keep a negative value
+    // signed registers that keep a negative value, beside gate writes that release 2.2 refuses
     for (int round = 0; round < 3; round++) begin
       default_config();
       configure();
@@ -1011,10 +1031,10 @@
       fit_round(5);
     end
 
-    // a negative gate, seen on clusters that hit the prediction exactly
+    // a negative gate write, seen on clusters that hit the prediction exactly
     // with a flat map, a level row origin and seeds of zero slope, every cluster at the seed's
     // pad and time has zero residual, so each one after the first is an outlier only while
-    // the gate is below zero
+    // the gate is below zero. From release 2.2 the write is refused and the gate stays positive
     default_config();
     configure();
     write_flat_map();
@@ -1055,6 +1075,145 @@
     end
   endtask
 
+  // gate writes with data bit 23 set
+  // release 2.2 drops each one and counts it as an unknown packet, while release 2.1 stores it,
+  // so every case below fails there
+  function automatic bit refused_gate(bit [127:0] packet);
+    return packet[127:125] == 3'd2 && packet[124:117] == 8'(GATE) && packet[23];
+  endfunction
+
+  task automatic refuse_gate(s64 value);
+    push(config_packet(GATE, value));
+  endtask
+
+  // reset clears the unknown count, so each case counts from zero
+  task automatic count_from_zero();
+    wait_safe();
+    reset_pulse(4.0, 0.3);
+    gen.reset();
+    cycles(4);
+    configure();
+  endtask
+
+  // tracks through a flat map whose clusters hit the prediction exactly, which a gate below
+  // zero alone turns into outliers
+  task automatic exact_round();
+    s64 step = cfg_value[Y0_STEP];
+    write_flat_map();
+    write_register(Y0_STEP, 0);
+    for (int n = 0; n < 6; n++) exact_track(n, 4 + $urandom_range(8));
+    wait_safe();
+    write_register(Y0_STEP, step);
+    write_map();
+  endtask
+
+  task automatic test_negative_gate();
+    int held_before;
+    int passes;
+    int first;
+    int second;
+    finish_tracks();
+    wait_safe();
+    p_unknown = 0;
+    p_stray = 0;
+    p_conversion = 0;
+    p_reseed = 0;
+    gap_percent = 0;
+    ready_percent = 100;
+
+    // -1, -2^23 and random negative values, each after a fresh positive gate
+    count_from_zero();
+    for (int round = 0; round < 6; round++) begin
+      write_register(GATE, 200 + $urandom_range(600));
+      refuse_gate(noise_value((round < 2) ? 1 - round : 2));
+      fit_round(5);
+    end
+    exact_round();
+
+    // seeds at the port rate with refused writes among them, until a stall holds one at the
+    // head of the input register
+    // a stall lasts a cycle and needs a run of seeds before it, while each configuration
+    // packet leaves a gap that drains the queue's write buffer, so the writes come in pairs
+    // at random places in long runs of seeds
+    count_from_zero();
+    held_before = refused_held_cycles;
+    passes = 0;
+    while (passes < 14 && refused_held_cycles == held_before) begin
+      first = 8 + $urandom_range(7);
+      second = 16 + $urandom_range(7);
+      for (int n = 0; n < 24; n++) begin
+        start_track(pick_number(), 1 + $urandom_range(3));
+        if (n == first || n == second) begin
+          refuse_gate(noise_value(2));
+          refuse_gate(noise_value(2));
+        end
+      end
+      finish_tracks();
+      wait_safe();
+      passes++;
+    end
+    $display("negative_gate: refused writes held at the head for %0d cycles in %0d passes",
+             refused_held_cycles - held_before, passes);
+    if (refused_held_cycles == held_before)
+      fail("no refused gate write was held at the head of the input register by a stall");
+    fit_round(4);
+
+    // an idle stream after two refused writes
+    count_from_zero();
+    refuse_gate(-1);
+    refuse_gate(MIN24);
+    wait_sent();
+    cycles(400);
+    fit_round(4);
+
+    // refused writes beside unknown packets up to the count's limit, and past it
+    for (int i = 0; i < 59; i++) begin
+      if (i % 3 == 0) refuse_gate(noise_value(2));
+      else push(unknown_packet());
+    end
+    fit_round(3);
+    push(unknown_packet());
+    refuse_gate(-1);
+    refuse_gate(MIN24);
+    push(unknown_packet());
+    refuse_gate(noise_value(2));
+    fit_round(4);
+
+    // writes of +, - and + back to back, then of -, + and -
+    count_from_zero();
+    write_register(GATE, MAX24);
+    refuse_gate(noise_value(2));
+    write_register(GATE, 200 + $urandom_range(600));
+    fit_round(4);
+    refuse_gate(-1);
+    write_register(GATE, 0);
+    refuse_gate(MIN24);
+    fit_round(4);
+
+    // a reset with refused writes in both slots of the input register, then a refused write
+    // held at the port until the first cycle that takes a packet
+    write_register(GATE, MAX24);
+    refuse_gate(-1);
+    refuse_gate(noise_value(2));
+    wait_safe();
+    fork
+      reset_pulse(8.0, 0.3);
+      begin
+        cycles(7);
+        refuse_gate(MIN24);
+      end
+    join
+    gen.reset();
+    wait_sent();
+    cfg_value[GATE] = 0;
+    for (int i = 0; i < 20; i++) if (i != GATE) push(config_packet(i, cfg_value[i]));
+    fit_round(4);
+    exact_round();
+
+    default_config();
+    configure();
+  endtask
+
   // nodes that a track's lookups use
   function automatic void corners(track_source t, ref int list[$]);
     int ur, uy, uz;
@@ -1700,6 +1859,16 @@
     for (int round = 0; round < 16; round++) map_write_round(4 * (round / 2), round % 2);
   endtask
 
+  // The simulator builds the main process below as one function, whose compile sets the
+  // bench's build time, so the refused-gate test runs in a process of its own.
+  event negative_gate_start;
+  event negative_gate_done;
+  initial forever begin
+    @(negative_gate_start);
+    test_negative_gate();
+    -> negative_gate_done;
+  end
+
   task automatic run_test(string name);
     case (name)
       "basic": test_basic();
@@ -1714,6 +1883,10 @@
       "virus": test_virus();
       "order": test_order();
       "noise_clamp": test_noise_clamp();
+      "negative_gate": begin
+        -> negative_gate_start;
+        @(negative_gate_done);
+      end
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
