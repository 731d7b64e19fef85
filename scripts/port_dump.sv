// Port dump and pass marks for the top-level testbench

module pje_port_dump;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int PORTS = 27;
  localparam int BITS = 4 + 64 + 3 + 64 + 8 + 3 + 1 + 12 + 2 + 1 + 3 + 32 + 1 + 2 + 32 + 2 + 16 + 16;
  localparam string NAMES[PORTS] = '{
    "clk", "rst_n", "hclk", "hresetn", "s_axis_tdata", "s_axis_tvalid", "s_axis_tlast", "s_axis_tready",
    "m_axis_tdata", "m_axis_tkeep", "m_axis_tvalid", "m_axis_tlast", "m_axis_tready", "ahb_hsel", "ahb_haddr",
    "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hwdata", "ahb_hready", "ahb_hreadyout", "ahb_hresp",
    "ahb_hrdata", "scan_en", "scan_mode", "scan_in", "scan_out"};
  localparam int WIDTHS[PORTS] = '{1, 1, 1, 1, 64, 1, 1, 1, 64, 8, 1, 1, 1, 1, 12, 2, 1, 3, 32, 1, 1, 1, 32, 1, 1,
                                   16, 16};

  wire [BITS-1:0] ports = {
    pje_tb.dut.clk, pje_tb.dut.rst_n, pje_tb.dut.hclk, pje_tb.dut.hresetn, pje_tb.dut.s_axis_tdata,
    pje_tb.dut.s_axis_tvalid, pje_tb.dut.s_axis_tlast, pje_tb.dut.s_axis_tready, pje_tb.dut.m_axis_tdata,
    pje_tb.dut.m_axis_tkeep, pje_tb.dut.m_axis_tvalid, pje_tb.dut.m_axis_tlast, pje_tb.dut.m_axis_tready,
    pje_tb.dut.ahb_hsel, pje_tb.dut.ahb_haddr, pje_tb.dut.ahb_htrans, pje_tb.dut.ahb_hwrite,
    pje_tb.dut.ahb_hsize, pje_tb.dut.ahb_hwdata, pje_tb.dut.ahb_hready, pje_tb.dut.ahb_hreadyout,
    pje_tb.dut.ahb_hresp, pje_tb.dut.ahb_hrdata, pje_tb.dut.scan_en, pje_tb.dut.scan_mode, pje_tb.dut.scan_in,
    pje_tb.dut.scan_out};

  int             vcd = 0;
  logic [BITS-1:0] written;
  longint         stamp = -1;
  int             low[PORTS];

  function automatic string code(int index);
    return $sformatf("%c%c", 33 + index / 90, 33 + index % 90);
  endfunction

  function automatic string value(int index, logic [BITS-1:0] bits);
    string text = "";
    for (int b = WIDTHS[index] - 1; b >= 0; b--) text = {text, bits[low[index] + b] ? "1" : "0"};
    return WIDTHS[index] == 1 ? text : {"b", text, " "};
  endfunction

  // Open the file and write the header when a file is named
  initial begin
    string file;
    int top = BITS;
    for (int i = 0; i < PORTS; i++) begin
      top -= WIDTHS[i];
      low[i] = top;
    end
    if ($value$plusargs("port_vcd=%s", file)) begin
      vcd = $fopen(file, "w");
      $fwrite(vcd, "$timescale 1ps $end\n$scope module pje_tb $end\n$scope module dut $end\n");
      for (int i = 0; i < PORTS; i++)
        $fwrite(vcd, "$var wire %0d %s %s%s $end\n", WIDTHS[i], code(i), NAMES[i],
                WIDTHS[i] == 1 ? "" : $sformatf(" [%0d:0]", WIDTHS[i] - 1));
      $fwrite(vcd, "$upscope $end\n$upscope $end\n$enddefinitions $end\n#0\n$dumpvars\n");
      for (int i = 0; i < PORTS; i++) $fwrite(vcd, "%s%s\n", value(i, ports), code(i));
      $fwrite(vcd, "$end\n");
      written = ports;
      stamp = 0;
    end
  end

  // Write each change of a port
  always @(ports) begin
    if (vcd != 0 && ports != written) begin
      longint now;
      now = $time;
      if (now != stamp) $fwrite(vcd, "#%0d\n", now);
      stamp = now;
      for (int i = 0; i < PORTS; i++)
        if (value(i, ports) != value(i, written)) $fwrite(vcd, "%s%s\n", value(i, ports), code(i));
      written = ports;
    end
  end

  // Mark the start and end of each pass
  always @(posedge pje_tb.dut.clk) begin
    if (pje_tb.dut.seq_active && !pje_tb.dut.u_regs.active_before)
      $display("PASS_MARK begin %0d %s scan %0d", $time,
               pje_tb.dut.seq_encode ? "encode" : "count", pje_tb.dut.seq_scan);
    if (!pje_tb.dut.seq_active && pje_tb.dut.u_regs.active_before)
      $display("PASS_MARK end %0d", $time);
  end
endmodule

bind pje_tb pje_port_dump port_dump ();
