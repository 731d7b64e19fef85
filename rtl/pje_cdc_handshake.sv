// Read request crossing, hclk to clk and back

module pje_cdc_handshake
  import pje_pkg::*;
(
  input  logic        h_clk,
  // Synchronous to h_clk
  input  logic        h_rst_n,
  // Test mode alone
  input  logic        h_clear_n = 1'b1,
  input  logic        h_start,
  input  logic [9:0]  h_addr,
  output logic        h_done,
  output logic [31:0] h_data,
  output logic        h_idle,

  input  logic        c_clk,
  // The reset also switches off the check at the end
  /* verilator lint_off SYNCASYNCNET */
  input  logic        c_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic        c_start,
  output logic [9:0]  c_addr,
  input  logic        c_done,
  input  logic [31:0] c_data
);

  // hclk side
  // The request resets at h_clk edges, so that a reset of another domain changes no flag between them.
  logic       request;
  logic       acknowledge;
  logic       acknowledge_at_h;
  logic [9:0] request_addr;

  always_ff @(posedge h_clk or negedge h_clear_n) begin
    if (!h_clear_n) begin
      request <= 1'b0;
    end else if (!h_rst_n) begin
      request <= 1'b0;
    end else if (h_start && h_idle) begin
      request <= 1'b1;
    end else if (acknowledge_at_h) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge h_clk) begin
    if (h_start && h_idle) begin
      request_addr <= h_addr;
    end
  end

  // The acknowledge's synchronizer is cleared in test mode alone, since the core side clears the acknowledge
  pje_sync u_acknowledge_sync (
    .clk   (h_clk),
    .rst_n (h_clear_n),
    .d     (acknowledge),
    .q     (acknowledge_at_h)
  );

  assign h_done = request & acknowledge_at_h;
  assign h_idle = ~request & ~acknowledge_at_h;

  // clk side
  typedef enum logic [1:0] {
    C_WAIT_LOW,
    C_IDLE,
    C_BUSY,
    C_ACK
  } core_state_t;

  core_state_t core_state;
  logic        request_at_c;
  logic [31:0] response_data;

  pje_sync u_request_sync (
    .clk   (c_clk),
    .rst_n (c_rst_n),
    .d     (request),
    .q     (request_at_c)
  );

  // A core fresh from reset takes no request until it has seen the line low
  always_ff @(posedge c_clk or negedge c_rst_n) begin
    if (!c_rst_n) begin
      core_state <= C_WAIT_LOW;
      c_start <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      c_start <= 1'b0;
      case (core_state)
        C_WAIT_LOW: begin
          if (!request_at_c) begin
            core_state <= C_IDLE;
          end
        end
        C_IDLE: begin
          if (request_at_c) begin
            core_state <= C_BUSY;
            c_start <= 1'b1;
          end
        end
        C_BUSY: begin
          if (c_done) begin
            core_state <= C_ACK;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_at_c) begin
            core_state <= C_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Held request and response, qualified by the synchronized handshake lines
  always_ff @(posedge c_clk) begin
    if (core_state == C_IDLE && request_at_c) begin
      c_addr <= request_addr;
    end
  end

  always_ff @(posedge c_clk) begin
    if (core_state == C_BUSY && c_done) begin
      response_data <= c_data;
    end
  end

  assign h_data = response_data;

  // Check that the core answers only what it was asked
  c_done_expected : assert property (@(posedge c_clk) disable iff (!c_rst_n) !c_done || (core_state == C_BUSY));

endmodule
