--- a/tb/pje_tb_pkg.sv
+++ b/tb/pje_tb_pkg.sv
@@ -9,6 +9,7 @@
   localparam logic [11:0] REG_SCRIPT_LEN  = 12'h00C;
   localparam logic [11:0] REG_BUSY_CYCLES = 12'h010;
   localparam logic [11:0] REG_FIRST_CODE  = 12'h014;
+  localparam logic [11:0] REG_SCAN_BYTES  = 12'h018;
   localparam logic [11:0] REG_SCRIPT      = 12'h040;
   localparam logic [11:0] REG_DC_TABLE0   = 12'h100;
   localparam logic [11:0] REG_DC_TABLE1   = 12'h140;
--- a/tb/pje_tb.sv
+++ b/tb/pje_tb.sv
@@ -111,6 +111,7 @@
   endfunction
 
   task automatic finish_run();
+    scan_bytes_summary();
     if (error_count == 0) begin
       note($sformatf("%s done after %0d clk cycles", test_name, clk_count));
       $display("BENCH PASS");
@@ -332,6 +333,8 @@
   int          x_end_edge [SLOTS];
   longint      x_addr_clk [SLOTS];
   longint      x_end_clk [SLOTS];
+  realtime     x_addr_time [SLOTS];
+  realtime     x_end_time [SLOTS];
   int          x_waits [SLOTS];
   bit          x_done [SLOTS];
   int          x_count = 0;
@@ -418,6 +421,7 @@
         x_rdata[data_id] = ahb_hrdata;
         x_end_edge[data_id] = hclk_edge;
         x_end_clk[data_id] = clk_count;
+        x_end_time[data_id] = $realtime;
         x_done[data_id] = 1'b1;
       end
 
@@ -427,6 +431,7 @@
       if (data_id >= 0) begin
         x_addr_edge[data_id] = hclk_edge;
         x_addr_clk[data_id] = clk_count;
+        x_addr_time[data_id] = $realtime;
         ahb_hwdata <= x_wdata[data_id];
       end
 
@@ -570,6 +575,14 @@
   bit     sink_hold_last = 1'b0;
   logic   sink_ready = 1'b0;
 
+  // Bytes of the current encode pass as the bench counts them at m_axis, and their value after each clk edge
+  localparam int HISTORY = 65536;
+
+  int          stream_bytes = 0;
+  bit          sink_was_open = 1'b0;
+  int          bytes_at_edge [HISTORY];
+  realtime     time_at_edge [HISTORY];
+
   bit          out_pending = 1'b0;
   logic [63:0] out_data_q;
   logic [7:0]  out_keep_q;
@@ -630,6 +643,13 @@
   always @(posedge clk) begin : core_side
     clk_count = clk_count + 1;
 
