// AHB-Lite register slave

module pje_ahb_slave
  import pje_pkg::*;
(
  input  logic        hclk,
  // Both resets come sampled in hclk, so that every output and decision changes at hclk edges alone
  input  logic        hrst_n,
  input  logic        core_ready,
  // Test mode alone
  input  logic        clear_n = 1'b1,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // IDLE and BUSY differ only in bit 0 and get the same answer
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        wr_push,
  output logic [9:0]  wr_addr,
  output logic [31:0] wr_data,
  input  logic        wr_full,
  input  logic        wr_empty,
  output logic        rd_start,
  output logic [9:0]  rd_addr,
  input  logic        rd_done,
  input  logic [31:0] rd_data,
  input  logic        rd_idle
);

  localparam logic [9:0] WORD_ID = 10'(ADDR_ID >> 2);
  localparam logic [9:0] WORD_BUSY_CYCLES = 10'(ADDR_BUSY_CYCLES >> 2);
  localparam logic [9:0] WORD_FIRST_CODE = 10'(ADDR_FIRST_CODE >> 2);
  localparam logic [9:0] WORD_SCAN_BYTES = 10'(ADDR_SCAN_BYTES >> 2);
  localparam logic [9:0] WORD_SCRIPT = 10'(ADDR_SCRIPT >> 2);
  localparam logic [9:0] WORD_DC_TABLE0 = 10'(ADDR_DC_TABLE >> 2);
  localparam logic [9:0] WORD_DC_TABLE1 = 10'(ADDR_DC_TABLE1 >> 2);
  localparam logic [9:0] WORD_HIST = 10'(ADDR_HIST >> 2);

  // Decode the address phase
  logic [9:0] word;
  logic       word_in_block;
  logic       word_in_script;
  logic       word_in_dc_table;
  logic       word_in_hist;
  logic       word_in_ac_table;
  logic       word_mapped;
  logic       word_read_only;
  logic       phase_error;

  assign word = ahb_haddr[11:2];
  assign word_in_block = (word <= WORD_SCAN_BYTES);
  assign word_in_script = (word >= WORD_SCRIPT) && (word < WORD_SCRIPT + 10'(MAX_SCANS));
  assign word_in_dc_table = ((word >= WORD_DC_TABLE0) && (word < WORD_DC_TABLE0 + 10'(DC_SYMBOLS)))
                         || ((word >= WORD_DC_TABLE1) && (word < WORD_DC_TABLE1 + 10'(DC_SYMBOLS)));
  assign word_in_hist = (word >= WORD_HIST) && (word < WORD_HIST + 10'(HIST_WORDS));
  assign word_in_ac_table = word[9];
  assign word_mapped = word_in_block | word_in_script | word_in_dc_table | word_in_hist | word_in_ac_table;
  assign word_read_only = (word == WORD_ID) || (word == WORD_BUSY_CYCLES) || (word == WORD_FIRST_CODE) || (word == WORD_SCAN_BYTES) || word_in_hist;

  assign phase_error = (ahb_hsize != 3'b010)
                    || (ahb_haddr[1:0] != 2'b00)
                    || !word_mapped
                    || (ahb_hwrite && word_read_only)
                    || !core_ready;

  // Capture the address phase, also in reset, so that no transfer is lost
  logic       capture_valid;
  logic       capture_write;
  logic       capture_error;
  logic       capture_in_reset;
  logic [9:0] capture_word;
  logic       phase_first;

  // Mark a waiting data phase that the core reset hits. The state machine is held by an AHB reset
  // and misses a core reset that ends before the AHB reset does.
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      capture_valid <= ahb_hsel & ahb_htrans[1];
      capture_write <= ahb_hwrite;
      capture_error <= phase_error;
      capture_in_reset <= ~hrst_n;
      capture_word <= word;
    end else if (!core_ready) begin
      capture_error <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    phase_first <= ahb_hready;
  end

  // Data phase
  typedef enum logic [2:0] {
    IDLE,
    WRITE_WAIT,
    READ_QUEUE,
    READ_WAIT,
    READ_DATA,
    ERROR_END
  } state_t;

  state_t state;
  state_t state_next;
  logic   ready_out;
  logic   error_out;
  logic   push;
  logic   start;
  logic   read_ok;

  // A read may start once every earlier write has left the queue and the last read has cleared the crossing
  assign read_ok = wr_empty & rd_idle;

  always_comb begin
    state_next = state;
    ready_out = 1'b1;
    error_out = 1'b0;
    push = 1'b0;
    start = 1'b0;
    case (state)
      IDLE: begin
        if (capture_valid) begin
          if (capture_error) begin
            ready_out = 1'b0;
            error_out = 1'b1;
            state_next = ERROR_END;
          end else if (capture_write && !core_ready && !phase_first) begin
            // A write held through the AHB reset has had wait states, so the core reset ends it with ERROR
            ready_out = 1'b0;
            error_out = 1'b1;
            state_next = ERROR_END;
          end else if (capture_write) begin
            ready_out = ~wr_full;
            push = ~wr_full & core_ready;
            if (wr_full) begin
              state_next = WRITE_WAIT;
            end
          end else if (!core_ready) begin
            ready_out = 1'b0;
            error_out = 1'b1;
            state_next = ERROR_END;
          end else begin
            ready_out = 1'b0;
            start = read_ok;
            state_next = read_ok ? READ_WAIT : READ_QUEUE;
          end
        end
      end
      WRITE_WAIT: begin
        ready_out = 1'b0;
        if (!core_ready) begin
          error_out = 1'b1;
          state_next = ERROR_END;
        end else if (!wr_full) begin
          ready_out = 1'b1;
          push = 1'b1;
          state_next = IDLE;
        end
      end
      READ_QUEUE: begin
        ready_out = 1'b0;
        if (!core_ready) begin
          error_out = 1'b1;
          state_next = ERROR_END;
        end else if (read_ok) begin
          start = 1'b1;
          state_next = READ_WAIT;
        end
      end
      READ_WAIT: begin
        ready_out = 1'b0;
        if (!core_ready) begin
          error_out = 1'b1;
          state_next = ERROR_END;
        end else if (rd_done) begin
          state_next = READ_DATA;
        end
      end
      READ_DATA: begin
        if (!core_ready) begin
          ready_out = 1'b0;
          error_out = 1'b1;
          state_next = ERROR_END;
        end else begin
          state_next = IDLE;
        end
      end
      default: begin
        error_out = 1'b1;
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk or negedge clear_n) begin
    if (!clear_n) begin
      state <= IDLE;
    end else if (!hrst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge hclk or negedge clear_n) begin
    if (!clear_n) begin
      ahb_hrdata <= '0;
    end else if (!hrst_n) begin
      ahb_hrdata <= '0;
    end else if (state == READ_WAIT && rd_done) begin
      ahb_hrdata <= rd_data;
    end
  end

  // In reset, hold only a transfer captured during the reset and drop the one under way
  assign ahb_hreadyout = hrst_n ? ready_out : ~(capture_valid & capture_in_reset);
  assign ahb_hresp = hrst_n & error_out;

  // Queue and crossing requests
  assign wr_push = hrst_n & push;
  assign wr_addr = capture_word;
  assign wr_data = ahb_hwdata;
  assign rd_start = hrst_n & start;
  assign rd_addr = capture_word;

endmodule
