// Symbol classifier

module pje_classify
  import pje_pkg::*;
(
  input  logic              clk,
  // The reset also switches off the checks at the end
  /* verilator lint_off SYNCASYNCNET */
  input  logic              rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic              scan_en,
  input  logic              pass_start,
  input  logic              cfg_encode,
  input  logic              cfg_dc,
  input  logic              cfg_refine,
  input  logic [5:0]        cfg_ss,
  input  logic [5:0]        cfg_se,

  input  logic              block_valid,
  input  logic              block_fresh,
  input  logic [1:0]        block_comp,
  input  logic              block_last,
  input  logic [63:0]       block_sig,
  input  logic [63:0]       block_hist,
  input  logic [64*11-1:0]  block_data,
  input  logic [5:0]        block_total0,
  input  logic [5:0]        block_total1,
  input  logic [62:0]       block_packed,
  output logic              block_done,

  output logic              block_end,
  output logic              block_tail,
  output logic              eob_take,
  output logic              drain_take,
  input  logic              eob_pending,
  input  logic              flush_due,
  input  logic [7:0]        eob_symbol,
  input  logic [13:0]       eob_bits,
  input  logic [3:0]        eob_nbits,
  input  logic              drain_active,
  input  logic [31:0]       drain_bits,
  input  logic [5:0]        drain_nbits,

  output logic              tok_valid,
  input  logic              tok_ready,
  output logic              tok_sym_en,
  output logic              tok_dc,
  output logic              tok_table,
  output logic [7:0]        tok_sym,
  output logic [31:0]       tok_bits,
  output logic [5:0]        tok_nbits,
  output logic              tok_end
);

  // Token register
  // A token is shown only while tok_ready is high, and it is then taken.
  logic token_valid;
  logic step;

  assign step = ~token_valid | tok_ready;
  assign tok_valid = token_valid & tok_ready;

  // Per-block state
  // Keep register copies in packed vectors. The sign-off RTL reader names an unpacked array by
  // flat bit with element 0 at the top, and synthesis names it by element, so identical copies
  // would be paired in reverse by the register comparison.
  logic              window;
  logic [3:0]        window_copy;
  logic              window_fresh;
  logic [31:0]       pending;
  logic [31:0]       unsent;
  logic signed [6:0] run_base;
  logic [27:0]       run_base_copy;
  logic              leftover;
  logic              bits_pending;
  logic [5:0]        event_position;
  logic [4:0]        event_count;
  logic [5:0]        sent;
  logic              finishing;
  logic              ending;
  logic [10:0]       predictor [3];

  // Window view of the block
  logic [31:0] window_sig;
  logic [31:0] window_hist;
  logic [31:0] window_after;
  logic [10:0] window_data [32];
  logic [5:0]  window_total;
  logic [63:0] sig_after;

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      sig_after[p] = |(block_sig >> p);
    end
  end

  assign window_total = ~cfg_refine ? 6'd32 : (window ? block_total1 : block_total0);

  // Select the window with a copy of the window flag for every eight positions
  // The copies keep the flag's fanout off the front of the longest path.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      window_sig[i] = window_copy[i/8] ? block_sig[32+i] : block_sig[i];
      window_hist[i] = window_copy[i/8] ? block_hist[32+i] : block_hist[i];
      window_after[i] = window_copy[i/8] ? sig_after[32+i] : sig_after[i];
      window_data[i] = window_copy[i/8] ? block_data[11*(32+i) +: 11] : block_data[11*i +: 11];
    end
  end

  // Candidates
  // A position is a candidate when it is a newly nonzero coefficient still to code, or when a
  // run of 16 zeros has built up in front of it and a ZRL is due there. Each copy of the run
  // base feeds the subtracts of eight positions, because a single register driving all 32 was
  // the start of the longest path.
  logic [31:0]       pending_now;
  logic [31:0]       unsent_now;
  logic [31:0]       zrl_allowed;
  logic [31:0]       zrl_due;
  logic [31:0]       candidate;
  logic [31:0]       lower;
  logic [31:0]       onehot;
  logic [31:0]       below;
  logic              found;
  logic [4:0]        count [32];
  logic [3:0]        run_low [32];

  assign pending_now = window_fresh ? window_sig : pending;
  assign unsent_now = window_fresh ? window_hist : unsent;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic signed [6:0] distance;
      count[i] = cfg_refine ? window_data[i][5:1] : 5'(i);
      distance = $signed({2'b00, count[i]}) - $signed(run_base_copy[7*(i/8) +: 7]);
      zrl_due[i] = ~distance[6] & (distance[5] | distance[4]);
      run_low[i] = distance[3:0];
      zrl_allowed[i] = cfg_refine & (window_hist[i] | window_sig[i]) & window_after[i];
    end
  end

  assign candidate = pending_now | (zrl_allowed & zrl_due);
  assign found = |candidate;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      lower[i] = |(candidate & ((32'd1 << i) - 32'd1));
    end
  end

  assign onehot = candidate & ~lower;
  assign below = ~(lower | candidate);

  // Select at the first candidate
  logic              pick_zrl;
  logic [3:0]        pick_run;
  logic [10:0]       pick_data;
  logic [4:0]        pick_count;
  logic [4:0]        pick_index;

  always_comb begin
    pick_zrl = 1'b0;
    pick_run = '0;
    pick_data = '0;
    pick_count = '0;
    pick_index = '0;
    for (int i = 0; i < 32; i++) begin
      pick_zrl = pick_zrl | (onehot[i] & zrl_due[i]);
      pick_run = pick_run | ({4{onehot[i]}} & run_low[i]);
      pick_data = pick_data | ({11{onehot[i]}} & window_data[i]);
      pick_count = pick_count | ({5{onehot[i]}} & count[i]);
      pick_index = pick_index | ({5{onehot[i]}} & 5'(i));
    end
  end

  // Size and appended bits of the picked coefficient
  logic [3:0]        pick_size;
  logic [9:0]        pick_amp;
  logic signed [6:0] pick_same;
  logic signed [6:0] pick_cross;
  logic              pick_room;

  always_comb begin
    pick_size = '0;
    for (int b = 0; b < 10; b++) begin
      if (pick_data[b]) begin
        pick_size = 4'(b + 1);
      end
    end
  end

  // Mask the appended bits by the set bits above them rather than by the size, which would put
  // the size encoder in front of every bit.
  always_comb begin
    for (int b = 0; b < 10; b++) begin
      pick_amp[b] = pick_data[10] ? (~pick_data[b] & (|(pick_data[9:0] >> (b + 1)))) : pick_data[b];
    end
  end

  assign pick_same = $signed({2'b00, pick_count}) + 7'sd1;
  assign pick_cross = pick_same - $signed({1'b0, window_total});
  assign pick_room = ({2'b00, pick_count} + 7'd17) <= {1'b0, window_total};

  // Event outcome
  logic        more;
  logic        window_done;
  logic        last_window;
  logic        bits_needed;
  logic [31:0] unsent_after;

  assign more = pick_zrl | (|(pending_now & ~onehot)) | ((|(zrl_allowed & lower)) & pick_room);
  assign window_done = ~found | ~more;
  // Window 1 holds no candidate without a newly nonzero coefficient, since a ZRL needs one after it
  assign last_window = window | ~cfg_se[5] | ~(|block_sig[63:32]);
  assign bits_needed = cfg_refine & cfg_encode & (leftover | (|(unsent_now & below)));
  assign unsent_after = unsent_now & ~below;

  // Correction bits after a symbol, up to 32 a token, from the packed bits of the block
  // The history bits before the event position are those not yet sent, up to its history count.
  logic [5:0]  event_hist;
  logic [5:0]  chunk_left;
  logic        chunk_limited;
  logic [5:0]  chunk_end;
  logic [5:0]  chunk_nbits;
  logic [62:0] chunk_shifted;
  logic [31:0] chunk_bits;

  assign event_hist = event_position - 6'(event_count) - (event_position[5] ? block_total0 : 6'd0);
  assign chunk_left = event_hist - sent;
  assign chunk_limited = chunk_left > 6'd32;
  assign chunk_end = chunk_limited ? (sent + 6'd32) : event_hist;
  assign chunk_nbits = chunk_end - sent;
  assign chunk_shifted = block_packed >> ~chunk_end;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      chunk_bits[i] = chunk_shifted[i] & (6'(i) < chunk_nbits);
    end
  end

  // DC difference
  logic [10:0] dc_predictor;
  logic [11:0] dc_diff;
  logic [11:0] dc_diff_less;
  logic [10:0] dc_magnitude;
  logic [3:0]  dc_size;
  logic [10:0] dc_bits;

  assign dc_predictor = (block_comp == 2'd0) ? predictor[0] : ((block_comp == 2'd1) ? predictor[1] : predictor[2]);
  logic [10:0] dc_value;

  assign dc_value = block_data[10:0];
  assign dc_diff = {dc_value[10], dc_value} - {dc_predictor[10], dc_predictor};
  assign dc_diff_less = {dc_value[10], dc_value} + ~{dc_predictor[10], dc_predictor};
  assign dc_magnitude = dc_diff[11] ? ~dc_diff_less[10:0] : dc_diff[10:0];

  always_comb begin
    dc_size = '0;
    for (int b = 0; b < 11; b++) begin
      if (dc_magnitude[b]) begin
        dc_size = 4'(b + 1);
      end
    end
    for (int b = 0; b < 11; b++) begin
      dc_bits[b] = (dc_diff[11] ? dc_diff_less[b] : dc_diff[b]) & (4'(b) < dc_size);
    end
  end

  // Next token and next state
  logic              emit;
  logic              pick_emit;
  logic              next_sym_en;
  logic              next_dc;
  logic              next_end;
  logic [7:0]        next_sym;
  logic [31:0]       next_bits;
  logic [5:0]        next_nbits;
  logic              take_eob;
  logic              take_drain;
  logic              finish;
  logic              predict;
  logic              window_next;
  logic              window_fresh_next;
  logic [31:0]       pending_next;
  logic [31:0]       unsent_next;
  logic signed [6:0] run_base_next;
  logic              leftover_next;
  logic              bits_pending_next;
  logic [5:0]        event_position_next;
  logic [4:0]        event_count_next;
  logic [5:0]        sent_next;
  logic              finishing_next;
  logic              ending_next;

  always_comb begin
    emit = 1'b0;
    pick_emit = 1'b0;
    next_sym_en = 1'b0;
    next_dc = 1'b0;
    next_end = 1'b0;
    next_sym = '0;
    next_bits = '0;
    next_nbits = '0;
    take_eob = 1'b0;
    take_drain = 1'b0;
    finish = 1'b0;
    predict = 1'b0;
    window_next = window;
    window_fresh_next = window_fresh;
    pending_next = pending;
    unsent_next = unsent;
    run_base_next = run_base;
    leftover_next = leftover;
    bits_pending_next = bits_pending;
    event_position_next = event_position;
    event_count_next = event_count;
    sent_next = sent;
    finishing_next = finishing;
    ending_next = ending;

    if (drain_active) begin
      // Correction bits of the EOB run
      emit = 1'b1;
      next_bits = drain_bits;
      next_nbits = drain_nbits;
      take_drain = 1'b1;
    end else if (bits_pending) begin
      // Correction bits after a symbol
      emit = 1'b1;
      next_bits = chunk_bits;
      next_nbits = chunk_nbits;
      sent_next = chunk_end;
      if (!chunk_limited) begin
        bits_pending_next = 1'b0;
        finish = finishing;
      end
    end else if (flush_due || (ending && eob_pending)) begin
      // EOB run at its limit, or at the end of the pass
      emit = 1'b1;
      next_sym_en = 1'b1;
      next_sym = eob_symbol;
      next_bits = 32'(eob_bits);
      next_nbits = 6'(eob_nbits);
      take_eob = 1'b1;
    end else if (ending) begin
      emit = 1'b1;
      next_end = 1'b1;
      ending_next = 1'b0;
    end else if (block_valid && cfg_dc) begin
      // One DC symbol, or one refinement bit, a block
      finish = 1'b1;
      if (!cfg_refine) begin
        emit = 1'b1;
        next_sym_en = 1'b1;
        next_dc = 1'b1;
        next_sym = 8'(dc_size);
        next_bits = 32'(dc_bits);
        next_nbits = 6'(dc_size);
        predict = 1'b1;
      end else if (cfg_encode) begin
        emit = 1'b1;
        next_bits = 32'(dc_value[0]);
        next_nbits = 6'd1;
      end
    end else if (block_valid) begin
      if (found && eob_pending) begin
        // The run ends ahead of the next symbol
        emit = 1'b1;
        next_sym_en = 1'b1;
        next_sym = eob_symbol;
        next_bits = 32'(eob_bits);
        next_nbits = 6'(eob_nbits);
        take_eob = 1'b1;
      end else begin
        window_fresh_next = 1'b0;
        pending_next = pending_now;
        unsent_next = unsent_now;
        if (found) begin
          emit = 1'b1;
          next_sym_en = 1'b1;
          unsent_next = unsent_after;
          leftover_next = 1'b0;
          if (pick_zrl) begin
            next_sym = 8'hF0;
            run_base_next = run_base + 7'sd16;
          end else begin
            pending_next = pending_now & ~onehot;
            run_base_next = pick_same;
            pick_emit = 1'b1;
          end
          if (bits_needed) begin
            bits_pending_next = 1'b1;
            event_position_next = {window, pick_index};
            event_count_next = pick_count;
          end
        end
        if (window_done) begin
          if (!last_window) begin
            window_next = 1'b1;
            window_fresh_next = 1'b1;
            run_base_next = found ? pick_cross : (run_base - $signed({1'b0, window_total}));
            leftover_next = |unsent_next;
          end else if (found && bits_needed) begin
            finishing_next = 1'b1;
          end else if (!cfg_refine || !block_fresh) begin
            finish = 1'b1;
          end
        end
      end
    end

    if (finish) begin
      window_next = 1'b0;
      window_fresh_next = 1'b1;
      run_base_next = $signed({1'b0, cfg_ss});
      leftover_next = 1'b0;
      sent_next = '0;
      finishing_next = 1'b0;
      ending_next = block_last;
    end
  end

  assign block_done = step & finish;
  assign block_end = step & finish & ~cfg_dc;
  assign block_tail = ~block_sig[cfg_se];
  assign eob_take = step & take_eob;
  assign drain_take = step & take_drain;

  // State registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      tok_sym_en <= 1'b0;
      tok_dc <= 1'b0;
      tok_end <= 1'b0;
      window <= 1'b0;
      window_copy <= '0;
      window_fresh <= 1'b1;
      pending <= '0;
      unsent <= '0;
      run_base <= '0;
      run_base_copy <= '0;
      leftover <= 1'b0;
      bits_pending <= 1'b0;
      event_position <= '0;
      event_count <= '0;
      sent <= '0;
      finishing <= 1'b0;
      ending <= 1'b0;
      predictor[0] <= '0;
      predictor[1] <= '0;
      predictor[2] <= '0;
    end else if (pass_start) begin
      token_valid <= 1'b0;
      tok_sym_en <= 1'b0;
      tok_dc <= 1'b0;
      tok_end <= 1'b0;
      window <= 1'b0;
      window_copy <= '0;
      window_fresh <= 1'b1;
      run_base <= $signed({1'b0, cfg_ss});
      run_base_copy <= {4{1'b0, cfg_ss}};
      leftover <= 1'b0;
      bits_pending <= 1'b0;
      sent <= '0;
      finishing <= 1'b0;
      ending <= 1'b0;
      predictor[0] <= '0;
      predictor[1] <= '0;
      predictor[2] <= '0;
    end else if (step) begin
      token_valid <= emit;
      tok_sym_en <= next_sym_en;
      tok_dc <= next_dc;
      tok_end <= next_end;
      window <= window_next;
      window_copy <= {4{window_next}};
      window_fresh <= window_fresh_next;
      pending <= pending_next;
      unsent <= unsent_next;
      run_base <= run_base_next;
      run_base_copy <= {4{run_base_next}};
      leftover <= leftover_next;
      bits_pending <= bits_pending_next;
      event_position <= event_position_next;
      event_count <= event_count_next;
      sent <= sent_next;
      finishing <= finishing_next;
      ending <= ending_next;
      if (predict) begin
        case (block_comp)
          2'd0:    predictor[0] <= dc_value;
          2'd1:    predictor[1] <= dc_value;
          default: predictor[2] <= dc_value;
        endcase
      end
    end
  end

  // Token data, clock-gated
  logic token_load;
  logic token_clk;

  assign token_load = step & emit;

  pje_clock_gate u_token_gate (
    .clk     (clk),
    .enable  (token_load),
    .scan_en (scan_en),
    .gclk    (token_clk)
  );

  // Merge the picked symbol last
  // The picked coefficient is the latest input of the token, so it enters after the other sources
  // through one select instead of the whole priority chain.
  logic [7:0]  token_sym;
  logic [31:0] token_bits;
  logic [5:0]  token_nbits;

  assign token_sym = pick_emit ? {pick_run, (cfg_refine ? 4'd1 : pick_size)} : next_sym;
  assign token_bits = pick_emit ? (cfg_refine ? 32'(~pick_data[10]) : 32'(pick_amp)) : next_bits;
  assign token_nbits = pick_emit ? (cfg_refine ? 6'd1 : 6'(pick_size)) : next_nbits;

  always_ff @(posedge token_clk) begin
    tok_table <= block_comp != 2'd0;
    tok_sym <= token_sym;
    tok_bits <= token_bits;
    tok_nbits <= token_nbits;
  end

  // Invariants
  chunk_nonempty : assert property (@(posedge clk) disable iff (!rst_n)
    !bits_pending || drain_active || (chunk_nbits != 6'd0 && chunk_nbits <= 6'd32));
  one_block_end : assert property (@(posedge clk) disable iff (!rst_n)
    !(block_end && eob_take));
  symbol_width : assert property (@(posedge clk) disable iff (!rst_n)
    !(token_valid && tok_sym_en) || (tok_nbits <= 6'd16));

endmodule
