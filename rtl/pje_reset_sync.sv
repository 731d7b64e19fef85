// Reset synchronizer

module pje_reset_sync
  import pje_pkg::*;
#(
  parameter int STAGES = 2,
  // 0 samples the assertion as well, for logic that a reset must reach only at edges of this clock
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n,
  // Test mode's asynchronous clear, for registers that the sampled reset reaches only at edges
  output logic clear_n
);

  logic [1:0] stage;
  logic       released;

  if (ASYNC_ASSERT) begin : g_async_assert
    // Assert at once, release through two stages
    always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        stage <= '0;
      end else begin
        stage <= {stage[0], 1'b1};
      end
    end
  end else begin : g_sampled
    // Sample both edges through two stages
    always_ff @(posedge clk) begin
      stage <= {stage[0], arst_n};
    end
  end

  // Delay the release alone to STAGES edges, so that the assertion still takes two
  if (STAGES > 2) begin : g_release_delay
    logic [STAGES-3:0] release_delay;

    always_ff @(posedge clk) begin
      release_delay[0] <= stage[1];
      for (int index = 1; index < STAGES - 2; index++) begin
        release_delay[index] <= release_delay[index-1];
      end
    end

    assign released = stage[1] & (&release_delay);
  end else begin : g_no_delay
    assign released = stage[1];
  end

  // Scan mode hands the reset pin straight through so that test controls it, also with the clocks stopped
  // Library cells keep the bypass apart from the logic behind it, so that timing with scan_mode low drops
  // the pin's paths through it. Synthesis folded an assigned bypass into the AHB slave's output gates.
  sg13g2_mux2_1 u_bypass (
    .A0 (released),
    .A1 (arst_n),
    .S  (scan_mode),
    .X  (rst_n)
  );

  sg13g2_nand2b_1 u_clear (
    .A_N (arst_n),
    .B   (scan_mode),
    .Y   (clear_n)
  );

endmodule
