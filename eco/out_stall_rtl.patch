--- a/rtl/pje_pkg.sv
+++ b/rtl/pje_pkg.sv
@@ -68,6 +68,7 @@
   parameter int STATUS_CMD_ERR = 20;
   parameter int STATUS_SCRIPT_ERR = 21;
   parameter int STATUS_CODE_ERR = 22;
+  parameter int STATUS_OUT_STALL = 23;
 
   // pje_regs and pje_ahb_slave
   parameter logic [11:0] ADDR_FIRST_CODE = 12'h014;
--- a/rtl/pje_regs.sv
+++ b/rtl/pje_regs.sv
@@ -285,6 +285,17 @@
     end
   end
 
+  // Output stall, sticky, an event wins over a clear in the same cycle
+  logic out_stall;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      out_stall <= 1'b0;
+    end else begin
+      out_stall <= (out_stall & ~(write_status & wr_data[STATUS_OUT_STALL])) | (out_tvalid & ~out_tready);
+    end
+  end
+
   // Edge 0 is taken as the cycle in which seq_active has just risen, since the sequencer sets it at
   // the command's edge. It clears it one edge after the back end reports the pass's last edge, so
   // the active cycles after the first add up to exactly the pass's cycles.
@@ -394,6 +405,7 @@
     status_word[STATUS_ENCODE] = seq_encode;
     status_word[STATUS_SCAN +: 4] = seq_scan;
     status_word[STATUS_CODE_ERR:STATUS_DONE] = sticky;
+    status_word[STATUS_OUT_STALL] = out_stall;
   end
 
   always_comb begin
