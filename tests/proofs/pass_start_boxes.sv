// Black boxes for the pass_start proof

(* blackbox *)
module pje_sram_1p1024x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);
endmodule

(* blackbox *)
module pje_sram_1p512x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);
endmodule

(* blackbox *)
module pje_sram_2p256x16 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [15:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [15:0] write_data
);
endmodule

(* blackbox *)
module pje_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);
endmodule
