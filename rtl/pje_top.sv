// IGNIMBRITE-PJE top level

module pje_top
  import pje_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  input  logic [63:0]            s_axis_tdata,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tlast,
  output logic                   s_axis_tready,

  output logic [63:0]            m_axis_tdata,
  output logic [7:0]             m_axis_tkeep,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tlast,
  input  logic                   m_axis_tready,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic ahb_rst_n;
  logic ahb_clear_n;
  logic core_ready_h;
  logic core_clear_h;

  pje_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n),
    .clear_n   ()
  );

  // The AHB side takes both resets at hclk edges, so that neither reaches the bus, the queue or the
  // crossing between edges
  pje_reset_sync #(.ASYNC_ASSERT(1'b0)) u_ahb_reset (
    .clk       (hclk),
    .arst_n    (hresetn),
    .scan_mode (scan_mode),
    .rst_n     (ahb_rst_n),
    .clear_n   (ahb_clear_n)
  );

  // The core reset in hclk frames the ERROR window and resets the crossings' hclk side
  pje_reset_sync #(.STAGES(3), .ASYNC_ASSERT(1'b0)) u_core_ready (
    .clk       (hclk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_ready_h),
    .clear_n   (core_clear_h)
  );

  // AHB side
  logic        h_wr_push;
  logic [9:0]  h_wr_addr;
  logic [31:0] h_wr_data;
  logic        h_wr_full;
  logic        h_wr_empty;
  logic        h_rd_start;
  logic [9:0]  h_rd_addr;
  logic        h_rd_done;
  logic [31:0] h_rd_data;
  logic        h_rd_idle;

  pje_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hrst_n        (ahb_rst_n),
    .core_ready    (core_ready_h),
    .clear_n       (ahb_clear_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .wr_push       (h_wr_push),
    .wr_addr       (h_wr_addr),
    .wr_data       (h_wr_data),
    .wr_full       (h_wr_full),
    .wr_empty      (h_wr_empty),
    .rd_start      (h_rd_start),
    .rd_addr       (h_rd_addr),
    .rd_done       (h_rd_done),
    .rd_data       (h_rd_data),
    .rd_idle       (h_rd_idle)
  );

  // Crossings
  logic        c_wr_valid;
  logic [9:0]  c_wr_addr;
  logic [31:0] c_wr_data;
  logic        c_wr_pop;
  logic        c_rd_start;
  logic [9:0]  c_rd_addr;
  logic        c_rd_done;
  logic [31:0] c_rd_data;

  pje_cdc_fifo u_write_fifo (
    .wr_clk     (hclk),
    .wr_rst_n   (core_ready_h),
    .wr_commit  (ahb_rst_n),
    .wr_clear_n (core_clear_h),
    .scan_en    (scan_en),
    .wr_push    (h_wr_push),
    .wr_addr    (h_wr_addr),
    .wr_data    (h_wr_data),
    .wr_full    (h_wr_full),
    .wr_empty   (h_wr_empty),
    .rd_clk     (clk),
    .rd_rst_n   (core_rst_n),
    .rd_valid   (c_wr_valid),
    .rd_addr    (c_wr_addr),
    .rd_data    (c_wr_data),
    .rd_pop     (c_wr_pop)
  );

  pje_cdc_handshake u_read_handshake (
    .h_clk     (hclk),
    .h_rst_n   (core_ready_h),
    .h_clear_n (core_clear_h),
    .h_start   (h_rd_start),
    .h_addr    (h_rd_addr),
    .h_done    (h_rd_done),
    .h_data    (h_rd_data),
    .h_idle    (h_rd_idle),
    .c_clk     (clk),
    .c_rst_n   (core_rst_n),
    .c_start   (c_rd_start),
    .c_addr    (c_rd_addr),
    .c_done    (c_rd_done),
    .c_data    (c_rd_data)
  );

  // Registers
  logic                         cmd_start;
  logic                         cmd_continue;
  logic                         cmd_load;
  logic                         script_we;
  logic [3:0]                   script_index;
  logic [23:0]                  script_wdata;
  logic [23:0]                  script_rdata;
  logic                         script_len_we;
  logic [3:0]                   script_len_wdata;
  logic [3:0]                   script_len;
  logic                         seq_active;
  logic                         seq_waiting;
  logic                         seq_encode;
  logic [3:0]                   seq_scan;
  logic                         seq_done;
  logic                         seq_cmd_err;
  logic                         seq_script_err;
  logic                         image_loaded;
  logic                         input_armed;
  logic                         coef_saturated;
  logic                         length_err;
  logic                         tbl_req;
  logic                         tbl_we;
  logic [9:0]                   tbl_addr;
  logic [TABLE_ENTRY_BITS-1:0]  tbl_wdata;
  logic [TABLE_ENTRY_BITS-1:0]  tbl_rdata;
  logic                         tbl_rvalid;
  logic                         code_err;
  logic                         hist_req;
  logic [6:0]                   hist_word;
  logic [31:0]                  hist_rdata;
  logic                         hist_rvalid;
  logic                         first_code;

  pje_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .wr_valid         (c_wr_valid),
    .wr_addr          (c_wr_addr),
    .wr_data          (c_wr_data),
    .wr_pop           (c_wr_pop),
    .rd_start         (c_rd_start),
    .rd_addr          (c_rd_addr),
    .rd_done          (c_rd_done),
    .rd_data          (c_rd_data),
    .cmd_start        (cmd_start),
    .cmd_continue     (cmd_continue),
    .cmd_load         (cmd_load),
    .script_we        (script_we),
    .script_index     (script_index),
    .script_wdata     (script_wdata),
    .script_rdata     (script_rdata),
    .script_len_we    (script_len_we),
    .script_len_wdata (script_len_wdata),
    .script_len       (script_len),
    .seq_active       (seq_active),
    .seq_waiting      (seq_waiting),
    .seq_encode       (seq_encode),
    .seq_scan         (seq_scan),
    .seq_done         (seq_done),
    .seq_cmd_err      (seq_cmd_err),
    .seq_script_err   (seq_script_err),
    .image_loaded     (image_loaded),
    .input_armed      (input_armed),
    .coef_saturated   (coef_saturated),
    .length_err       (length_err),
    .tbl_req          (tbl_req),
    .tbl_we           (tbl_we),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_rdata        (tbl_rdata),
    .tbl_rvalid       (tbl_rvalid),
    .code_err         (code_err),
    .hist_req         (hist_req),
    .hist_word        (hist_word),
    .hist_rdata       (hist_rdata),
    .hist_rvalid      (hist_rvalid),
    .first_code       (first_code),
    .out_tkeep        (m_axis_tkeep),
    .out_tvalid       (m_axis_tvalid),
    .out_tready       (m_axis_tready)
  );

  // Sequencer and pass configuration
  logic                  load_cmd;
  logic                  pass_start;
  logic                  pass_done;
  logic                  cfg_encode;
  logic                  cfg_dc;
  logic                  cfg_refine;
  logic [5:0]            cfg_ss;
  logic [5:0]            cfg_se;
  logic [3:0]            cfg_al;
  logic [BANKS-1:0]      bank_rd_en;
  logic [9:0]            bank_rd_addr;
  logic                  read_advance;
  logic                  rd_valid;
  logic                  rd_half;
  logic [1:0]            rd_comp;
  logic                  rd_first;
  logic                  rd_last;

  pje_scan_seq u_scan_seq (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cmd_start        (cmd_start),
    .cmd_continue     (cmd_continue),
    .cmd_load         (cmd_load),
    .script_we        (script_we),
    .script_index     (script_index),
    .script_wdata     (script_wdata),
    .script_rdata     (script_rdata),
    .script_len_we    (script_len_we),
    .script_len_wdata (script_len_wdata),
    .script_len       (script_len),
    .seq_active       (seq_active),
    .seq_waiting      (seq_waiting),
    .seq_encode       (seq_encode),
    .seq_scan         (seq_scan),
    .seq_done         (seq_done),
    .seq_cmd_err      (seq_cmd_err),
    .seq_script_err   (seq_script_err),
    .image_loaded     (image_loaded),
    .load_cmd         (load_cmd),
    .pass_start       (pass_start),
    .pass_done        (pass_done),
    .cfg_encode       (cfg_encode),
    .cfg_dc           (cfg_dc),
    .cfg_refine       (cfg_refine),
    .cfg_ss           (cfg_ss),
    .cfg_se           (cfg_se),
    .cfg_al           (cfg_al),
    .bank_rd_en       (bank_rd_en),
    .bank_rd_addr     (bank_rd_addr),
    .read_advance     (read_advance),
    .rd_valid         (rd_valid),
    .rd_half          (rd_half),
    .rd_comp          (rd_comp),
    .rd_first         (rd_first),
    .rd_last          (rd_last)
  );

  // Coefficient input
  logic [BANKS-1:0] bank_wr_en;
  logic [9:0]       bank_wr_addr;
  logic [63:0]      bank_wr_data;

  pje_axis_in u_axis_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .load_cmd       (load_cmd),
    .image_loaded   (image_loaded),
    .input_armed    (input_armed),
    .coef_saturated (coef_saturated),
    .length_err     (length_err),
    .bank_wr_en     (bank_wr_en),
    .bank_wr_addr   (bank_wr_addr),
    .bank_wr_data   (bank_wr_data)
  );

  // Coefficient banks
  logic [BANKS*64-1:0] rd_data;

  pje_bank u_bank0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wr_en        (bank_wr_en[0]),
    .wr_addr      (bank_wr_addr),
    .wr_data      (bank_wr_data),
    .rd_en        (bank_rd_en[0]),
    .rd_addr      (bank_rd_addr),
    .read_advance (read_advance),
    .rd_data      (rd_data[63:0])
  );

  pje_bank u_bank1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wr_en        (bank_wr_en[1]),
    .wr_addr      (bank_wr_addr),
    .wr_data      (bank_wr_data),
    .rd_en        (bank_rd_en[1]),
    .rd_addr      (bank_rd_addr),
    .read_advance (read_advance),
    .rd_data      (rd_data[127:64])
  );

  pje_bank u_bank2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wr_en        (bank_wr_en[2]),
    .wr_addr      (bank_wr_addr),
    .wr_data      (bank_wr_data),
    .rd_en        (bank_rd_en[2]),
    .rd_addr      (bank_rd_addr),
    .read_advance (read_advance),
    .rd_data      (rd_data[191:128])
  );

  pje_bank u_bank3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wr_en        (bank_wr_en[3]),
    .wr_addr      (bank_wr_addr),
    .wr_data      (bank_wr_data),
    .rd_en        (bank_rd_en[3]),
    .rd_addr      (bank_rd_addr),
    .read_advance (read_advance),
    .rd_data      (rd_data[255:192])
  );

  pje_bank u_bank4 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wr_en        (bank_wr_en[4]),
    .wr_addr      (bank_wr_addr),
    .wr_data      (bank_wr_data),
    .rd_en        (bank_rd_en[4]),
    .rd_addr      (bank_rd_addr),
    .read_advance (read_advance),
    .rd_data      (rd_data[319:256])
  );

  pje_bank u_bank5 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wr_en        (bank_wr_en[5]),
    .wr_addr      (bank_wr_addr),
    .wr_data      (bank_wr_data),
    .rd_en        (bank_rd_en[5]),
    .rd_addr      (bank_rd_addr),
    .read_advance (read_advance),
    .rd_data      (rd_data[383:320])
  );

  pje_bank u_bank6 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wr_en        (bank_wr_en[6]),
    .wr_addr      (bank_wr_addr),
    .wr_data      (bank_wr_data),
    .rd_en        (bank_rd_en[6]),
    .rd_addr      (bank_rd_addr),
    .read_advance (read_advance),
    .rd_data      (rd_data[447:384])
  );

  pje_bank u_bank7 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wr_en        (bank_wr_en[7]),
    .wr_addr      (bank_wr_addr),
    .wr_data      (bank_wr_data),
    .rd_en        (bank_rd_en[7]),
    .rd_addr      (bank_rd_addr),
    .read_advance (read_advance),
    .rd_data      (rd_data[511:448])
  );

  // Block buffer, classifier, EOB run and correction bits
  logic        tok_valid;
  logic        tok_ready;
  logic        tok_sym_en;
  logic        tok_dc;
  logic        tok_table;
  logic [7:0]  tok_sym;
  logic [31:0] tok_bits;
  logic [5:0]  tok_nbits;
  logic        tok_end;

  // core datapath begin
  logic              block_done;
  logic              block_valid;
  logic              block_fresh;
  logic [1:0]        block_comp;
  logic              block_last;
  logic [63:0]       block_sig;
  logic [63:0]       block_hist;
  logic [64*11-1:0]  block_data;
  logic [5:0]        block_total0;
  logic [5:0]        block_total1;
  logic [62:0]       block_packed;
  logic [5:0]        block_tail_start;
  logic [5:0]        block_tail_count;
  logic              block_end;
  logic              block_tail;
  logic              eob_take;
  logic              drain_take;
  logic              eob_pending;
  logic              flush_due;
  logic [7:0]        eob_symbol;
  logic [13:0]       eob_bits;
  logic [3:0]        eob_nbits;
  logic              drain_active;
  logic [31:0]       drain_bits;
  logic [5:0]        drain_nbits;

  pje_block_buf u_block_buf (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .pass_start       (pass_start),
    .cfg_dc           (cfg_dc),
    .cfg_refine       (cfg_refine),
    .cfg_ss           (cfg_ss),
    .cfg_se           (cfg_se),
    .cfg_al           (cfg_al),
    .rd_valid         (rd_valid),
    .rd_half          (rd_half),
    .rd_comp          (rd_comp),
    .rd_first         (rd_first),
    .rd_last          (rd_last),
    .rd_data          (rd_data),
    .read_advance     (read_advance),
    .block_done       (block_done),
    .block_valid      (block_valid),
    .block_fresh      (block_fresh),
    .block_comp       (block_comp),
    .block_last       (block_last),
    .block_sig        (block_sig),
    .block_hist       (block_hist),
    .block_data       (block_data),
    .block_total0     (block_total0),
    .block_total1     (block_total1),
    .block_packed     (block_packed),
    .block_tail_start (block_tail_start),
    .block_tail_count (block_tail_count)
  );

  pje_classify u_classify (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .pass_start       (pass_start),
    .cfg_encode       (cfg_encode),
    .cfg_dc           (cfg_dc),
    .cfg_refine       (cfg_refine),
    .cfg_ss           (cfg_ss),
    .cfg_se           (cfg_se),
    .block_valid      (block_valid),
    .block_fresh      (block_fresh),
    .block_comp       (block_comp),
    .block_last       (block_last),
    .block_sig        (block_sig),
    .block_hist       (block_hist),
    .block_data       (block_data),
    .block_total0     (block_total0),
    .block_total1     (block_total1),
    .block_packed     (block_packed),
    .block_done       (block_done),
    .block_end        (block_end),
    .block_tail       (block_tail),
    .eob_take         (eob_take),
    .drain_take       (drain_take),
    .eob_pending      (eob_pending),
    .flush_due        (flush_due),
    .eob_symbol       (eob_symbol),
    .eob_bits         (eob_bits),
    .eob_nbits        (eob_nbits),
    .drain_active     (drain_active),
    .drain_bits       (drain_bits),
    .drain_nbits      (drain_nbits),
    .tok_valid        (tok_valid),
    .tok_ready        (tok_ready),
    .tok_sym_en       (tok_sym_en),
    .tok_dc           (tok_dc),
    .tok_table        (tok_table),
    .tok_sym          (tok_sym),
    .tok_bits         (tok_bits),
    .tok_nbits        (tok_nbits),
    .tok_end          (tok_end)
  );

  pje_eob_corr u_eob_corr (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pass_start   (pass_start),
    .cfg_encode   (cfg_encode),
    .cfg_refine   (cfg_refine),
    .block_end    (block_end),
    .block_tail   (block_tail),
    .tail_start   (block_tail_start),
    .tail_count   (block_tail_count),
    .tail_bits    (block_packed),
    .eob_take     (eob_take),
    .drain_take   (drain_take),
    .eob_pending  (eob_pending),
    .flush_due    (flush_due),
    .eob_symbol   (eob_symbol),
    .eob_bits     (eob_bits),
    .eob_nbits    (eob_nbits),
    .drain_active (drain_active),
    .drain_bits   (drain_bits),
    .drain_nbits  (drain_nbits)
  );
  // core datapath end

  // Histogram, code tables, packer
  logic        pk_valid;
  logic        pk_sym_en;
  logic [15:0] pk_code;
  logic [4:0]  pk_code_len;
  logic [31:0] pk_bits;
  logic [5:0]  pk_nbits;
  logic        pk_end;
  logic        count_done;
  logic        encode_done;

  // back end begin
  pje_hist u_hist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .pass_start  (pass_start),
    .cfg_encode  (cfg_encode),
    .tok_valid   (tok_valid),
    .tok_ready   (tok_ready),
    .tok_sym_en  (tok_sym_en),
    .tok_dc      (tok_dc),
    .tok_table   (tok_table),
    .tok_sym     (tok_sym),
    .tok_end     (tok_end),
    .count_done  (count_done),
    .hist_req    (hist_req),
    .hist_word   (hist_word),
    .hist_rdata  (hist_rdata),
    .hist_rvalid (hist_rvalid)
  );

  pje_huff_lookup u_huff_lookup (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cfg_encode  (cfg_encode),
    .tok_valid   (tok_valid),
    .tok_ready   (tok_ready),
    .tok_sym_en  (tok_sym_en),
    .tok_dc      (tok_dc),
    .tok_table   (tok_table),
    .tok_sym     (tok_sym),
    .tok_bits    (tok_bits),
    .tok_nbits   (tok_nbits),
    .tok_end     (tok_end),
    .tbl_req     (tbl_req),
    .tbl_we      (tbl_we),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_rdata   (tbl_rdata),
    .tbl_rvalid  (tbl_rvalid),
    .pk_valid    (pk_valid),
    .pk_sym_en   (pk_sym_en),
    .pk_code     (pk_code),
    .pk_code_len (pk_code_len),
    .pk_bits     (pk_bits),
    .pk_nbits    (pk_nbits),
    .pk_end      (pk_end),
    .code_err    (code_err)
  );

  pje_packer u_packer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_encode    (cfg_encode),
    .tok_valid     (tok_valid),
    .tok_ready     (tok_ready),
    .pk_valid      (pk_valid),
    .pk_code       (pk_code),
    .pk_code_len   (pk_code_len),
    .pk_bits       (pk_bits),
    .pk_nbits      (pk_nbits),
    .pk_end        (pk_end),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .encode_done   (encode_done)
  );
  // back end end

  assign pass_done = count_done | encode_done;
  assign first_code = pk_valid & pk_sym_en;

endmodule
