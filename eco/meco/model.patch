--- a/model/btb_model.sv
+++ b/model/btb_model.sv
@@ -112,6 +112,7 @@
   class btb_model;
     int banks;
     bit enable;
+    bit [1:0] port_off;
     bit [3:0] way_disable;
     bit [7:0] seed;
     bit [63:0] desc_mem [4][512][4];
@@ -138,6 +139,7 @@
     // Reset values and the walk that follows
     function void reset();
       enable = 1'b1;
+      port_off = 2'b0;
       way_disable = 4'b0;
       seed = 8'b0;
       clear();
@@ -305,7 +307,10 @@
     // Configuration packet
     function void apply_packet(bit [1:0] opcode, bit taken, bit [47:0] operand);
       case (opcode)
-        OP_ENABLE: enable = taken;
+        OP_ENABLE: begin
+          enable = taken;
+          port_off = operand[1:0];
+        end
         OP_WAYS: way_disable = operand[3:0];
         OP_SEED: begin
           if (operand[7:0] != seed) begin
@@ -567,6 +572,17 @@
         r.addr = {addr[47:6], 6'b0} + 48'(4 * (range_end(d) + 1));
       return r;
     endfunction
+
+    // A port that is off answers like a disabled block and requests no bank
+    function bit port_reads(int port);
+      return enable && !port_off[port];
+    endfunction
+
+    function response_t port_lookup(int port, bit [47:0] addr);
+      if (!port_reads(port))
+        return blocked_response(addr, STATUS_DISABLED);
+      return lookup(addr);
+    endfunction
   endclass
 
 endpackage
