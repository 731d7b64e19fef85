// Posted write queue, hclk to clk

module pje_cdc_fifo
  import pje_pkg::*;
(
  input  logic        wr_clk,
  // Synchronous to wr_clk
  input  logic        wr_rst_n,
  // The AHB reset, sampled in wr_clk
  input  logic        wr_commit = 1'b1,
  // Test mode alone
  input  logic        wr_clear_n = 1'b1,
  input  logic        scan_en = 1'b0,
  input  logic        wr_push,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  output logic        wr_full,
  output logic        wr_empty,

  input  logic        rd_clk,
  // The read side's reset also switches off its check at the end
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rd_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic        rd_valid,
  output logic [9:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        rd_pop
);

  localparam int DEPTH = 4;
  localparam int POINTER_BITS = 3;
  localparam int ENTRY_BITS = 42;

  // Storage, written in hclk and read in clk
  logic [ENTRY_BITS-1:0] entry [DEPTH];

  // Pointers, binary and Gray, one pair per side
  logic [POINTER_BITS-1:0] wr_pointer;
  logic [POINTER_BITS-1:0] wr_pointer_gray;
  logic [POINTER_BITS-1:0] commit_pointer;
  logic [POINTER_BITS-1:0] commit_pointer_next;
  logic [1:0]              pending;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] rd_gray_at_write;
  logic [POINTER_BITS-1:0] wr_pointer_next;
  logic                    wr_accept;
  logic [POINTER_BITS-1:0] rd_pointer;
  logic [POINTER_BITS-1:0] rd_gray;
  logic [POINTER_BITS-1:0] wr_gray_at_read;
  logic [POINTER_BITS-1:0] rd_pointer_next;
  logic                    rd_accept;

  // Compare Gray pointers on the write side, counting the writes not yet committed
  assign wr_full = (wr_pointer_gray == {~rd_gray_at_write[POINTER_BITS-1:POINTER_BITS-2], rd_gray_at_write[POINTER_BITS-3:0]});
  assign wr_empty = (wr_pointer_gray == rd_gray_at_write);

  // Advance the write pointer
  // The write side resets at wr_clk edges, so that a reset of another domain changes no flag between them.
  assign wr_accept = wr_push & ~wr_full;
  assign wr_pointer_next = wr_pointer + POINTER_BITS'(1);
  assign commit_pointer_next = commit_pointer + POINTER_BITS'(1);

  // Commit each write two edges after its push, and only the pointer that crosses to the read side
  // The AHB reset's synchronizer shows at each edge the pin as it was two edges before. A write pushed at an edge
  // at which the pin was already low is dropped with every later one, so none takes data from a master in reset.
  always_ff @(posedge wr_clk or negedge wr_clear_n) begin
    if (!wr_clear_n) begin
      wr_pointer <= '0;
      wr_pointer_gray <= '0;
      commit_pointer <= '0;
      wr_gray <= '0;
      pending <= '0;
    end else if (!wr_rst_n) begin
      wr_pointer <= '0;
      wr_pointer_gray <= '0;
      commit_pointer <= '0;
      wr_gray <= '0;
      pending <= '0;
    end else if (!wr_commit) begin
      wr_pointer <= commit_pointer;
      wr_pointer_gray <= wr_gray;
      pending <= '0;
    end else begin
      if (wr_accept) begin
        wr_pointer <= wr_pointer_next;
        wr_pointer_gray <= wr_pointer_next ^ (wr_pointer_next >> 1);
      end
      if (pending[1]) begin
        commit_pointer <= commit_pointer_next;
        wr_gray <= commit_pointer_next ^ (commit_pointer_next >> 1);
      end
      pending <= {pending[0], wr_accept};
    end
  end

  // Write the entry, storage has no reset
  // Synthesis folds the entry enables into the data logic, so each entry gets a gate of its own, opened
  // only for the write that fills it.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] word;

    pje_clock_gate u_gate (
      .clk     (wr_clk),
      .enable  (wr_accept && wr_pointer[POINTER_BITS-2:0] == (POINTER_BITS-1)'(index)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {wr_addr, wr_data};
    end

    assign entry[index] = word;
  end

  // The read pointer's synchronizer is cleared in test mode alone. In functional mode the read side clears
  // the pointer itself, and the write side stays in reset for longer than the two stages take to follow.
  pje_sync #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_clear_n),
    .d     (rd_gray),
    .q     (rd_gray_at_write)
  );

  // Compare Gray pointers on the read side
  assign rd_valid = (rd_gray != wr_gray_at_read);

  // Advance the read pointer
  assign rd_accept = rd_pop & rd_valid;
  assign rd_pointer_next = rd_pointer + POINTER_BITS'(1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_pointer <= '0;
      rd_gray <= '0;
    end else if (rd_accept) begin
      rd_pointer <= rd_pointer_next;
      rd_gray <= rd_pointer_next ^ (rd_pointer_next >> 1);
    end
  end

  // Present the oldest entry
  assign {rd_addr, rd_data} = entry[rd_pointer[POINTER_BITS-2:0]];

  pje_sync #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_read)
  );

  // Check the neighbours' handshake
  wr_push_room : assert property (@(posedge wr_clk) disable iff (!wr_rst_n) !wr_push || !wr_full);
  wr_push_committing : assert property (@(posedge wr_clk) disable iff (!wr_rst_n) !wr_push || wr_commit);
  rd_pop_valid : assert property (@(posedge rd_clk) disable iff (!rd_rst_n) !rd_pop || rd_valid);

endmodule