+    // Count the set bits of m_axis_tkeep over the accepted beats since the sink opened for an encode pass
+    if (!rst_n || (sink_open && !sink_was_open)) stream_bytes = 0;
+    if (rst_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) stream_bytes += $countones(m_axis_tkeep);
+    sink_was_open = sink_open;
+    bytes_at_edge[int'(clk_count % HISTORY)] = stream_bytes;
+    time_at_edge[int'(clk_count % HISTORY)] = $realtime;
+
     if (monitor_on) begin
       // Input
       if (!rst_n) begin
@@ -682,6 +702,106 @@
   assign m_axis_tready = sink_ready && !(sink_hold_last && m_axis_tvalid && m_axis_tlast);
 
   // ------------------------------------------------------------------
+  // SCAN_BYTES reads
+
+  int          scan_bytes_reads = 0;
+  int          aimed_reads = 0;
+  int          reads_across_last = 0;
+  int          reads_without_last = 0;
+  logic [31:0] scan_bytes_last;
+
+  // A read must return the bench's count after one clk edge, from the last edge before its address phase
+  // ended to the last edge at or before its data phase ended
+  task automatic check_scan_bytes(int id, string what, int expected = -1);
+    logic [31:0] value;
+    longint      first;
+    longint      last;
+    bit          found;
+    value = x_rdata[id];
+    scan_bytes_last = value;
+    scan_bytes_reads++;
+    if (x_resp[id]) begin
+      report_error($sformatf("%s: read of SCAN_BYTES got ERROR", what));
+      return;
+    end
+    if (value[31:20] !== 12'h000) report_error($sformatf("%s: SCAN_BYTES %08h has bits 31:20 set", what, value));
+    first = x_addr_clk[id];
+    while (first > 0 && time_at_edge[int'(first % HISTORY)] >= x_addr_time[id]) first--;
+    last = x_end_clk[id];
+    while (last < clk_count && time_at_edge[int'((last + 1) % HISTORY)] <= x_end_time[id]) last++;
+    found = 1'b0;
+    for (longint n = first; n <= last && !found; n++) found = (value === 32'(bytes_at_edge[int'(n % HISTORY)]));
+    if (!found)
+      report_error($sformatf("%s: SCAN_BYTES %0d, the bench counts %0d to %0d from clk edge %0d to %0d", what, value,
+                             bytes_at_edge[int'(first % HISTORY)], bytes_at_edge[int'(last % HISTORY)], first, last));
+    if (expected >= 0 && value !== 32'(expected))
+      report_error($sformatf("%s: SCAN_BYTES %0d, expected %0d", what, value, expected));
+
+    // Note reads whose window holds the last beat of the pass
+    if (sink_done && sink_end_clk > first && sink_end_clk <= last) begin
+      reads_across_last++;
+      if (value !== 32'(bytes_at_edge[int'(last % HISTORY)])) reads_without_last++;
+    end
+  endtask
+
+  task automatic read_scan_bytes(string what, int expected = -1);
+    int id;
+    id = ahb_post(REG_SCAN_BYTES, 1'b0, '0);
+    ahb_wait(id);
+    check_scan_bytes(id, what, expected);
+  endtask
+
+  // Read SCAN_BYTES back to back until the last beat of the pass has been accepted. With aim set, the sink
+  // holds the last beat and releases it a few clk cycles after a read's address phase, at an offset that
+  // steps from read to read, so that some reads take their sample next to the last beat.
+  task automatic watch_encode_pass(string what, bit aim);
+    int id;
+    sink_hold_last = aim;
+    while (!sink_done) begin
+      id = ahb_post(REG_SCAN_BYTES, 1'b0, '0);
+      if (sink_hold_last && m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1) begin
+        while (x_addr_edge[id] < 0) hclk_step();
+        clk_step(3 + aimed_reads % 8);
+        aimed_reads++;
+        sink_hold_last = 1'b0;
+      end
+      ahb_wait(id);
+      check_scan_bytes(id, what);
+      if (clk_count > watchdog_cycles) fatal("watchdog");
+    end
+    sink_hold_last = 1'b0;
+  endtask
+
+  // Read SCAN_BYTES with its address phase ending at the first hclk edge after the core reset window
+  task automatic first_read_after_core_reset(string what);
+    int id;
+    while (!(core_in_reset && core_high_edges == 2)) hclk_step();
+    id = ahb_post(REG_SCAN_BYTES, 1'b0, '0);
+    ahb_wait(id);
+    if (x_addr_edge[id] != window_f + 1)
+      report_error($sformatf("%s: address phase ended at edge %0d, F is %0d", what, x_addr_edge[id], window_f));
+    check_scan_bytes(id, what, 0);
+  endtask
+
+  // Read SCAN_BYTES with its address phase ending at the first hclk edge after the AHB reset
+  task automatic first_read_after_ahb_reset(string what);
+    int id;
+    while (!(ahb_in_reset && ahb_high_edges == 1)) hclk_step();
+    id = ahb_post(REG_SCAN_BYTES, 1'b0, '0);
+    ahb_wait(id);
+    if (x_addr_edge[id] != window_h + 1)
+      report_error($sformatf("%s: address phase ended at edge %0d, H is %0d", what, x_addr_edge[id], window_h));
+    check_scan_bytes(id, what);
+  endtask
+
+  function automatic void scan_bytes_summary();
+    note($sformatf("%0d reads of SCAN_BYTES, %0d aimed at a last beat, %0d across a last beat, %0d of them without it",
+                   scan_bytes_reads, aimed_reads, reads_across_last, reads_without_last));
+    if (reads_across_last >= 8 && reads_without_last == 0)
+      report_error("no read of SCAN_BYTES took its sample before a last beat that its window holds");
+  endfunction
+
+  // ------------------------------------------------------------------
   // Firmware
 
   longint pause_cycles = 0;
@@ -963,12 +1083,14 @@
       s = first + k;
       read_cycles = (script[s][9:4] == 0) ? 1 : 2;
 
-      // Counting pass
+      // Counting pass, which leaves SCAN_BYTES at the last encode pass's count
+      read_scan_bytes($sformatf("scan %0d counting pass", k), stream_bytes);
       wait_pass_end(k, 1'b0, status, end_low, end_high);
       if ((status & STATUS_DEFINED) !== (status_word(1, 0, 0, 1, 1, k) | (status & (1 << ST_SATURATED))))
         report_error($sformatf("scan %0d after counting: STATUS %08h", k, status));
       ahb_read(REG_BUSY_CYCLES, busy);
       check_busy(k, 1'b0, busy - previous_busy, posted, end_low, end_high);
+      read_scan_bytes($sformatf("scan %0d waiting after its counting pass", k), stream_bytes);
       if (busy - previous_busy < scan_blocks[s] * read_cycles)
         report_error($sformatf("scan %0d counting pass took %0d cycles for %0d blocks", k, busy - previous_busy,
                                scan_blocks[s]));
@@ -991,11 +1113,12 @@
       sink_open = 1'b1;
       command(CMD_CONTINUE, posted);
       if (ahb_pulse) pulse_ahb_in_pass();
-      while (!sink_done) begin
-        clk_step(16);
-        if (clk_count > watchdog_cycles) fatal("watchdog");
-      end
+      watch_encode_pass($sformatf("scan %0d encode pass", k), !figures);
       wait_pass_end(k, 1'b1, status, end_low, end_high);
+      if (stream_bytes != sink_count)
+        report_error($sformatf("scan %0d: %0d bytes by m_axis_tkeep, %0d in the sink", k, stream_bytes, sink_count));
+      read_scan_bytes($sformatf("scan %0d %s", k, pick(k < count - 1, "waiting after its encode pass", "after DONE")),
+                      scan_length[s]);
       if (k < count - 1) begin
         if ((status & STATUS_DEFINED) !== (status_word(1, 0, 0, 1, 0, k + 1) | (status & (1 << ST_SATURATED))))
           report_error($sformatf("scan %0d after encoding: STATUS %08h, expected waiting for scan %0d", k, status,
@@ -1018,8 +1141,8 @@
       if (figures && scan_first[s] != NO_SYMBOL && first_code > 10)
         report_error($sformatf("scan %0d: FIRST_CODE %0d exceeds 10 with a symbol in the first block", k,
                                first_code));
-      note($sformatf("scan %0d encoded in %0d cycles, %0d bytes, FIRST_CODE %0d (%s)", k, busy - previous_busy,
-                     sink_count, first_code, rule));
+      note($sformatf("scan %0d encoded in %0d cycles, %0d bytes, SCAN_BYTES %0d, FIRST_CODE %0d (%s)", k,
+                     busy - previous_busy, sink_count, scan_bytes_last, first_code, rule));
       previous_busy = busy;
       if (k < count - 1) begin
         command(CMD_CONTINUE, posted);
@@ -1041,13 +1164,15 @@
   // ------------------------------------------------------------------
   // Resets
 
-  // Pulse hresetn early in a pass, with no AHB transfer in flight
+  // Pulse hresetn early in a pass, with no AHB transfer in flight. SCAN_BYTES must count on through it.
   task automatic pulse_ahb_in_pass();
     clk_step(40);
+    read_scan_bytes("before an AHB reset in a pass");
     hclk_step();
     pulse_ahb(0.5 + real'(random_below(1100)) / 100.0, 50.0);
+    first_read_after_ahb_reset("first read after an AHB reset in a pass");
     wait_windows_closed();
-    note("AHB reset pulsed during the pass");
+    note($sformatf("AHB reset pulsed during the pass, SCAN_BYTES %0d after it", scan_bytes_last));
   endtask
 
   task automatic power_on();
@@ -1101,7 +1226,7 @@
           reset_trial(service_arguments[0] != 0, service_arguments[1] != 0, service_arguments[2],
                       service_arguments[3] != 0, service_arguments[4]);
         DO_FIRST_ACCESS:
-          first_access(service_arguments[0] != 0, service_arguments[1] != 0, service_arguments[2] != 0,
+          first_access(service_arguments[0] != 0, service_arguments[1] != 0, service_arguments[2],
                        service_arguments[3], service_arguments[4] != 0);
         DO_PULSE_RESETS:
           pulse_resets(service_arguments[0] != 0, service_arguments[1] != 0, service_arguments[2]);
@@ -1139,6 +1264,39 @@
     serve(DO_RUN_SCANS, 0, case_scans, figures, 1'b0);
   endtask
 
+  // A Cb DC first scan of an image whose Cb DC values are all 0 codes size 0 in every block. With no code
+  // for size 0 the encode pass sends no byte, only an empty last beat, after a pass that sent some.
+  task automatic scan_without_bytes();
+    logic [31:0] status;
+    longint      posted;
+    int          id;
+    note("scan with no byte");
+    for (int n = 0; n < 80; n++)
+      if (stored_coef(raster_block(1, n), 0) != 0) fatal("the case has a Cb DC value other than 0");
+    if (stream_bytes == 0) report_error("the scan with no byte follows no byte");
+    ahb_write(REG_SCRIPT, 32'h0000_0002);
+    ahb_write(REG_SCRIPT_LEN, 1);
+    clear_sticky();
+    command(CMD_START, posted);
+    read_scan_bytes("counting pass ahead of a scan with no byte", stream_bytes);
+    serve(DO_WAIT_PASS_END, 0, 1'b0);
+    for (int i = 0; i < 12; i++) id = ahb_post(REG_DC_TABLE1 + 12'(4 * i), 1'b1, 32'h0);
+    read_status(status);
+    sink_scan = 0;
+    sink_count = 0;
+    sink_done = 1'b0;
+    sink_compare = 1'b0;
+    sink_open = 1'b1;
+    command(CMD_CONTINUE, posted);
+    watch_encode_pass("encode pass of a scan with no byte", 1'b0);
+    serve(DO_WAIT_PASS_END, 0, 1'b1);
+    sink_compare = 1'b1;
+    if (sink_count != 0) report_error($sformatf("the scan with no byte sent %0d bytes", sink_count));
+    expect_status(STATUS_DEFINED, status_word(1, 0, 0, 0, 0, 0) | (1 << ST_DONE) | (1 << ST_CODE_ERR),
+                  "after a scan with no byte");
+    read_scan_bytes("after a scan with no byte", 0);
+  endtask
+
   // ------------------------------------------------------------------
   // Register access run
 
@@ -1162,7 +1320,7 @@
     logic [11:0] addresses [16];
     logic [31:0] bad_entries [5];
     logic [11:0] unmapped [12];
-    logic [11:0] read_only [5];
+    logic [11:0] read_only [6];
     int          ids [16];
     int          id;
     int          waits;
@@ -1183,6 +1341,7 @@
     read_expect(REG_SCRIPT_LEN, 0, "SCRIPT_LEN after reset");
     read_expect(REG_BUSY_CYCLES, 0, "BUSY_CYCLES after reset");
     read_expect(REG_FIRST_CODE, 0, "FIRST_CODE after reset");
+    read_expect(REG_SCAN_BYTES, 0, "SCAN_BYTES after reset");
     for (int i = 0; i < 12; i++) begin
       read_expect(REG_SCRIPT + 12'(4 * i), 0, "SCRIPT after reset");
       read_expect(REG_DC_TABLE0 + 12'(4 * i), 0, "DC_TABLE0 after reset");
@@ -1224,13 +1383,13 @@
       expect_response(addresses[i], 1'b1, 32'h5, HSIZE_WORD, 1'b1, "unaligned");
       expect_response(addresses[i], 1'b0, 32'h0, HSIZE_WORD, 1'b1, "unaligned");
     end
-    unmapped = '{12'h018, 12'h01C, 12'h03C, 12'h070, 12'h0FC, 12'h130, 12'h13C, 12'h170, 12'h1FC, 12'h3FC,
+    unmapped = '{12'h020, 12'h01C, 12'h03C, 12'h070, 12'h0FC, 12'h130, 12'h13C, 12'h170, 12'h1FC, 12'h3FC,
                  12'h600, 12'h7FC};
     foreach (unmapped[i]) begin
       expect_response(unmapped[i], 1'b1, 32'h3, HSIZE_WORD, 1'b1, "unmapped");
       expect_response(unmapped[i], 1'b0, 32'h0, HSIZE_WORD, 1'b1, "unmapped");
     end
-    read_only = '{REG_ID, REG_BUSY_CYCLES, REG_FIRST_CODE, REG_HIST, REG_HIST + 12'h1FC};
+    read_only = '{REG_ID, REG_BUSY_CYCLES, REG_FIRST_CODE, REG_SCAN_BYTES, REG_HIST, REG_HIST + 12'h1FC};
     foreach (read_only[i]) expect_response(read_only[i], 1'b1, 32'h7, HSIZE_WORD, 1'b1, "read-only");
     read_expect(REG_ID, ID_VALUE, "ID after a write");
     read_expect(REG_SCRIPT_LEN, 0, "SCRIPT_LEN after refused writes");
@@ -1238,6 +1397,7 @@
     read_expect(REG_DC_TABLE1, 0, "DC_TABLE1[0] after a write to 0x130");
     read_expect(REG_SCRIPT, 0, "SCRIPT[0] after a write to 0x070");
     read_expect(REG_BUSY_CYCLES, 0, "BUSY_CYCLES after a write");
+    read_expect(REG_SCAN_BYTES, 0, "SCAN_BYTES after a write");
     read_expect(REG_HIST, 0, "HIST after a write");
 
     // A transfer right behind an ERROR is served
@@ -1431,6 +1591,7 @@
     for (int i = 0; i < 4000 && !m_axis_tvalid; i++) clk_step();
     if (!m_axis_tvalid) report_error("no output beat offered in the encode pass");
     expect_status(32'hFFFF_FFFF, status_word(1, 0, 1, 0, 1, 0), "encode pass stalled");
+    read_scan_bytes("encode pass stalled at its first beat", 0);
     for (int i = 0; i < 12; i++) id = ahb_post(REG_DC_TABLE0 + 12'(4 * i), 1'b1, 32'h0001_0000 | i);
     id = ahb_post(REG_AC_TABLE0 + 12'h014, 1'b1, 32'h0005_0011);
     id = ahb_post(REG_SCRIPT, 1'b1, 32'h0000_0001);
@@ -1439,6 +1600,9 @@
     expect_status(32'hFFFF_FFFF, status_word(1, 0, 1, 0, 1, 0) | (1 << ST_ACCESS_ERR), "writes during a pass");
     ahb_write(REG_STATUS, 1 << ST_ACCESS_ERR);
     expect_status(32'hFFFF_FFFF, status_word(1, 0, 1, 0, 1, 0), "W1C during a pass");
+    expect_response(REG_SCAN_BYTES, 1'b1, 32'h0000_0100, HSIZE_WORD, 1'b1, "SCAN_BYTES write during a pass");
+    expect_status(32'hFFFF_FFFF, status_word(1, 0, 1, 0, 1, 0), "SCAN_BYTES write during a pass");
+    read_scan_bytes("after a write during a stalled pass", 0);
     addresses[0] = REG_DC_TABLE0;
     addresses[1] = REG_DC_TABLE0 + 12'h02C;
     addresses[2] = REG_DC_TABLE1 + 12'h008;
@@ -1477,6 +1641,8 @@
     clk_step(50);
     if (sink_done || !m_axis_tvalid || !m_axis_tlast) report_error("the last beat is not held");
     expect_status(32'hFFFF_FFFF, status_word(1, 0, 1, 0, 1, 0), "last beat held");
+    read_scan_bytes("last beat held", stream_bytes);
+    if (scan_bytes_last >= scan_length[0]) report_error("SCAN_BYTES counts a last beat that is held");
     ids[0] = ahb_post(REG_BUSY_CYCLES, 1'b0, 0);
     ahb_wait(ids[0]);
     clk_step(40);
@@ -1499,13 +1665,26 @@
     read_expect(REG_SCRIPT, script[0][31:0], "SCRIPT[0] after a write during a pass");
     read_expect(REG_SCRIPT_LEN, 2, "SCRIPT_LEN after a write during a pass");
     read_expect(REG_FIRST_CODE, 8, "FIRST_CODE of a DC first scan");
+    read_scan_bytes("after the stalled pass", scan_length[0]);
     check_histogram(0);
 
+    // A write to SCAN_BYTES while waiting answers ERROR and changes nothing
+    note("SCAN_BYTES write while waiting");
+    read_status(status);
+    ids[0] = ahb_post(REG_SCAN_BYTES, 1'b1, 32'h0000_0007);
+    ids[1] = ahb_post(REG_SCAN_BYTES, 1'b1, 32'hFFFF_FFFF);
+    ahb_wait(ids[1]);
+    if (!x_resp[ids[0]] || !x_resp[ids[1]]) report_error("a write to SCAN_BYTES while waiting got OKAY");
+    expect_status(32'hFFFF_FFFF, status, "after writes to SCAN_BYTES");
+    read_expect(REG_SCRIPT_LEN, 2, "SCRIPT_LEN after writes to SCAN_BYTES");
+    read_scan_bytes("after writes while waiting", scan_length[0]);
+
     // The invalid second entry ends the script
     note("invalid entry after a good one");
     command(CMD_CONTINUE, posted);
     clk_step(20);
     expect_status(32'hFFFF_FFFF, status_word(1, 0, 0, 0, 0, 0) | (1 << ST_SCRIPT_ERR), "second entry invalid");
+    read_scan_bytes("after a script error at a counting pass", scan_length[0]);
     clear_sticky();
 
     // A symbol without a code
@@ -1533,6 +1712,7 @@
     clk_step(20);
     expect_status(32'hFFFF_FFFF, status_word(1, 0, 0, 0, 0, 0) | (1 << ST_DONE) | (1 << ST_CODE_ERR),
                   "after a symbol without a code");
+    read_scan_bytes("after a symbol without a code", sink_count);
     ahb_write(REG_STATUS, 1 << ST_DONE);
     expect_status(32'hFFFF_FFFF, status_word(1, 0, 0, 0, 0, 0) | (1 << ST_CODE_ERR), "W1C of DONE");
     clear_sticky();
@@ -1540,6 +1720,7 @@
     // START with a bad SCRIPT_LEN while waiting leaves the script waiting
     note("entry rewritten while waiting");
     command(CMD_START, posted);
+    read_scan_bytes("counting pass after DONE", sink_count);
     serve(DO_WAIT_PASS_END, 0, 1'b0);
     ahb_write(REG_SCRIPT_LEN, 0);
     command(CMD_START, posted);
@@ -1570,11 +1751,12 @@
     sink_mismatches = 0;
     sink_open = 1'b1;
     command(CMD_CONTINUE, posted);
-    while (!sink_done) clk_step(16);
+    watch_encode_pass("encode pass of a rewritten entry", 1'b1);
     serve(DO_WAIT_PASS_END, 0, 1'b1);
     status = service_status;
     if ((status & STATUS_DEFINED & ~STATUS_PASS_FIELDS) !== ((1 << ST_LOADED) | (1 << ST_DONE)))
       report_error($sformatf("after an entry rewritten while waiting: STATUS %08h", status));
+    read_scan_bytes("after the encode pass of a rewritten entry", scan_length[1]);
     clear_sticky();
 
     // An entry made invalid while waiting ends the script before the encode pass
@@ -1587,6 +1769,7 @@
     clk_step(300);
     expect_status(32'hFFFF_FFFF, status_word(1, 0, 0, 0, 0, 0) | (1 << ST_SCRIPT_ERR),
                   "CONTINUE to an invalid entry");
+    read_scan_bytes("after a CONTINUE to an invalid entry", scan_length[1]);
     clear_sticky();
 
     // SCRIPT_LEN 13 written while waiting runs the script to scan 11. Twelve DC refinement scans keep this
@@ -1610,6 +1793,7 @@
       while (!sink_done) clk_step(16);
       serve(DO_WAIT_PASS_END, k, 1'b1);
       status = service_status;
+      read_scan_bytes($sformatf("DC refinement scan %0d of 12", k), sink_count);
       if (k < 11) begin
         if ((status & STATUS_DEFINED) !== status_word(1, 0, 0, 1, 0, k + 1))
           report_error($sformatf("scan %0d of 12 after encoding: STATUS %08h", k, status));
@@ -1633,6 +1817,7 @@
     end_high = service_high;
     load_command();
     while (source_busy) clk_step(8);
+    read_scan_bytes("after LOAD between passes", sink_count);
     note($sformatf("waiting beat accepted %0d clk cycles after the LOAD write ended", source_first_clk - load_posted));
     if (source_first_clk - load_posted < 3 || source_first_clk - load_posted > 8)
       report_error($sformatf("LOAD took effect %0d clk cycles after its write, expected 3 to 6 and the handshake",
@@ -1706,6 +1891,7 @@
   localparam int K_CLEAR = 4;
   localparam int K_READ_ID = 5;
   localparam int K_READ_S3 = 6;
+  localparam int K_READ_SCAN_BYTES = 7;
 
   logic [31:0] shadow_script_len = 0;
   logic [31:0] shadow_script2 = 0;
@@ -1728,6 +1914,7 @@
       K_CONTINUE:   id = ahb_post(REG_CTRL, 1'b1, CMD_CONTINUE, HSIZE_WORD, HTRANS_NONSEQ, sel);
       K_CLEAR:      id = ahb_post(REG_STATUS, 1'b1, 1 << ST_CMD_ERR, HSIZE_WORD, HTRANS_NONSEQ, sel);
       K_READ_ID:    id = ahb_post(REG_ID, 1'b0, 0, HSIZE_WORD, HTRANS_NONSEQ, sel);
+      K_READ_SCAN_BYTES: id = ahb_post(REG_SCAN_BYTES, 1'b0, 0, HSIZE_WORD, HTRANS_NONSEQ, sel);
       default:      id = ahb_post(REG_SCRIPT + 12'h00C, 1'b0, 0, HSIZE_WORD, HTRANS_NONSEQ, sel);
     endcase
     trial_id[trial_count] = id;
@@ -1790,9 +1977,14 @@
       if (ahb && x_addr_edge[id] >= window_g && x_addr_edge[id] <= window_h && x_end_edge[id] <= window_h)
         report_error($sformatf("%s: transfer captured at %0d in the AHB reset ended at %0d", label,
                                x_addr_edge[id], x_end_edge[id]));
+      // SCAN_BYTES holds still outside encode passes, at 0 after a core reset
       if (!write && expected == 0) begin
         logic [31:0] want;
-        want = (trial_kind[i] == K_READ_ID) ? ID_VALUE : pattern3;
+        case (trial_kind[i])
+          K_READ_ID:         want = ID_VALUE;
+          K_READ_SCAN_BYTES: want = stream_bytes;
+          default:           want = pattern3;
+        endcase
         if (x_rdata[id] !== want)
           report_error($sformatf("%s: read at A=%0d gave %08h, expected %08h", label, x_addr_edge[id],
                                  x_rdata[id], want));
@@ -1887,12 +2079,16 @@
     finish_trial(core, ahb, label);
   endtask
 
-  // A transfer whose address phase ends d edges after the first edge with the reset high
-  task automatic first_access(bit core, bit ahb, bit read, int d, bit other_slave);
+  // A transfer whose address phase ends d edges after the first edge with the reset high. Access 0 is a
+  // write, 1 a read of ID or SCRIPT[3] and 2 a read of SCAN_BYTES.
+  task automatic first_access(bit core, bit ahb, int access, int d, bit other_slave);
     int    kind;
+    bit    read;
     string label;
     trial_count = 0;
-    kind = read ? ((core || random_below(2) == 0) ? K_READ_ID : K_READ_S3) : random_below(3);
+    read = access != 0;
+    if (access == 2) kind = K_READ_SCAN_BYTES;
+    else kind = read ? ((core || random_below(2) == 0) ? K_READ_ID : K_READ_S3) : random_below(3);
     hclk_step();
     fork
       begin
@@ -1917,7 +2113,8 @@
       end
     join
     label = $sformatf("%s first access %0d, %s%s", pick(core, pick(ahb, "both", "core"), "ahb"), d,
-                      pick(read, "read", "write"), pick(other_slave, ", other slave first", ""));
+                      pick(read, pick(access == 2, "SCAN_BYTES read", "read"), "write"),
+                      pick(other_slave, ", other slave first", ""));
     finish_trial(core, ahb, label);
   endtask
 
@@ -1975,6 +2172,7 @@
     input_closed = 1'b0;
     beats_since_arm = 0;
     out_pending = 1'b0;
+    stream_bytes = 0;
 
     // Capture cycles in test mode, then back to functional mode
     clocks_run = 1'b1;
@@ -2043,6 +2241,7 @@
     expect_status(32'hFFFF_FFFF, status_word(0, 1, 0, 0, 0, 0), "after a reset in test mode during an encode pass");
     read_expect(REG_BUSY_CYCLES, 0, "BUSY_CYCLES after a reset in test mode");
     read_expect(REG_FIRST_CODE, 0, "FIRST_CODE after a reset in test mode");
+    read_scan_bytes("after a reset in test mode during an encode pass", 0);
   endtask
 
   task automatic test_reset_core();
@@ -2062,8 +2261,9 @@
     for (int n = -1; n <= 8; n++) serve(DO_RESET_TRIAL, 1'b1, 1'b0, 0, 1'b0, n);
     note("first access after the core reset");
     for (int d = -2; d <= 4; d++) begin
-      serve(DO_FIRST_ACCESS, 1'b1, 1'b0, 1'b1, d, 1'b0);
-      serve(DO_FIRST_ACCESS, 1'b1, 1'b0, 1'b0, d, 1'b0);
+      serve(DO_FIRST_ACCESS, 1'b1, 1'b0, 1, d, 1'b0);
+      serve(DO_FIRST_ACCESS, 1'b1, 1'b0, 0, d, 1'b0);
+      serve(DO_FIRST_ACCESS, 1'b1, 1'b0, 2, d, 1'b0);
     end
     note("IDLE and BUSY in the core reset window");
     idle_in_core_reset();
@@ -2101,8 +2301,11 @@
     sink_open = 1'b1;
     command(CMD_CONTINUE, posted);
     while (sink_count < 64) clk_step();
+    read_scan_bytes("encode pass before a core reset");
+    if (scan_bytes_last == 0) report_error("SCAN_BYTES 0 after 64 bytes");
     hclk_step();
     serve(DO_PULSE_RESETS, 1'b1, 1'b0, 0);
+    first_read_after_core_reset("first read after a core reset in an encode pass");
     wait_windows_closed();
     sink_backpressure = 1'b0;
     clk_step(300);
@@ -2110,6 +2313,7 @@
     expect_status(32'hFFFF_FFFF, status_word(0, 1, 0, 0, 0, 0), "after a reset during an encode pass");
     read_expect(REG_BUSY_CYCLES, 0, "BUSY_CYCLES after the core reset");
     read_expect(REG_FIRST_CODE, 0, "FIRST_CODE after the core reset");
+    read_scan_bytes("after the core reset in an encode pass", 0);
     read_expect(REG_SCRIPT_LEN, 0, "SCRIPT_LEN after the core reset");
     read_expect(REG_SCRIPT, 0, "SCRIPT[0] after the core reset");
     read_expect(REG_DC_TABLE0, 0, "DC_TABLE0[0] after the core reset");
@@ -2162,6 +2366,7 @@
     expect_status(STATUS_DEFINED, status_word(1, 0, 0, 0, 0, 0) | (case_saturates << ST_SATURATED),
                   "image loaded through an AHB reset");
     ahb_write(REG_SCRIPT + 12'h00C, pattern3);
+    serve(DO_RUN_SCANS, 0, 1, 1'b0, 1'b0);
     shadow_from_block();
 
     note("AHB reset over an AHB read");
@@ -2183,9 +2388,11 @@
 
     note("first access after the AHB reset");
     for (int d = -2; d <= 3; d++) begin
-      serve(DO_FIRST_ACCESS, 1'b0, 1'b1, 1'b1, d, 1'b0);
-      serve(DO_FIRST_ACCESS, 1'b0, 1'b1, 1'b0, d, 1'b0);
+      serve(DO_FIRST_ACCESS, 1'b0, 1'b1, 1, d, 1'b0);
+      serve(DO_FIRST_ACCESS, 1'b0, 1'b1, 0, d, 1'b0);
+      serve(DO_FIRST_ACCESS, 1'b0, 1'b1, 2, d, 1'b0);
     end
+    read_scan_bytes("after the AHB reset trials", scan_length[0]);
 
     // Another slave's data phase drives hready while this block is in reset
     note("transfer captured while another slave drives hready");
@@ -2193,8 +2400,8 @@
     idle_sel = 1'b0;
     hclk_step(2);
     for (int d = -2; d <= 2; d++) begin
-      serve(DO_FIRST_ACCESS, 1'b0, 1'b1, 1'b0, d, 1'b1);
-      serve(DO_FIRST_ACCESS, 1'b0, 1'b1, 1'b1, d, 1'b1);
+      serve(DO_FIRST_ACCESS, 1'b0, 1'b1, 0, d, 1'b1);
+      serve(DO_FIRST_ACCESS, 1'b0, 1'b1, 1, d, 1'b1);
     end
     idle_sel = 1'b1;
     hclk_step(2);
@@ -2227,6 +2434,7 @@
     monitor_on = 1'b1;
     read_expect(REG_ID, ID_VALUE, "ID");
     expect_status(32'hFFFF_FFFF, status_word(0, 1, 0, 0, 0, 0), "after both resets");
+    read_scan_bytes("after both resets from the start state", 0);
     shadow_from_block();
 
     for (order = 0; order < 7; order++) begin
@@ -2238,8 +2446,9 @@
     end
     note("first access after both resets");
     for (int d = -2; d <= 4; d++) begin
-      serve(DO_FIRST_ACCESS, 1'b1, 1'b1, 1'b1, d, 1'b0);
-      serve(DO_FIRST_ACCESS, 1'b1, 1'b1, 1'b0, d, 1'b0);
+      serve(DO_FIRST_ACCESS, 1'b1, 1'b1, 1, d, 1'b0);
+      serve(DO_FIRST_ACCESS, 1'b1, 1'b1, 0, d, 1'b0);
+      serve(DO_FIRST_ACCESS, 1'b1, 1'b1, 2, d, 1'b0);
     end
     expect_status(32'hFFFF_FFFF, status_word(0, 1, 0, 0, 0, 0), "after the trials");
 
@@ -2543,6 +2752,7 @@
     sink_compare = 1'b0;
     sink_capture = 1'b1;
     for (int k = 0; k < case_scans; k++) begin
+      read_scan_bytes($sformatf("scan %0d counting pass", k), stream_bytes);
       serve(DO_WAIT_PASS_END, k, 1'b0);
       status = service_status;
       if ((status & STATUS_DEFINED & ~(1 << ST_SATURATED)) !== status_word(1, 0, 0, 1, 1, k))
@@ -2557,9 +2767,10 @@
       sink_open = 1'b1;
       sink_ready_percent = (script[k][19:16] != 0 && script[k][9:4] != 0) ? slow_sink_percent : 60;
       command(CMD_CONTINUE, posted);
-      while (!sink_done) clk_step(16);
+      watch_encode_pass($sformatf("scan %0d encode pass", k), 1'b1);
       serve(DO_WAIT_PASS_END, k, 1'b1);
       status = service_status;
+      read_scan_bytes($sformatf("scan %0d after its encode pass", k), sink_count);
       if (sink_count > MAX_BYTES) fatal($sformatf("scan %0d: %0d bytes, more than the bench holds", k, sink_count));
 
       // Decode, and compare the histogram with the symbols that the encode pass sent
@@ -2639,6 +2850,7 @@
     watchdog_cycles = (test_name == "backpressure") ? 300000 : 200000;
     run_case(test_name == "backpressure" ? "workload" : test_name, test_name == "backpressure",
              test_name == "workload");
+    if (test_name == "corrbuf") scan_without_bytes();
     finish_run();
   end
 
--- a/tb/unit/pje_ahb_slave_tb.sv
+++ b/tb/unit/pje_ahb_slave_tb.sv
@@ -175,6 +175,9 @@
   logic [31:0]                 hist_rdata;
   logic                        hist_rvalid;
   logic                        first_code;
+  logic [7:0]                  out_tkeep = 8'h00;
+  logic                        out_tvalid = 1'b0;
+  logic                        out_tready = 1'b0;
 
   pje_regs u_regs (
     .clk              (clk),
@@ -219,7 +222,10 @@
     .hist_word        (hist_word),
     .hist_rdata       (hist_rdata),
     .hist_rvalid      (hist_rvalid),
-    .first_code       (first_code)
+    .first_code       (first_code),
+    .out_tkeep        (out_tkeep),
+    .out_tvalid       (out_tvalid),
+    .out_tready       (out_tready)
   );
 
   // Failure count
@@ -322,6 +328,40 @@
   assign first_code = seq_active && seq_encode
                    && ((pass_timer == pass_length - first_code_at) || (pass_timer == pass_length - first_code_at - 3));
 
+  // Output stream stand-in: random beats, keeps and back-pressure in encode passes when enabled
+  bit stream_on = 1'b0;
+  int stream_bytes = 0;
+  int stream_bytes_before = 0;
+  bit stream_active_before = 1'b0;
+  int scan_bytes_samples = 0;
+
+  always @(posedge clk) begin
+    // The beat register and the count take one edge each, so a read of SCAN_BYTES taken at this edge must
+    // carry the bytes accepted up to two edges back. The top-level bench can check only a read's bounds.
+    if (core_rst_n && c_rd_done && c_rd_addr == 10'(ADDR_SCAN_BYTES >> 2)) begin
+      scan_bytes_samples++;
+      if (c_rd_data !== 32'(stream_bytes_before))
+        fail($sformatf("SCAN_BYTES taken as %0d at the core, %0d bytes accepted up to two edges back", c_rd_data,
+                       stream_bytes_before));
+    end
+    stream_bytes_before = stream_bytes;
+
+    // Count from the first edge of each encode pass, and clear on the core reset
+    if (!core_rst_n || (seq_active && seq_encode && !stream_active_before)) stream_bytes = 0;
+    stream_active_before = seq_active;
+    if (!core_rst_n) stream_bytes_before = 0;
+    if (out_tvalid && out_tready) stream_bytes += $countones(out_tkeep);
+
+    if (stream_on && seq_active && seq_encode) begin
+      out_tvalid <= $urandom_range(0, 3) != 0;
+      out_tready <= $urandom_range(0, 3) != 0;
+      out_tkeep <= 8'($urandom);
+    end else begin
+      out_tvalid <= 1'b0;
+      out_tready <= 1'b0;
+    end
+  end
+
   // Events, one of them lined up with a STATUS clear
   assign code_err = force_code_err_on_clear & u_regs.write_status;
   assign seq_done = event_seq_done;
@@ -902,7 +942,7 @@
     logic [31:0] data;
     bit          error;
     int          ids [$];
-    static logic [11:0] unmapped [10] = '{12'h018, 12'h03C, 12'h070, 12'h0FC, 12'h130, 12'h170, 12'h200, 12'h3FC,
+    static logic [11:0] unmapped [10] = '{12'h01C, 12'h03C, 12'h070, 12'h0FC, 12'h130, 12'h170, 12'h200, 12'h3FC,
                                    12'h600, 12'h7FC};
 
     $timeformat(-9, 1, " ns", 12);
@@ -921,6 +961,7 @@
     expect_read(ADDR_CTRL, 32'd0);
     expect_read(ADDR_BUSY_CYCLES, 32'd0);
     expect_read(ADDR_FIRST_CODE, 32'd0);
+    expect_read(ADDR_SCAN_BYTES, 32'd0);
     expect_error(1'b0, ADDR_ID, 3'b000);
     expect_error(1'b0, ADDR_ID, 3'b001);
     expect_error(1'b1, ADDR_SCRIPT, 3'b011);
@@ -934,6 +975,9 @@
     expect_error(1'b1, ADDR_ID, 3'b010);
     expect_error(1'b1, ADDR_BUSY_CYCLES, 3'b010);
     expect_error(1'b1, ADDR_FIRST_CODE, 3'b010);
+    expect_error(1'b1, ADDR_SCAN_BYTES, 3'b010);
+    expect_error(1'b0, ADDR_SCAN_BYTES, 3'b000);
+    expect_error(1'b0, ADDR_SCAN_BYTES + 12'h002, 3'b010);
     expect_error(1'b1, ADDR_HIST, 3'b010);
     expect_error(1'b1, ADDR_HIST + 12'h1FC, 3'b010);
     settle();
@@ -1109,6 +1153,42 @@
     wait_for_pass_end();
     expect_read(ADDR_FIRST_CODE, 32'd12);
     expect_read(ADDR_BUSY_CYCLES, 32'd107);
+    expect_read(ADDR_SCAN_BYTES, 32'd0);
+
+    // The stand-in waits for a counting pass here, and passes alternate from there
+    $display("scan byte count");
+    pass_length = 200;
+    expect_write(ADDR_CTRL, 32'd1 << CTRL_CONTINUE);
+    wait_for_pass_end();
+    stream_on = 1'b1;
+    for (int pass = 0; pass < 2; pass++) begin
+      int counted;
+      int reads;
+      int id;
+      expect_write(ADDR_CTRL, 32'd1 << CTRL_CONTINUE);
+
+      // Read the count back to back while the encode pass runs
+      reads = scan_bytes_samples;
+      while (!seq_active) @(posedge clk);
+      while (seq_active) begin
+        id = post(1'b0, ADDR_SCAN_BYTES, '0);
+        await(id);
+      end
+      settle();
+      counted = stream_bytes;
+      $display("  encode pass %0d: %0d bytes, %0d reads taken at the core", pass, counted, scan_bytes_samples - reads);
+      if (scan_bytes_samples - reads < 8) fail("fewer than 8 reads of SCAN_BYTES in an encode pass");
+      if (counted == 0) fail("the stream stand-in sent no byte");
+      expect_read(ADDR_SCAN_BYTES, 32'(counted));
+      expect_error(1'b1, ADDR_SCAN_BYTES, 3'b010);
+      expect_write(ADDR_CTRL, 32'd1 << CTRL_CONTINUE);
+      wait_for_pass_end();
+      expect_read(ADDR_SCAN_BYTES, 32'(counted));
+    end
+    stream_on = 1'b0;
+    pulse_resets(0, 0);
+    settle();
+    expect_read(ADDR_SCAN_BYTES, 32'd0);
 
     $display("sticky events and W1C");
     @(posedge clk);
