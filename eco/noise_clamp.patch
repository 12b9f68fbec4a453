diff -ruN a/rtl/packet_unpacker.v b/rtl/packet_unpacker.v
--- a/rtl/packet_unpacker.v	2026-12-23 15:27:23.810485578 +0000
+++ b/rtl/packet_unpacker.v	2026-12-23 15:27:34.813594783 +0000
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
