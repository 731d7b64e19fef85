diff -ruN a/tb/pje_tb.sv b/tb/pje_tb.sv
--- a/tb/pje_tb.sv
+++ b/tb/pje_tb.sv
@@ -112,6 +112,7 @@
 
   task automatic finish_run();
     scan_bytes_summary();
+    out_stall_summary();
     if (error_count == 0) begin
       note($sformatf("%s done after %0d clk cycles", test_name, clk_count));
       $display("BENCH PASS");
@@ -337,6 +338,9 @@
   realtime     x_end_time [SLOTS];
   int          x_waits [SLOTS];
   bit          x_done [SLOTS];
+  int          x_stall_state [SLOTS];
+  bit          x_stall_must [SLOTS];
+  bit          x_stall_may [SLOTS];
   int          x_count = 0;
   int          x_queue [$];
 
@@ -372,6 +376,7 @@
     x_end_edge[id] = -1;
     x_waits[id] = 0;
     x_done[id] = 1'b0;
+    x_stall_state[id] = 0;
     x_queue.push_back(id);
     return id;
   endfunction
@@ -423,6 +428,7 @@
         x_end_clk[data_id] = clk_count;
         x_end_time[data_id] = $realtime;
         x_done[data_id] = 1'b1;
+        note_status_access(data_id);
       end
 
       // Address phase ends
@@ -573,6 +579,7 @@
   int     slow_sink_percent = 5;
   bit     sink_hold = 1'b0;
   bit     sink_hold_last = 1'b0;
+  bit     sink_pause = 1'b0;
   logic   sink_ready = 1'b0;
 
   // Bytes of the current encode pass as the bench counts them at m_axis, and their value after each clk edge
@@ -583,6 +590,20 @@
   int          bytes_at_edge [HISTORY];
   realtime     time_at_edge [HISTORY];
 
+  // Edges at which the output held a beat, counted from the start and after each edge. A write of 1 to
+  // STATUS bit 23 can act from the edge after its data phase ends, and the bench takes it as performed
+  // within CLEAR_LATEST edges, far more than the four writes of a full queue take. The core reset acts at
+  // once.
+  localparam int CLEAR_LATEST = 32;
+
+  longint      stall_total = 0;
+  longint      stalls_at_edge [HISTORY];
+  longint      last_stall_edge = -1;
+  longint      clear_low_base = 0;
+  longint      clear_high_edge = 0;
+  longint      clear_high_base = 0;
+  int          status_checks [$];
+
   bit          out_pending = 1'b0;
   logic [63:0] out_data_q;
   logic [7:0]  out_keep_q;
