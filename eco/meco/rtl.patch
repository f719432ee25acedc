--- a/rtl/btb.v
+++ b/rtl/btb.v
@@ -87,6 +87,7 @@
     wire       cfg_port;
     wire       cfg_done;
     wire       enable;
+    wire [1:0] port_off;
     wire [3:0] way_disable;
     wire [7:0] seed;
     wire       walk_valid;
@@ -106,6 +107,7 @@
         .cfg_port(cfg_port),
         .cfg_done(cfg_done),
         .enable(enable),
+        .port_off(port_off),
         .way_disable(way_disable),
         .seed(seed),
         .walk_valid(walk_valid),
@@ -157,6 +159,7 @@
         .l2_data(port0_l2_data),
         .seed(seed),
         .enable(enable),
+        .port_off(port_off[0]),
         .walk_active(walk_valid),
         .way_disable(way_disable),
         .ack_req(ack_req[0]),
@@ -192,6 +195,7 @@
         .l2_data(port1_l2_data),
         .seed(seed),
         .enable(enable),
+        .port_off(port_off[1]),
         .walk_active(walk_valid),
         .way_disable(way_disable),
         .ack_req(ack_req[1]),
--- a/rtl/btb_config.v
+++ b/rtl/btb_config.v
@@ -10,6 +10,7 @@
     input  wire       cfg_port,
     output reg        cfg_done,
     output wire       enable,
+    output wire [1:0] port_off,
     output wire [3:0] way_disable,
     output wire [7:0] seed,
     output wire       walk_valid,
@@ -32,6 +33,7 @@
     reg       walk_active;
     reg [7:0] walk_index;
     reg       walk_for_packet;
+    reg [1:0] port_off_q;
 
     // Take a packet only when idle
     wire idle = !walk_active && (ack_req == 2'b00) && !cfg_done;
@@ -74,6 +76,18 @@
         end
     end
 
+    // Turn lookup ports off (btb_meco). The enable packet's operand bit N
+    // turns port N off when the packet applies, together with enable.
+    // Reset clears both bits and the walk leaves them alone. The register
+    // runs on the ungated clock, so that a spare flop can take it.
+    always @(posedge clk) begin
+        if (rst) begin
+            port_off_q <= 2'b00;
+        end else if (apply && (cfg_opcode == OPCODE_ENABLE)) begin
+            port_off_q <= cfg_operand[1:0];
+        end
+    end
+
     // Gate walk counter
     wire walk_clk;
     btb_clock_gate u_walk_gate (
@@ -112,6 +126,7 @@
     end
 
     assign enable = enable_q;
+    assign port_off = port_off_q;
     assign way_disable = way_disable_q;
     assign seed = seed_q;
     assign walk_valid = walk_active;
--- a/rtl/btb_lookup_port.v
+++ b/rtl/btb_lookup_port.v
@@ -31,6 +31,7 @@
     input  wire [383:0]  l2_data,
     input  wire [7:0]    seed,
     input  wire          enable,
+    input  wire          port_off,
     input  wire          walk_active,
     input  wire [3:0]    way_disable,
     input  wire          ack_req,
@@ -126,7 +127,7 @@
 
     // A lookup killed at the end of this cycle still reads its bank, because gating the request with the flush
     // would put the flush pin on the macro address path.
-    assign block_off = !enable | walk_active;
+    assign block_off = !enable | port_off | walk_active;
     assign l1_req = l0_valid & !l0_kind & !block_off;
     assign l1_bank = request_bank;
     assign l1_set = request_set;
