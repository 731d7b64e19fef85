--- a/rtl/pje_ahb_slave.sv
+++ b/rtl/pje_ahb_slave.sv
@@ -36,6 +36,7 @@
   localparam logic [9:0] WORD_ID = 10'(ADDR_ID >> 2);
   localparam logic [9:0] WORD_BUSY_CYCLES = 10'(ADDR_BUSY_CYCLES >> 2);
   localparam logic [9:0] WORD_FIRST_CODE = 10'(ADDR_FIRST_CODE >> 2);
+  localparam logic [9:0] WORD_SCAN_BYTES = 10'(ADDR_SCAN_BYTES >> 2);
   localparam logic [9:0] WORD_SCRIPT = 10'(ADDR_SCRIPT >> 2);
   localparam logic [9:0] WORD_DC_TABLE0 = 10'(ADDR_DC_TABLE >> 2);
   localparam logic [9:0] WORD_DC_TABLE1 = 10'(ADDR_DC_TABLE1 >> 2);
@@ -53,14 +54,14 @@
   logic       phase_error;
 
   assign word = ahb_haddr[11:2];
-  assign word_in_block = (word <= WORD_FIRST_CODE);
+  assign word_in_block = (word <= WORD_SCAN_BYTES);
   assign word_in_script = (word >= WORD_SCRIPT) && (word < WORD_SCRIPT + 10'(MAX_SCANS));
   assign word_in_dc_table = ((word >= WORD_DC_TABLE0) && (word < WORD_DC_TABLE0 + 10'(DC_SYMBOLS)))
                          || ((word >= WORD_DC_TABLE1) && (word < WORD_DC_TABLE1 + 10'(DC_SYMBOLS)));
   assign word_in_hist = (word >= WORD_HIST) && (word < WORD_HIST + 10'(HIST_WORDS));
   assign word_in_ac_table = word[9];
   assign word_mapped = word_in_block | word_in_script | word_in_dc_table | word_in_hist | word_in_ac_table;
-  assign word_read_only = (word == WORD_ID) || (word == WORD_BUSY_CYCLES) || (word == WORD_FIRST_CODE) || word_in_hist;
+  assign word_read_only = (word == WORD_ID) || (word == WORD_BUSY_CYCLES) || (word == WORD_FIRST_CODE) || (word == WORD_SCAN_BYTES) || word_in_hist;
 
   assign phase_error = (ahb_hsize != 3'b010)
                     || (ahb_haddr[1:0] != 2'b00)
--- a/rtl/pje_pkg.sv
+++ b/rtl/pje_pkg.sv
@@ -71,6 +71,8 @@
 
   // pje_regs and pje_ahb_slave
   parameter logic [11:0] ADDR_FIRST_CODE = 12'h014;
+  parameter logic [11:0] ADDR_SCAN_BYTES = 12'h018;
+  parameter int SCAN_BYTE_BITS = 20;
   parameter logic [11:0] ADDR_DC_TABLE1 = 12'h140;
   parameter logic [11:0] ADDR_AC_TABLE1 = 12'hC00;
   parameter int STATUS_SCAN = 8;
--- a/rtl/pje_regs.sv
+++ b/rtl/pje_regs.sv
@@ -51,7 +51,10 @@
   output logic [6:0]                  hist_word,
   input  logic [31:0]                 hist_rdata,
   input  logic                        hist_rvalid,
-  input  logic                        first_code
+  input  logic                        first_code,
+  input  logic [7:0]                  out_tkeep,
+  input  logic                        out_tvalid,
+  input  logic                        out_tready
 );
 
   // Word address classes
@@ -66,7 +69,8 @@
     WORD_DC_TABLE,
     WORD_AC_TABLE,
     WORD_HIST,
-    WORD_NONE
+    WORD_NONE,
+    WORD_SCAN_BYTES
   } word_kind_t;
 
   // The AHB slave has already refused every word outside the map, so bits 7, 5 and 3 need no decode
@@ -89,6 +93,7 @@
         3'd3: kind = WORD_SCRIPT_LEN;
         3'd4: kind = WORD_BUSY_CYCLES;
         3'd5: kind = WORD_FIRST_CODE;
+        3'd6: kind = WORD_SCAN_BYTES;
         default: kind = WORD_NONE;
       endcase
     end
@@ -331,6 +336,42 @@
     end
   end
 
+  // Bytes of the encode pass on the output, counted one edge after each accepted beat
+  function automatic logic [3:0] set_bits(input logic [7:0] keep);
+    logic [3:0] count;
+    count = '0;
+    for (int i = 0; i < 8; i++) begin
+      count = count + 4'(keep[i]);
+    end
+    return count;
+  endfunction
+
+  logic [3:0]                beat_bytes;
+  logic [SCAN_BYTE_BITS-1:0] scan_bytes;
+  logic                      scan_bytes_clear;
+
+  assign scan_bytes_clear = pass_begins & seq_encode;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      beat_bytes <= '0;
+    end else if (out_tvalid && out_tready) begin
+      beat_bytes <= set_bits(out_tkeep);
+    end else begin
+      beat_bytes <= '0;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      scan_bytes <= '0;
+    end else if (scan_bytes_clear) begin
+      scan_bytes <= '0;
+    end else if (beat_bytes != '0) begin
+      scan_bytes <= scan_bytes + SCAN_BYTE_BITS'(beat_bytes);
+    end
+  end
+
   // Read data
   logic [31:0] status_word;
   logic [31:0] local_data;
@@ -353,6 +394,7 @@
       WORD_SCRIPT_LEN: local_data = {28'd0, script_len};
       WORD_BUSY_CYCLES: local_data = busy_cycles;
       WORD_FIRST_CODE: local_data = {16'd0, first_code_edge};
+      WORD_SCAN_BYTES: local_data = {{(32 - SCAN_BYTE_BITS){1'b0}}, scan_bytes};
       WORD_SCRIPT: local_data = {8'd0, script_rdata};
       default: local_data = '0;
     endcase
--- a/rtl/pje_top.sv
+++ b/rtl/pje_top.sv
@@ -224,7 +224,10 @@
     .hist_word        (hist_word),
     .hist_rdata       (hist_rdata),
     .hist_rvalid      (hist_rvalid),
-    .first_code       (first_code)
+    .first_code       (first_code),
+    .out_tkeep        (m_axis_tkeep),
+    .out_tvalid       (m_axis_tvalid),
+    .out_tready       (m_axis_tready)
   );
 
   // Sequencer and pass configuration