@@ -650,6 +671,15 @@
     bytes_at_edge[int'(clk_count % HISTORY)] = stream_bytes;
     time_at_edge[int'(clk_count % HISTORY)] = $realtime;
 
+    // Count the edges at which the output holds a beat
+    if (rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0) begin
+      stall_total++;
+      last_stall_edge = clk_count;
+    end
+    if (rst_n !== 1'b1) out_stall_reset();
+    stalls_at_edge[int'(clk_count % HISTORY)] = stall_total;
+    if (clk_count == clear_high_edge - 1) clear_high_base = stall_total;
+
     if (monitor_on) begin
       // Input
       if (!rst_n) begin
@@ -671,6 +701,7 @@
         if (core_low_before && m_axis_tvalid) report_error("m_axis_tvalid high in core reset");
         out_pending = 1'b0;
       end else if (m_axis_tvalid) begin
+        if (!sink_open && !m_axis_tready) report_error("output beat held outside an encode pass");
         if (out_pending && (m_axis_tdata !== out_data_q || m_axis_tkeep !== out_keep_q ||
                             m_axis_tlast !== out_last_q))
           report_error("output beat changed before it was accepted");
@@ -698,8 +729,8 @@
     else sink_ready <= 1'b1;
   end
 
-  // A last beat can be held back, which keeps its pass active
-  assign m_axis_tready = sink_ready && !(sink_hold_last && m_axis_tvalid && m_axis_tlast);
+  // A last beat can be held back, which keeps its pass active. A pause holds any beat from the next edge.
+  assign m_axis_tready = sink_ready && !sink_pause && !(sink_hold_last && m_axis_tvalid && m_axis_tlast);
 
   // ------------------------------------------------------------------
   // SCAN_BYTES reads
@@ -802,6 +833,119 @@
   endfunction
 
   // ------------------------------------------------------------------
+  // STATUS.OUT_STALL
+
+  int status_reads = 0;
+  int status_reads_set = 0;
+  int status_reads_open = 0;
+  int status_reads_open_set = 0;
+
+  function automatic void out_stall_reset();
+    clear_low_base = stall_total;
+    clear_high_edge = clk_count + 1;
+    clear_high_base = stall_total;
+  endfunction
+
+  // The core reset clears the bit also while the clocks are stopped
+  always @(negedge rst_n) out_stall_reset();
+
+  // Take each write of 1 to bit 23 as a clear, and queue each read of STATUS for its check. A transfer that
+  // an AHB reset cut short is left out, since it has no defined outcome.
+  function automatic void note_status_access(int id);
+    bit cut;
+    x_stall_state[id] = 2;
+    if (!x_sel[id] || x_trans[id] != HTRANS_NONSEQ || x_addr[id] != REG_STATUS || x_resp[id]) return;
+    cut = ahb_in_reset || (x_addr_edge[id] < window_g && hclk_edge >= window_g);
+    if (x_write[id]) begin
+      if (x_wdata[id][ST_OUT_STALL] && !cut) begin
+        clear_low_base = stall_total;
+        clear_high_edge = clk_count + 1 + CLEAR_LATEST;
+        clear_high_base = -1;
+      end
+      return;
+    end
+    if (cut || !monitor_on) return;
+    x_stall_state[id] = 0;
+    status_checks.push_back(id);
+  endfunction
+
+  // The read must show the bit set if the output was held at an edge after the last clear had surely acted
+  // and before the read's address phase ended, and clear if it was not held from the first edge at which
+  // the clear could act to the end of the data phase
+  function automatic void check_out_stall(int id);
+    longint first;
+    longint last;
+    longint held_since_low;
+    longint held_since_high;
+    logic   value;
+    first = x_addr_clk[id];
+    while (first > 0 && time_at_edge[int'(first % HISTORY)] >= x_addr_time[id]) first--;
+    last = x_end_clk[id];
+    while (last < clk_count && time_at_edge[int'((last + 1) % HISTORY)] <= x_end_time[id]) last++;
+    held_since_low = stalls_at_edge[int'(last % HISTORY)] - clear_low_base;
+    held_since_high = 0;
+    if (clear_high_base >= 0 && first >= clear_high_edge)
+      held_since_high = stalls_at_edge[int'(first % HISTORY)] - clear_high_base;
+    value = x_rdata[id][ST_OUT_STALL];
+    x_stall_must[id] = held_since_high > 0;
+    x_stall_may[id] = held_since_low > 0;
+    x_stall_state[id] = 1;
+    status_reads++;
+    if (value === 1'b1) status_reads_set++;
+    if (held_since_low > 0 && held_since_high == 0) begin
+      status_reads_open++;
+      if (value === 1'b1) status_reads_open_set++;
+    end
+    if (held_since_high > 0 && value !== 1'b1)
+      report_error($sformatf("STATUS %08h: OUT_STALL not set, the output was held for %0d cycles since the clear",
+                             x_rdata[id], held_since_high));
+    if (held_since_low == 0 && value !== 1'b0)
+      report_error($sformatf("STATUS %08h: OUT_STALL set, the output was not held since the clear", x_rdata[id]));
+  endfunction
+
+  always @(posedge hclk) begin : status_check
+    #1;
+    while (status_checks.size() > 0) check_out_stall(status_checks.pop_front());
+  end
+
+  // Read STATUS and require OUT_STALL to be the given value, which the bench's own count must make certain
+  task automatic expect_out_stall(bit expected, string what);
+    int id;
+    id = ahb_post(REG_STATUS, 1'b0, '0);
+    ahb_wait(id);
+    wait (x_stall_state[id] != 0);
+    if (x_stall_state[id] != 1) begin
+      report_error($sformatf("%s: read of STATUS not judged", what));
+    end else begin
+      if (x_rdata[id][ST_OUT_STALL] !== expected)
+        report_error($sformatf("%s: STATUS %08h, expected OUT_STALL %0d", what, x_rdata[id], expected));
+      if (expected ? !x_stall_must[id] : x_stall_may[id])
+        report_error($sformatf("%s: the bench's count of held cycles leaves OUT_STALL open", what));
+    end
+  endtask
+
+  // Wait for a beat on offer, then give the caller the cycle before its next edge
+  task automatic wait_output_valid();
+    int guard;
+    guard = 0;
+    do begin
+      clk_step();
+      if (++guard > 4000) fatal("no output beat offered");
+    end while (m_axis_tvalid !== 1'b1);
+  endtask
+
+  task automatic hold_output(int edges);
+    sink_pause = 1'b1;
+    clk_step(edges);
+    sink_pause = 1'b0;
+  endtask
+
+  function automatic void out_stall_summary();
+    note($sformatf("output held for %0d cycles, %0d reads of STATUS judged for OUT_STALL, %0d set, %0d with a change in their window, %0d of them set",
+                   stall_total, status_reads, status_reads_set, status_reads_open, status_reads_open_set));
+  endfunction
+
+  // ------------------------------------------------------------------
   // Firmware
 
   longint pause_cycles = 0;
@@ -814,6 +958,7 @@
   task automatic expect_status(logic [31:0] mask, logic [31:0] value, string where);
     logic [31:0] status;
     if (!value[ST_ACTIVE] && !value[ST_WAITING]) mask &= ~STATUS_PASS_FIELDS;
+    mask &= ~STATUS_OUT_STALL;
     ahb_read(REG_STATUS, status);
     if ((status & mask) !== (value & mask))
       report_error($sformatf("%s: STATUS %08h, expected %08h under mask %08h", where, status, value, mask));
@@ -1062,6 +1207,7 @@
     longint      end_high;
     longint      bench_low;
     longint      bench_high;
+    longint      held;
     int          code_low;
     int          code_high;
     string       rule;
@@ -1128,6 +1274,14 @@
                                                                  (status & (1 << ST_SATURATED))))
           report_error($sformatf("after the last scan: STATUS %08h, expected DONE", status));
       end
+
+      // OUT_STALL against the cycles that the bench saw the output held since the last clear, which
+      // between scans is cleared again
+      held = stall_total - clear_low_base;
+      if (held > 0 || k == count - 1) begin
+        expect_out_stall(held > 0, $sformatf("scan %0d after its encode pass, output held for %0d cycles", k, held));
+        if (held > 0 && k < count - 1) ahb_write(REG_STATUS, STATUS_OUT_STALL);
+      end
       ahb_read(REG_BUSY_CYCLES, busy);
       check_busy(k, 1'b1, busy - previous_busy, posted, sink_end_clk, sink_end_clk);
       bench_low += sink_end_clk - posted - 7;
@@ -1864,6 +2018,7 @@
     load_command();
     serve(DO_LOAD_IMAGE, .text("after a LOAD during the load"));
     clear_sticky();
+    test_out_stall();
 
     // Early tlast keeps the blocks not sent
     note("early tlast");
@@ -1875,6 +2030,129 @@
     serve(DO_RUN_SCANS, 0, 1, 1'b0, 1'b0);
   endtask
 
+  // OUT_STALL in the encode pass of a Y AC first scan (505 beats), with the output held at chosen cycles
+  task automatic test_out_stall();
+    longint posted;
+    longint held_before;
+    longint ended;
+    int     id;
+    int     write_id;
+    int     open_reads;
+    int     open_set;
+
+    note("OUT_STALL in an encode pass held by the sink");
+    write_script(6, 1);
+    clear_sticky();
+    command(CMD_START, posted);
+    serve(DO_WAIT_PASS_END, 0, 1'b0);
+    load_tables(6);
+    expect_out_stall(0, "before the encode pass");
+    sink_scan = 6;
+    sink_count = 0;
+    sink_done = 1'b0;
+    sink_mismatches = 0;
+    sink_open = 1'b1;
+    command(CMD_CONTINUE, posted);
+
+    // One held cycle
+    wait_output_valid();
+    held_before = stall_total;
+    hold_output(1);
+    if (stall_total - held_before != 1)
+      report_error($sformatf("a hold of one cycle held the output for %0d", stall_total - held_before));
+    expect_out_stall(1, "output held for one cycle");
+    ahb_write(REG_STATUS, STATUS_OUT_STALL);
+    expect_out_stall(0, "cleared after one held cycle");
+
+    // Many held cycles, read while the beat is held
+    clk_step(CLEAR_LATEST);
+    wait_output_valid();
+    sink_pause = 1'b1;
+    clk_step(40);
+    expect_out_stall(1, "output held for 40 cycles and more");
+    sink_pause = 1'b0;
+
+    // Writes of 0 to bit 23 leave it
+    ahb_write(REG_STATUS, 32'h0);
+    ahb_write(REG_STATUS, ~STATUS_OUT_STALL);
+    expect_out_stall(1, "after writes of 0 to bit 23");
+
+    // A clear of another sticky bit leaves it, and its own clear leaves the other
+    command(CMD_START, posted);
+    expect_status(1 << ST_CMD_ERR, 1 << ST_CMD_ERR, "START during the pass");
+    ahb_write(REG_STATUS, 1 << ST_CMD_ERR);
+    expect_status(1 << ST_CMD_ERR, 0, "CMD_ERR cleared alone");
+    expect_out_stall(1, "after a clear of CMD_ERR alone");
+    command(CMD_START, posted);
+    ahb_write(REG_STATUS, STATUS_OUT_STALL);
+    expect_status(1 << ST_CMD_ERR, 1 << ST_CMD_ERR, "after a clear of OUT_STALL alone");
+    expect_out_stall(0, "OUT_STALL cleared alone");
+
+    // Both cleared by one write
+    clk_step(CLEAR_LATEST);
+    wait_output_valid();
+    hold_output(3);
+    expect_out_stall(1, "output held for three cycles");
+    ahb_write(REG_STATUS, STATUS_OUT_STALL | (1 << ST_CMD_ERR));
+    expect_status(1 << ST_CMD_ERR, 0, "CMD_ERR cleared with OUT_STALL");
+    expect_out_stall(0, "OUT_STALL cleared with CMD_ERR");
+
+    // Reads whose window holds the edge at which the bit sets
+    open_reads = 0;
+    open_set = 0;
+    for (int offset = 0; offset < 12; offset++) begin
+      ahb_write(REG_STATUS, STATUS_OUT_STALL);
+      clk_step(CLEAR_LATEST);
+      id = ahb_post(REG_STATUS, 1'b0, '0);
+      while (x_addr_edge[id] < 0) hclk_step();
+      clk_step(offset);
+      sink_pause = 1'b1;
+      ahb_wait(id);
+      wait (x_stall_state[id] != 0);
+      sink_pause = 1'b0;
+      if (x_stall_may[id] && !x_stall_must[id]) begin
+        open_reads++;
+        if (x_rdata[id][ST_OUT_STALL]) open_set++;
+      end
+    end
+    note($sformatf("%0d of 12 reads had the set edge in their window, %0d of them read the bit set", open_reads,
+                   open_set));
+    if (open_reads < 3) report_error("fewer than 3 reads had the set edge in their window");
+
+    // A clear while the output is held, with the hold ending at edges around the one at which the core
+    // performs the write
+    for (int offset = 0; offset < 10; offset++) begin
+      wait_output_valid();
+      sink_pause = 1'b1;
+      clk_step(2);
+      write_id = ahb_post(REG_STATUS, 1'b1, STATUS_OUT_STALL);
+      ahb_wait(write_id);
+      #1;
+      while (clk_count < x_end_clk[write_id] + offset) clk_step();
+      sink_pause = 1'b0;
+      clk_step();
+      ended = last_stall_edge - x_end_clk[write_id];
+      id = ahb_post(REG_STATUS, 1'b0, '0);
+      ahb_wait(id);
+      wait (x_stall_state[id] != 0);
+      note($sformatf("held until %0d edges after the clear's data phase: OUT_STALL %0d", ended,
+                     x_rdata[id][ST_OUT_STALL]));
+
+      // The write is performed 3 to 6 cycles after its data phase, taken one cycle wider on each side
+      if (ended <= 1 && x_rdata[id][ST_OUT_STALL] !== 1'b0)
+        report_error($sformatf("OUT_STALL set by a hold that ended %0d edges after the clear's data phase", ended));
+      if (ended >= 7 && x_rdata[id][ST_OUT_STALL] !== 1'b1)
+        report_error($sformatf("OUT_STALL cleared by a write that ended %0d edges before the hold", ended));
+      clk_step(CLEAR_LATEST);
+    end
+
+    while (!sink_done) clk_step(16);
+    serve(DO_WAIT_PASS_END, 0, 1'b1);
+    if ((service_status & STATUS_DEFINED & ~STATUS_PASS_FIELDS) !== ((1 << ST_LOADED) | (1 << ST_DONE)))
+      report_error($sformatf("after the held encode pass: STATUS %08h", service_status));
+    clear_sticky();
+  endtask
+
   function automatic int hist_bin(int s, int bin);
     logic [31:0] word;
     word = hist[128 * s + bin / 2][31:0];
@@ -2303,10 +2581,17 @@
     while (sink_count < 64) clk_step();
     read_scan_bytes("encode pass before a core reset");
     if (scan_bytes_last == 0) report_error("SCAN_BYTES 0 after 64 bytes");
+
+    // Hold the output from before the reset until after it
+    wait_output_valid();
+    sink_pause = 1'b1;
+    expect_out_stall(1, "output held before a core reset");
     hclk_step();
     serve(DO_PULSE_RESETS, 1'b1, 1'b0, 0);
     first_read_after_core_reset("first read after a core reset in an encode pass");
     wait_windows_closed();
+    sink_pause = 1'b0;
+    expect_out_stall(0, "after a core reset with the output held");
     sink_backpressure = 1'b0;
     clk_step(300);
     if (sink_done) report_error("the abandoned pass finished");
@@ -2393,6 +2678,7 @@
       serve(DO_FIRST_ACCESS, 1'b0, 1'b1, 2, d, 1'b0);
     end
     read_scan_bytes("after the AHB reset trials", scan_length[0]);
+    expect_out_stall(1, "set by the held last beat, after the AHB reset trials");
 
     // Another slave's data phase drives hready while this block is in reset
     note("transfer captured while another slave drives hready");
diff -ruN a/tb/pje_tb_pkg.sv b/tb/pje_tb_pkg.sv
--- a/tb/pje_tb_pkg.sv
+++ b/tb/pje_tb_pkg.sv
@@ -37,9 +37,12 @@
   localparam int ST_CMD_ERR    = 20;
   localparam int ST_SCRIPT_ERR = 21;
   localparam int ST_CODE_ERR   = 22;
+  localparam int ST_OUT_STALL  = 23;
 
+  // STATUS_DEFINED leaves out OUT_STALL, which the bench judges at every read of STATUS on its own
   localparam logic [31:0] STATUS_DEFINED = 32'h007F_0F1F;
-  localparam logic [31:0] STATUS_STICKY  = 32'h007F_0000;
+  localparam logic [31:0] STATUS_STICKY  = 32'h00FF_0000;
+  localparam logic [31:0] STATUS_OUT_STALL = 32'h0080_0000;
   localparam logic [31:0] STATUS_PASS_FIELDS = 32'h0000_0F10;
 
   // AHB encodings
diff -ruN a/tb/unit/pje_regs_tb.sv b/tb/unit/pje_regs_tb.sv
--- a/tb/unit/pje_regs_tb.sv
+++ b/tb/unit/pje_regs_tb.sv
@@ -0,0 +1,152 @@
+// STATUS.OUT_STALL unit testbench
+
+`timescale 1ns / 1ps
+
+module pje_regs_tb;
+  import pje_pkg::*;
+
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic        wr_valid = 1'b0;
+  logic [9:0]  wr_addr = '0;
+  logic [31:0] wr_data = '0;
+  logic        wr_pop;
+  logic        rd_start = 1'b0;
+  logic [9:0]  rd_addr = '0;
+  logic        rd_done;
+  logic [31:0] rd_data;
+  logic        out_tvalid = 1'b0;
+  logic        out_tready = 1'b1;
+
+  localparam logic [9:0] WORD_STATUS_ADDR = 10'd2;
+  localparam logic [9:0] WORD_CTRL_ADDR = 10'd1;
+  localparam logic [31:0] BIT = 32'h0080_0000;
+
+  pje_regs dut (
+    .clk, .rst_n, .wr_valid, .wr_addr, .wr_data, .wr_pop, .rd_start, .rd_addr, .rd_done, .rd_data,
+    .cmd_start(), .cmd_continue(), .cmd_load(), .script_we(), .script_index(), .script_wdata(),
+    .script_rdata('0), .script_len_we(), .script_len_wdata(), .script_len(4'd0),
+    .seq_active(1'b0), .seq_waiting(1'b0), .seq_encode(1'b0), .seq_scan(4'd0), .seq_done(1'b0),
+    .seq_cmd_err(1'b0), .seq_script_err(1'b0), .image_loaded(1'b0), .input_armed(1'b0),
+    .coef_saturated(1'b0), .length_err(1'b0), .tbl_req(), .tbl_we(), .tbl_addr(), .tbl_wdata(),
+    .tbl_rdata('0), .tbl_rvalid(1'b0), .code_err(1'b0), .hist_req(), .hist_word(), .hist_rdata('0),
+    .hist_rvalid(1'b0), .first_code(1'b0), .out_tkeep(8'h00), .out_tvalid, .out_tready
+  );
+
+  always #5 clk = ~clk;
+
+  int  errors = 0;
+  bit  expected = 1'b0;
+
+  task automatic fail(string message);
+    $display("ERROR %0t %s", $time, message);
+    errors++;
+  endtask
+
+  // Drive one edge: the output handshake and, if asked, a write of DATA to WORD
+  task automatic edge_with(bit valid, bit ready, bit write = 1'b0, logic [9:0] word = WORD_STATUS_ADDR,
+                           logic [31:0] data = '0);
+    out_tvalid = valid;
+    out_tready = ready;
+    wr_valid = write;
+    wr_addr = word;
+    wr_data = data;
+    #1;
+    if (write && !wr_pop) fail("the write was not taken");
+    @(posedge clk);
+    if (rst_n) expected = (expected & !(write && word == WORD_STATUS_ADDR && data[STATUS_OUT_STALL])) |
+                          (valid & !ready);
+    #1;
+    out_tvalid = 1'b0;
+    out_tready = 1'b1;
+    wr_valid = 1'b0;
+    if (dut.out_stall !== expected) fail($sformatf("OUT_STALL %b, expected %b", dut.out_stall, expected));
+  endtask
+
+  // Read STATUS through the register file's read path
+  task automatic check_read(string what);
+    logic [31:0] data;
+    rd_addr = WORD_STATUS_ADDR;
+    rd_start = 1'b1;
+    @(posedge clk);
+    #1;
+    rd_start = 1'b0;
+    while (!rd_done) begin
+      @(posedge clk);
+      #1;
+    end
+    data = rd_data;
+    @(posedge clk);
+    #1;
+    if (data[STATUS_OUT_STALL] !== expected) fail($sformatf("%s: STATUS read %08h, expected bit 23 %b", what, data, expected));
+  endtask
+
+  initial begin
+    int seed;
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    void'($urandom(seed));
+    repeat (2) @(posedge clk);
+    #1 rst_n = 1'b1;
+    @(posedge clk);
+    #1;
+
+    // Beats taken at once or none offered leave the bit clear
+    edge_with(1, 1);
+    edge_with(0, 0);
+    edge_with(0, 1);
+    check_read("after beats taken at once");
+
+    // One held cycle sets it, and a read shows it
+    edge_with(1, 0);
+    check_read("after one held cycle");
+
+    // Writes that leave bit 23 at 0, and a write of 1 to bit 23 of another word, keep it
+    edge_with(0, 1, 1, WORD_STATUS_ADDR, ~BIT);
+    edge_with(0, 1, 1, WORD_CTRL_ADDR, BIT);
+    check_read("after writes that do not clear it");
+
+    // A clear alone
+    edge_with(0, 1, 1, WORD_STATUS_ADDR, BIT);
+    check_read("after a clear");
+
+    // A held cycle at the clearing edge wins
+    edge_with(1, 0);
+    edge_with(1, 0, 1, WORD_STATUS_ADDR, BIT);
+    check_read("after a clear at a held edge");
+
+    // A held cycle one edge before the clear is cleared, one edge after sets it again
+    edge_with(1, 0);
+    edge_with(1, 1, 1, WORD_STATUS_ADDR, BIT);
+    check_read("after a clear one edge after the hold");
+    edge_with(0, 1, 1, WORD_STATUS_ADDR, BIT | 32'h007F_0000);
+    edge_with(1, 0);
+    check_read("after a hold one edge after the clear");
+
+    // The core reset during a hold clears it
+    out_tvalid = 1'b1;
+    out_tready = 1'b0;
+    #2 rst_n = 1'b0;
+    expected = 1'b0;
+    #1;
+    if (dut.out_stall !== 1'b0) fail("the core reset left OUT_STALL set");
+    @(posedge clk);
+    #1 rst_n = 1'b1;
+    out_tvalid = 1'b0;
+    out_tready = 1'b1;
+    check_read("after the core reset");
+
+    // Random handshakes and writes against the rule
+    for (int cycle = 0; cycle < 4000; cycle++) begin
+      int pick;
+      pick = $urandom_range(0, 7);
+      edge_with($urandom_range(0, 1), $urandom_range(0, 2) != 0, pick == 0,
+                pick == 0 && $urandom_range(0, 3) == 0 ? WORD_CTRL_ADDR : WORD_STATUS_ADDR,
+                $urandom_range(0, 1) ? BIT : 32'h0);
+      if (cycle % 500 == 0) check_read($sformatf("random cycle %0d", cycle));
+    end
+
+    if (errors == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL, %0d errors", errors);
+    $finish;
+  end
+endmodule
diff -ruN a/tb/unit/run_pje_regs.sh b/tb/unit/run_pje_regs.sh
--- a/tb/unit/run_pje_regs.sh
+++ b/tb/unit/run_pje_regs.sh
@@ -0,0 +1,33 @@
+#!/bin/bash
+# Build and run the register file unit testbench in Verilator
+set -euo pipefail
+
+root=$(cd "$(dirname "$0")/../.." && pwd)
+build=$root/build/unit/pje_regs
+mkdir -p "$build"
+
+echo "building pje_regs_tb in $build"
+verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
+  --top-module pje_regs_tb -Mdir "$build/obj" -o pje_regs_tb \
+  -I"$root/rtl" \
+  "$root/rtl/pje_pkg.sv" \
+  "$root/rtl/pje_regs.sv" \
+  "$root/tb/unit/pje_regs_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
+
+status=0
+for seed in 1 2 3; do
+  echo "running seed $seed"
+  if ! "$build/obj/pje_regs_tb" +seed=$seed | tee "$build/seed$seed.log"; then
+    status=1
+  fi
+  if ! grep -qx "BENCH PASS" "$build/seed$seed.log" || grep -q "BENCH FAIL" "$build/seed$seed.log"; then
+    status=1
+  fi
+done
+
+if [ $status -ne 0 ]; then
+  echo "pje_regs: FAIL"
+else
+  echo "pje_regs: PASS"
+fi
+exit $status
