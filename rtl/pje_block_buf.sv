// Block buffer and point transform

module pje_block_buf
  import pje_pkg::*;
(
  input  logic              clk,
  // The reset also switches off the checks at the end
  /* verilator lint_off SYNCASYNCNET */
  input  logic              rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic              scan_en,
  input  logic              pass_start,
  input  logic              cfg_dc,
  input  logic              cfg_refine,
  input  logic [5:0]        cfg_ss,
  input  logic [5:0]        cfg_se,
  input  logic [3:0]        cfg_al,

  input  logic              rd_valid,
  input  logic              rd_half,
  input  logic [1:0]        rd_comp,
  /* verilator lint_off UNUSEDSIGNAL */
  // Per-pass state is cleared by pass_start, so the first-block tag is not needed, and the
  // coefficients arrive saturated to 11 bits.
  input  logic              rd_first,
  input  logic              rd_last,
  input  logic [511:0]      rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              read_advance,

  input  logic              block_done,
  output logic              block_valid,
  output logic              block_fresh,
  output logic [1:0]        block_comp,
  output logic              block_last,
  output logic [63:0]       block_sig,
  output logic [63:0]       block_hist,
  output logic [64*11-1:0]  block_data,
  output logic [5:0]        block_total0,
  output logic [5:0]        block_total1,
  output logic [62:0]       block_packed,
  output logic [5:0]        block_tail_start,
  output logic [5:0]        block_tail_count
);

  localparam int LANES = 32;
  localparam int CW = 11;
  localparam int LW = 13;

  // Coefficients arrive saturated to 11 bits, so only the low 11 bits of a lane are read.
  typedef logic [LANES*LW-1:0] half_t;

  // Queue of halves: holding, skid, transport (oldest first)
  logic        t_valid;
  logic [1:0]  t_comp;
  logic        t_last;
  half_t       t_data;
  logic        s_valid;
  logic [1:0]  s_comp;
  logic        s_last;
  half_t       s_data;
  logic        h_valid;
  logic [1:0]  h_comp;
  logic        h_last;
  half_t       h_data;

  logic        arrive;
  logic        block_ready;
  logic        x_load;
  logic [1:0]  taken;
  logic [1:0]  occupancy;
  logic [2:0]  occupancy_next;

  // Queue movement
  // Every element moves forward into the free slots, and an arrival always lands in transport.
  // The read advance is registered, so the queue holds three halves: one more than a block,
  // which absorbs the half that is already on its way when the classifier stalls.
  assign arrive = read_advance & rd_valid;
  assign block_ready = h_valid & (cfg_dc | s_valid | t_valid);
  assign x_load = block_ready & (~block_valid | block_done);
  assign taken = x_load ? (cfg_dc ? 2'd1 : 2'd2) : 2'd0;
  assign occupancy = 2'(h_valid) + 2'(s_valid) + 2'(t_valid);
  assign occupancy_next = 3'(occupancy) + 3'(arrive) - 3'(taken);

  // Sources after the edge: the first remaining element goes to holding, the second to skid
  logic [1:0] before_transport;
  logic [1:0] remain;
  logic       h_from_t;
  logic       h_from_s;
  logic       s_from_t;

  assign before_transport = 2'(h_valid) + 2'(s_valid);
  assign remain = occupancy - taken;
  assign h_from_t = t_valid & (taken == before_transport);
  assign h_from_s = s_valid & (taken == 2'(h_valid));
  assign s_from_t = t_valid & (before_transport == taken + 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_advance <= 1'b1;
      t_valid <= 1'b0;
      s_valid <= 1'b0;
      h_valid <= 1'b0;
    end else if (pass_start) begin
      read_advance <= 1'b1;
      t_valid <= 1'b0;
      s_valid <= 1'b0;
      h_valid <= 1'b0;
    end else begin
      read_advance <= occupancy_next < 3'd3;
      t_valid <= arrive | (remain == 2'd3);
      s_valid <= remain > 2'd1;
      h_valid <= remain != 2'd0;
    end
  end

  // Pass constants from the static configuration
  logic [63:0] band;

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      band[p] = ~cfg_dc & (6'(p) >= cfg_ss) & (6'(p) <= cfg_se);
    end
  end

  // Point transform of the half on the read registers
  // A lane holds the newly nonzero and history flags, the sign and the shifted magnitude. The
  // refinement bit is the low bit of the magnitude, and lane 0 of a DC scan holds the DC value.
  // The transform sits ahead of the transport register, so the flags reach the counts of the
  // block register straight from a flop.
  half_t rd_lanes;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    localparam int POSITION = 8 * (j / 4) + (j % 4);

    logic [CW-1:0] coef;
    logic          negative;
    logic [CW-1:0] magnitude;
    logic [CW-1:0] shifted;
    logic          in_band;
    logic          nonzero;
    logic          above_one;
    logic [CW-1:0] value;

    assign coef = rd_data[16*j +: CW];
    assign negative = coef[CW-1];
    assign magnitude = negative ? (~coef + 1'b1) : coef;
    assign shifted = magnitude >> cfg_al;
    assign in_band = rd_half ? band[POSITION+4] : band[POSITION];
    assign nonzero = |shifted;
    assign above_one = |shifted[CW-1:1];

    if (j == 0) begin : g_dc
      logic [CW-1:0] dc_shifted;
      assign dc_shifted = $signed(coef) >>> cfg_al;
      assign value = ~cfg_dc ? {negative, shifted[9:0]}
                             : (cfg_refine ? {10'b0, dc_shifted[0]} : dc_shifted);
    end else begin : g_ac
      assign value = {negative, shifted[9:0]};
    end

    assign rd_lanes[j*LW +: LW] = {in_band & nonzero & ~(cfg_refine & above_one),
                                  in_band & cfg_refine & above_one,
                                  value};
  end

  // Slot registers, each loaded under its own clock gates
  // The skid and holding slots take one gate a group of four lanes. A single gate over a slot's 419
  // registers sat 1.1 ns ahead of them in the clock tree, which the enable's path from the classifier
  // cannot spare at 120 MHz; a gate over 52 registers sits about 0.65 ns ahead.
  localparam int HALF_GROUPS = 8;
  localparam int GROUP_BITS = LANES * LW / HALF_GROUPS;

  logic t_clk;
  logic h_load;
  logic h_source_skid;

  assign h_load = h_from_t | h_from_s;

  // Select the holding source from the registered queue state alone
  // A full skid refills holding only in a DC scan, where a block takes one half, so the select
  // never waits for the classifier's decision in the same cycle.
  assign h_source_skid = s_valid & cfg_dc;

  pje_clock_gate u_transport_gate (
    .clk     (clk),
    .enable  (arrive),
    .scan_en (scan_en),
    .gclk    (t_clk)
  );

  always_ff @(posedge t_clk) begin
    t_data <= rd_lanes;
    t_comp <= rd_comp;
    t_last <= rd_last;
  end

  for (genvar g = 0; g < HALF_GROUPS; g++) begin : g_half_group
    logic                  s_clk;
    logic                  h_clk;
    logic [GROUP_BITS-1:0] s_group;
    logic [GROUP_BITS-1:0] h_group;

    pje_clock_gate u_skid_gate (
      .clk     (clk),
      .enable  (s_from_t),
      .scan_en (scan_en),
      .gclk    (s_clk)
    );

    pje_clock_gate u_hold_gate (
      .clk     (clk),
      .enable  (h_load),
      .scan_en (scan_en),
      .gclk    (h_clk)
    );

    always_ff @(posedge s_clk) begin
      s_group <= t_data[GROUP_BITS*g +: GROUP_BITS];
    end

    always_ff @(posedge h_clk) begin
      h_group <= h_source_skid ? s_data[GROUP_BITS*g +: GROUP_BITS] : t_data[GROUP_BITS*g +: GROUP_BITS];
    end

    assign s_data[GROUP_BITS*g +: GROUP_BITS] = s_group;
    assign h_data[GROUP_BITS*g +: GROUP_BITS] = h_group;

    // Keep the tags with the first group
    if (g == 0) begin : g_tags
      always_ff @(posedge s_clk) begin
        s_comp <= t_comp;
        s_last <= t_last;
      end

      always_ff @(posedge h_clk) begin
        h_comp <= h_source_skid ? s_comp : t_comp;
        h_last <= h_source_skid ? s_last : t_last;
      end
    end
  end

  // Whole block from the two halves
  half_t       half1_lanes;
  logic [63:0] sig;
  logic [63:0] hist;
  logic [10:0] data [64];

  assign half1_lanes = s_valid ? s_data : t_data;

  for (genvar p = 0; p < 64; p++) begin : g_position
    localparam int LANE = 4 * (p / 8) + (p % 4);
    logic [LW-1:0] word;
    assign word = ((p % 8) < 4) ? h_data[LANE*LW +: LW] : half1_lanes[LANE*LW +: LW];
    assign sig[p] = word[12];
    assign hist[p] = word[11];
    assign data[p] = word[10:0];
  end

  // Counts of positions without history, window 0 from position 0 and window 1 from position 32
  // Positions outside the band count as without history, so a run starts at Ss with a count of Ss.
  logic [63:0] plain;
  logic [2:0]  group_total [16];
  logic [1:0]  group_local [64];
  logic [4:0]  count_before [64];
  logic [5:0]  window_total [2];

  assign plain = ~hist;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_local[4*g] = 2'd0;
      group_local[4*g+1] = 2'(plain[4*g]);
      group_local[4*g+2] = 2'(plain[4*g]) + 2'(plain[4*g+1]);
      group_local[4*g+3] = 2'(plain[4*g]) + 2'(plain[4*g+1]) + 2'(plain[4*g+2]);
      group_total[g] = 3'(plain[4*g]) + 3'(plain[4*g+1]) + 3'(plain[4*g+2]) + 3'(plain[4*g+3]);
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_window
    logic [3:0] pair [4];
    logic [4:0] quad [2];
    logic [4:0] prefix [8];

    always_comb begin
      for (int q = 0; q < 4; q++) begin
        pair[q] = 4'(group_total[8*w+2*q]) + 4'(group_total[8*w+2*q+1]);
      end
      quad[0] = 5'(pair[0]) + 5'(pair[1]);
      quad[1] = 5'(pair[2]) + 5'(pair[3]);
      prefix[0] = 5'd0;
      prefix[1] = 5'(group_total[8*w]);
      prefix[2] = 5'(pair[0]);
      prefix[3] = 5'(pair[0]) + 5'(group_total[8*w+2]);
      prefix[4] = quad[0];
      prefix[5] = quad[0] + 5'(group_total[8*w+4]);
      prefix[6] = quad[0] + 5'(pair[2]);
      prefix[7] = quad[0] + 5'(pair[2]) + 5'(group_total[8*w+6]);
      for (int g = 0; g < 8; g++) begin
        for (int i = 0; i < 4; i++) begin
          count_before[32*w+4*g+i] = prefix[g] + 5'(group_local[32*w+4*g+i]);
        end
      end
    end

    assign window_total[w] = 6'(quad[0]) + 6'(quad[1]);
  end

  // Transformed block register
  // In refinement scans the magnitude bits above the refinement bit are free and carry the count.
  logic x_valid;
  logic x_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_fresh <= 1'b0;
    end else if (pass_start) begin
      x_valid <= 1'b0;
      x_fresh <= 1'b0;
    end else begin
      x_fresh <= x_load;
      if (x_load) begin
        x_valid <= 1'b1;
      end else if (block_done) begin
        x_valid <= 1'b0;
      end
    end
  end

  // Load the block register under one clock gate a group of four positions
  // A single gate over its 847 registers sat 1.3 ns ahead of them in the clock tree, and the enable
  // comes from the classifier's decision in the same cycle. A gate over 53 registers sits about
  // 0.65 ns ahead.
  localparam int BLOCK_GROUPS = 16;
  localparam int GROUP_POSITIONS = 64 / BLOCK_GROUPS;

  for (genvar g = 0; g < BLOCK_GROUPS; g++) begin : g_block_group
    logic                          x_clk;
    logic [GROUP_POSITIONS-1:0]    sig_group;
    logic [GROUP_POSITIONS-1:0]    hist_group;
    logic [GROUP_POSITIONS*11-1:0] data_group;

    pje_clock_gate u_block_gate (
      .clk     (clk),
      .enable  (x_load),
      .scan_en (scan_en),
      .gclk    (x_clk)
    );

    always_ff @(posedge x_clk) begin
      for (int i = 0; i < GROUP_POSITIONS; i++) begin
        sig_group[i] <= sig[GROUP_POSITIONS*g+i];
        hist_group[i] <= hist[GROUP_POSITIONS*g+i];
        if (cfg_refine && !cfg_dc) begin
          data_group[11*i +: 11] <= {data[GROUP_POSITIONS*g+i][10], 4'b0, count_before[GROUP_POSITIONS*g+i],
                                     data[GROUP_POSITIONS*g+i][0]};
        end else begin
          data_group[11*i +: 11] <= data[GROUP_POSITIONS*g+i];
        end
      end
    end

    assign block_sig[GROUP_POSITIONS*g +: GROUP_POSITIONS] = sig_group;
    assign block_hist[GROUP_POSITIONS*g +: GROUP_POSITIONS] = hist_group;
    assign block_data[11*GROUP_POSITIONS*g +: 11*GROUP_POSITIONS] = data_group;

    // Keep the block's tag and counts with the first group
    if (g == 0) begin : g_tags
      always_ff @(posedge x_clk) begin
        block_comp <= h_comp;
        block_last <= h_last;
        block_total0 <= window_total[0];
        block_total1 <= window_total[1];
      end
    end
  end

  assign block_valid = x_valid;
  assign block_fresh = x_fresh;

  // Pack the refinement bits of the block in order, one cycle after the block register
  // Each bit moves down by the number of positions without history below it, in stages of 1, 2,
  // 4 and so on. Taking the stages from the low bit up keeps two bits from ever meeting.
  logic [5:0]  plain_below [64];
  logic [6:0]  pack_stage [7][64];
  logic [62:0] packed_bits;

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      if (p < 32) begin
        plain_below[p] = 6'(block_data[11*p+1 +: 5]);
      end else begin
        plain_below[p] = block_total0 + 6'(block_data[11*p+1 +: 5]);
      end
      pack_stage[0][p] = block_hist[p] ? {plain_below[p], block_data[11*p]} : 7'd0;
    end
    for (int s = 0; s < 6; s++) begin
      for (int i = 0; i < 64; i++) begin
        pack_stage[s+1][i] = pack_stage[s][i][s+1] ? 7'd0 : pack_stage[s][i];
        if (i + (1 << s) < 64) begin
          if (pack_stage[s][i + (1 << s)][s+1]) begin
            pack_stage[s+1][i] = pack_stage[s+1][i] | pack_stage[s][i + (1 << s)];
          end
        end
      end
    end
    // First bit at the top, so a run of bits is right-aligned by one shift
    for (int j = 0; j < 63; j++) begin
      packed_bits[62-j] = pack_stage[6][j][0];
    end
  end

  // History bits after the last newly nonzero coefficient
  logic [63:0] last_sig;
  logic [5:0]  last_position;
  logic [5:0]  last_plain;
  logic [5:0]  tail_start;
  logic [5:0]  hist_total;

  always_comb begin
    last_position = '0;
    last_plain = '0;
    for (int p = 0; p < 64; p++) begin
      last_sig[p] = block_sig[p] & ~(|(block_sig >> (p + 1)));
    end
    for (int p = 0; p < 64; p++) begin
      last_position = last_position | ({6{last_sig[p]}} & 6'(p));
      last_plain = last_plain | ({6{last_sig[p]}} & plain_below[p]);
    end
  end

  assign tail_start = last_position - last_plain;
  assign hist_total = 6'd0 - block_total0 - block_total1;

  logic y_clk;

  pje_clock_gate u_packed_gate (
    .clk     (clk),
    .enable  (x_fresh),
    .scan_en (scan_en),
    .gclk    (y_clk)
  );

  always_ff @(posedge y_clk) begin
    block_packed <= packed_bits;
    block_tail_start <= tail_start;
    block_tail_count <= hist_total - tail_start;
  end

  // Halves arrive in order and in pairs, and an arrival always finds room
  half_order : assert property (@(posedge clk) disable iff (!rst_n)
    !arrive || pass_start || (rd_half == (remain[0] & ~cfg_dc)));
  queue_room : assert property (@(posedge clk) disable iff (!rst_n)
    !arrive || pass_start || (remain != 2'd3));
  holding_source : assert property (@(posedge clk) disable iff (!rst_n)
    !h_load || (h_from_s == h_source_skid));

endmodule
