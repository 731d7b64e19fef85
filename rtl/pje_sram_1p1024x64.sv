// Coefficient bank SRAM wrapper

module pje_sram_1p1024x64
  import pje_pkg::*;
(
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic read;

  assign read = enable & ~write;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Check that an enabled access reads or writes, never both, so a bank being loaded is not read
  // Only known levels are judged, since the wrapper sees no reset and its controls are unknown until one acts.
  one_access : assert property (@(posedge clk) !(write === 1'b1 && read === 1'b1)
                                && (enable !== 1'b1 || write === 1'b1 || read === 1'b1)
                                && (enable !== 1'b0 || (write !== 1'b1 && read !== 1'b1)));

endmodule
