// Register file and host access

module pje_regs
  import pje_pkg::*;
(
  input  logic                        clk,
  // The reset also switches off the check at the end
  /* verilator lint_off SYNCASYNCNET */
  input  logic                        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic                        wr_valid,
  input  logic [9:0]                  wr_addr,
  input  logic [31:0]                 wr_data,
  output logic                        wr_pop,
  input  logic                        rd_start,
  input  logic [9:0]                  rd_addr,
  output logic                        rd_done,
  output logic [31:0]                 rd_data,

  output logic                        cmd_start,
  output logic                        cmd_continue,
  output logic                        cmd_load,
  output logic                        script_we,
  output logic [3:0]                  script_index,
  output logic [23:0]                 script_wdata,
  input  logic [23:0]                 script_rdata,
  output logic                        script_len_we,
  output logic [3:0]                  script_len_wdata,
  input  logic [3:0]                  script_len,
  input  logic                        seq_active,
  input  logic                        seq_waiting,
  input  logic                        seq_encode,
  input  logic [3:0]                  seq_scan,
  input  logic                        seq_done,
  input  logic                        seq_cmd_err,
  input  logic                        seq_script_err,
  input  logic                        image_loaded,
  input  logic                        input_armed,
  input  logic                        coef_saturated,
  input  logic                        length_err,

  output logic                        tbl_req,
  output logic                        tbl_we,
  output logic [9:0]                  tbl_addr,
  output logic [TABLE_ENTRY_BITS-1:0] tbl_wdata,
  input  logic [TABLE_ENTRY_BITS-1:0] tbl_rdata,
  input  logic                        tbl_rvalid,
  input  logic                        code_err,
  output logic                        hist_req,
  output logic [6:0]                  hist_word,
  input  logic [31:0]                 hist_rdata,
  input  logic                        hist_rvalid,
  input  logic                        first_code,
  input  logic [7:0]                  out_tkeep,
  input  logic                        out_tvalid,
  input  logic                        out_tready
);

  // Word address classes
  typedef enum logic [3:0] {
    WORD_ID,
    WORD_CTRL,
    WORD_STATUS,
    WORD_SCRIPT_LEN,
    WORD_BUSY_CYCLES,
    WORD_FIRST_CODE,
    WORD_SCRIPT,
    WORD_DC_TABLE,
    WORD_AC_TABLE,
    WORD_HIST,
    WORD_NONE,
    WORD_SCAN_BYTES
  } word_kind_t;

  // The AHB slave has already refused every word outside the map, so bits 7, 5 and 3 need no decode
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic word_kind_t classify(input logic [9:0] word);
    word_kind_t kind;
    if (word[9]) begin
      kind = WORD_AC_TABLE;
    end else if (word[8]) begin
      kind = WORD_HIST;
    end else if (word[6]) begin
      kind = WORD_DC_TABLE;
    end else if (word[4]) begin
      kind = WORD_SCRIPT;
    end else begin
      case (word[2:0])
        3'd0: kind = WORD_ID;
        3'd1: kind = WORD_CTRL;
        3'd2: kind = WORD_STATUS;
        3'd3: kind = WORD_SCRIPT_LEN;
        3'd4: kind = WORD_BUSY_CYCLES;
        3'd5: kind = WORD_FIRST_CODE;
        3'd6: kind = WORD_SCAN_BYTES;
        default: kind = WORD_NONE;
      endcase
    end
    return kind;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Table port address, {1, table, symbol} for AC and {0, 0000, table, size} for DC
  function automatic logic [9:0] table_address(input logic [9:0] word);
    return word[9] ? word : {5'b00000, word[4], word[3:0]};
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    COMMAND_SETTLE,
    TABLE_WRITE,
    TABLE_READ,
    HIST_READ,
    LOCAL_READ
  } state_t;

  state_t     state;
  logic       read_pending;
  word_kind_t read_kind;
  word_kind_t write_kind;
  word_kind_t read_select;

  assign read_kind = classify(rd_addr);
  assign write_kind = classify(wr_addr);

  // Take a posted write when nothing else is under way, one per cycle
  assign wr_pop = (state == IDLE) & ~read_pending & wr_valid;

  // Decode the write being taken
  logic        write_table;
  logic        write_script;
  logic        write_script_len;
  logic        write_ctrl;
  logic        write_status;
  logic        access_error;
  logic        command_single;
  logic        command_error;
  logic [2:0]  command_bits;

  assign write_table = wr_pop & ((write_kind == WORD_DC_TABLE) | (write_kind == WORD_AC_TABLE));
  assign write_script = wr_pop & (write_kind == WORD_SCRIPT);
  assign write_script_len = wr_pop & (write_kind == WORD_SCRIPT_LEN);
  assign write_ctrl = wr_pop & (write_kind == WORD_CTRL);
  assign write_status = wr_pop & (write_kind == WORD_STATUS);
  assign access_error = seq_active & (write_table | write_script | write_script_len);

  assign command_bits = {wr_data[CTRL_LOAD], wr_data[CTRL_CONTINUE], wr_data[CTRL_START]};
  assign command_single = (command_bits == 3'b001) | (command_bits == 3'b010) | (command_bits == 3'b100);
  assign command_error = write_ctrl & (command_bits != 3'b000) & ~command_single;

  // Sequencer handshake and request strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_pending <= 1'b0;
      read_select <= WORD_NONE;
      cmd_start <= 1'b0;
      cmd_continue <= 1'b0;
      cmd_load <= 1'b0;
      script_we <= 1'b0;
      script_index <= '0;
      script_len_we <= 1'b0;
      tbl_req <= 1'b0;
      tbl_we <= 1'b0;
      hist_req <= 1'b0;
    end else begin
      cmd_start <= 1'b0;
      cmd_continue <= 1'b0;
      cmd_load <= 1'b0;
      script_we <= 1'b0;
      script_len_we <= 1'b0;
      tbl_req <= 1'b0;
      hist_req <= 1'b0;

      if (rd_start) begin
        read_pending <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (read_pending) begin
            read_pending <= 1'b0;
            read_select <= read_kind;
            script_index <= rd_addr[3:0];
            // Tables and histogram belong to the pass while it runs, so they read as 0
            if ((read_kind == WORD_DC_TABLE) || (read_kind == WORD_AC_TABLE)) begin
              if (seq_active) begin
                read_select <= WORD_NONE;
                state <= LOCAL_READ;
              end else begin
                tbl_req <= 1'b1;
                tbl_we <= 1'b0;
                state <= TABLE_READ;
              end
            end else if (read_kind == WORD_HIST) begin
              if (seq_active) begin
                read_select <= WORD_NONE;
                state <= LOCAL_READ;
              end else begin
                hist_req <= 1'b1;
                state <= HIST_READ;
              end
            end else begin
              state <= LOCAL_READ;
            end
          end else if (wr_valid) begin
            if (write_table && !seq_active) begin
              tbl_req <= 1'b1;
              tbl_we <= 1'b1;
              state <= TABLE_WRITE;
            end
            if (write_script && !seq_active) begin
              script_we <= 1'b1;
              script_index <= wr_addr[3:0];
            end
            if (write_script_len && !seq_active) begin
              script_len_we <= 1'b1;
            end
            // Let the sequencer act on a command before the next access looks at its state
            if (write_ctrl && command_single) begin
              cmd_start <= wr_data[CTRL_START];
              cmd_continue <= wr_data[CTRL_CONTINUE];
              cmd_load <= wr_data[CTRL_LOAD];
              state <= COMMAND_SETTLE;
            end
          end
        end
        TABLE_WRITE: begin
          if (tbl_rvalid) begin
            state <= IDLE;
          end
        end
        TABLE_READ: begin
          if (tbl_rvalid) begin
            state <= IDLE;
          end
        end
        HIST_READ: begin
          if (hist_rvalid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Write and read operands
  always_ff @(posedge clk) begin
    if (wr_pop) begin
      script_wdata <= wr_data[SCRIPT_ENTRY_BITS-1:0];
      script_len_wdata <= wr_data[3:0];
      tbl_wdata <= wr_data[TABLE_ENTRY_BITS-1:0];
      tbl_addr <= table_address(wr_addr);
    end else if (state == IDLE && read_pending) begin
      tbl_addr <= table_address(rd_addr);
      hist_word <= rd_addr[6:0];
    end
  end

  // Sticky status, an event wins over a clear in the same cycle
  localparam int STICKY_BITS = STATUS_CODE_ERR - STATUS_DONE + 1;

  logic [STICKY_BITS-1:0] sticky;
  logic [STICKY_BITS-1:0] sticky_event;
  logic [STICKY_BITS-1:0] sticky_clear;

  assign sticky_event = {code_err,
                         seq_script_err,
                         seq_cmd_err | command_error,
                         access_error,
                         length_err,
                         coef_saturated,
                         seq_done};
  assign sticky_clear = write_status ? wr_data[STATUS_CODE_ERR:STATUS_DONE] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_event;
    end
  end

  // Output stall, sticky, an event wins over a clear in the same cycle
  logic out_stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_stall <= 1'b0;
    end else begin
      out_stall <= (out_stall & ~(write_status & wr_data[STATUS_OUT_STALL])) | (out_tvalid & ~out_tready);
    end
  end

  // Edge 0 is taken as the cycle in which seq_active has just risen, since the sequencer sets it at
  // the command's edge. It clears it one edge after the back end reports the pass's last edge, so
  // the active cycles after the first add up to exactly the pass's cycles.
  logic        active_before;
  logic        start_taken;
  logic        start_accepted;
  logic        pass_begins;
  logic [31:0] busy_cycles;

  assign pass_begins = seq_active & ~active_before;

  // Clear the count on every START that the sequencer takes with a valid length, also one that ends the script
  // on an invalid entry 0 and so begins no pass
  assign start_accepted = cmd_start & ~seq_active & image_loaded & (script_len != 4'd0)
                        & (script_len <= 4'(MAX_SCANS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_before <= 1'b0;
      start_taken <= 1'b0;
      busy_cycles <= '0;
    end else begin
      active_before <= seq_active;
      start_taken <= start_accepted;
      if (start_taken) begin
        busy_cycles <= '0;
      end else if (seq_active && active_before) begin
        busy_cycles <= busy_cycles + 32'd1;
      end
    end
  end

  // Edge numbers within a pass, saturating
  logic [15:0] edge_count;
  logic [15:0] edge_now;
  logic [15:0] first_code_edge;
  logic        first_code_seen;

  assign edge_now = pass_begins ? '0 : edge_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_count <= '0;
      first_code_edge <= '0;
      first_code_seen <= 1'b0;
    end else begin
      edge_count <= (edge_now == '1) ? edge_now : edge_now + 16'd1;
      if (pass_begins && seq_encode) begin
        first_code_edge <= '0;
        first_code_seen <= 1'b0;
      end else if (first_code && seq_active && seq_encode && !first_code_seen) begin
        first_code_edge <= edge_now;
        first_code_seen <= 1'b1;
      end
    end
  end

  // Bytes of the encode pass on the output, counted one edge after each accepted beat
  function automatic logic [3:0] set_bits(input logic [7:0] keep);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 8; i++) begin
      count = count + 4'(keep[i]);
    end
    return count;
  endfunction

  logic [3:0]                beat_bytes;
  logic [SCAN_BYTE_BITS-1:0] scan_bytes;
  logic                      scan_bytes_clear;
  logic [4:0]                scan_low_sum;
  logic [SCAN_BYTE_BITS-5:0] scan_high_next;

  assign scan_bytes_clear = pass_begins & seq_encode;

  // Add the beat to the low four bits and select the upper count by their carry
  // Keep the sum split, so that the carry chain of the upper bits starts at the count register and runs
  // beside the low sum. Synthesis built a single 20-bit sum as a ripple carry behind the beat register.
  assign scan_low_sum = {1'b0, scan_bytes[3:0]} + {1'b0, beat_bytes};
  assign scan_high_next = scan_low_sum[4] ? scan_bytes[SCAN_BYTE_BITS-1:4] + (SCAN_BYTE_BITS-4)'(1)
                                          : scan_bytes[SCAN_BYTE_BITS-1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_bytes <= '0;
    end else if (out_tvalid && out_tready) begin
      beat_bytes <= set_bits(out_tkeep);
    end else begin
      beat_bytes <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_bytes <= '0;
    end else if (scan_bytes_clear) begin
      scan_bytes <= '0;
    end else if (beat_bytes != '0) begin
      scan_bytes <= {scan_high_next, scan_low_sum[3:0]};
    end
  end

  // Read data
  logic [31:0] status_word;
  logic [31:0] local_data;

  always_comb begin
    status_word = '0;
    status_word[STATUS_LOADED] = image_loaded;
    status_word[STATUS_ARMED] = input_armed;
    status_word[STATUS_ACTIVE] = seq_active;
    status_word[STATUS_WAITING] = seq_waiting;
    status_word[STATUS_ENCODE] = seq_encode;
    status_word[STATUS_SCAN +: 4] = seq_scan;
    status_word[STATUS_CODE_ERR:STATUS_DONE] = sticky;
    status_word[STATUS_OUT_STALL] = out_stall;
  end

  always_comb begin
    case (read_select)
      WORD_ID: local_data = BLOCK_ID;
      WORD_STATUS: local_data = status_word;
      WORD_SCRIPT_LEN: local_data = {28'd0, script_len};
      WORD_BUSY_CYCLES: local_data = busy_cycles;
      WORD_FIRST_CODE: local_data = {16'd0, first_code_edge};
      WORD_SCAN_BYTES: local_data = {{(32 - SCAN_BYTE_BITS){1'b0}}, scan_bytes};
      WORD_SCRIPT: local_data = {8'd0, script_rdata};
      default: local_data = '0;
    endcase
  end

  always_comb begin
    case (state)
      TABLE_READ: rd_data = {{(32 - TABLE_ENTRY_BITS){1'b0}}, tbl_rdata};
      HIST_READ: rd_data = hist_rdata;
      default: rd_data = local_data;
    endcase
  end

  assign rd_done = (state == LOCAL_READ)
                 | ((state == TABLE_READ) & tbl_rvalid)
                 | ((state == HIST_READ) & hist_rvalid);

  // Check that the host port stays off the tables during a pass
  host_port_between_passes : assert property (@(posedge clk) disable iff (!rst_n) !(tbl_req || hist_req) || !seq_active);

endmodule
