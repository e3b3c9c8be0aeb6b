// ============================================================================
// csu_packer_aligner.sv: word rotation and residue merge of the contexts
// ============================================================================
module csu_packer_aligner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         token_valid,
  input  logic [1:0]   token_ctx,
  input  logic [4:0]   token_words,
  input  logic         token_last,
  input  logic         token_error,
  input  logic         frame_error,
  input  logic [1:0]   frame_ctx,
  input  logic [511:0] line_in,

  input  logic         context_write,
  input  logic [1:0]   context_index,
  input  logic [23:0]  context_slot,
  input  logic [3:0]   context_wave,

  output logic         emit_valid,
  output logic [511:0] emit_data,
  output logic [4:0]   emit_words,
  output logic         emit_end,
  output logic         emit_error,
  output logic [1:0]   emit_ctx,
  output logic [33:0]  emit_addr,
  output logic [3:0]   emit_wave,
  output logic [3:0]   end_emit
);

  // Assertions are armed by a reset seen in two cycles running, because a
  // random power-up state can read as a single cycle of reset. Synthesis
  // drops these registers, which only the assertions read.
  logic checks_armed = 1'b0;
  logic reset_seen   = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n && reset_seen) begin
      checks_armed <= 1'b1;
    end
  end

  // ==========================================================================
  // Input register
  // ==========================================================================
  // The token arrives with the line, one cycle after the grant. The word
  // offset for the line is picked in that cycle.
  logic         merge_valid;
  logic [1:0]   merge_ctx;
  logic [4:0]   merge_words;
  logic         merge_last;
  logic         merge_error;
  logic [511:0] merge_line;
  logic         merge_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= token_valid;
    end
  end

  // A framing error of a context's scalar beats is kept until its wave's
  // last line has passed the input register, and every line of the context
  // takes it on its way in. Only the wave's last line sets the error of its
  // done report; a context's next wave has its descriptor granted after
  // that line, so it starts clear.
  logic [3:0] frame_store;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n) begin
        frame_store[c] <= 1'b0;
      end else if (merge_valid && merge_last && (merge_ctx == 2'(c))) begin
        frame_store[c] <= 1'b0;
      end else if (frame_error && (frame_ctx == 2'(c))) begin
        frame_store[c] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    merge_ctx   <= token_ctx;
    merge_words <= token_words;
    merge_last  <= token_last;
    merge_error <= token_error || frame_store[token_ctx];
  end

  csu_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (token_valid),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_line <= line_in;
  end

  // ==========================================================================
  // Context state
  // ==========================================================================
  logic [3:0]   offset_store  [4];
  logic [9:0]   line_store    [4];
  logic [23:0]  slot_store    [4];
  logic [3:0]   wave_store    [4];
  logic [479:0] residue_store [4];

  logic         flush;
  logic [1:0]   flush_ctx;
  logic [3:0]   flush_words;
  logic         flush_error;

  logic         context_pending;
  logic [1:0]   context_target;

  logic [3:0]   offset_copy [16];
  logic [4:0]   sum;

  logic [1:0]   active_ctx;
  logic [3:0]   residue_pick;
  logic         flush_now;
  logic [479:0] residue;
  logic [479:0] residue_next;
  logic         full;
  logic         over;
  logic [3:0]   offset_next;
  logic [3:0]   offset_ahead;

  assign active_ctx = flush ? flush_ctx : merge_ctx;

  always_comb begin
    residue = '0;
    for (int c = 0; c < 4; c++) begin
      residue = residue | (residue_store[c] & {480{residue_pick[c]}});
    end
  end

  // ==========================================================================
  // Rotation by the word offset
  // ==========================================================================
  logic [31:0] rotate_stage [5][16];
  logic [14:0] emit_residue;
  logic [14:0] keep_residue;
  logic [4:0]  sum_ahead;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      rotate_stage[0][w] = merge_line[32*w +: 32];
    end
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 16; w++) begin
        if (offset_copy[w][s]) begin
          rotate_stage[s+1][w] = rotate_stage[s][(w + 16 - (1 << s)) % 16];
        end else begin
          rotate_stage[s+1][w] = rotate_stage[s][w];
        end
      end
    end
  end

  // ==========================================================================
  // Merge
  // ==========================================================================
  assign full        = sum[4];
  assign over        = full && (sum[3:0] != 4'd0);
  assign offset_next = merge_last ? 4'd0 : sum[3:0];

  // Words below the offset come from the residue, and a flush sends the
  // residue alone
  always_comb begin
    for (int w = 0; w < 15; w++) begin
      if (emit_residue[w]) begin
        emit_data[32*w +: 32] = residue[32*w +: 32];
      end else begin
        emit_data[32*w +: 32] = rotate_stage[4][w];
      end
      if (keep_residue[w]) begin
        residue_next[32*w +: 32] = residue[32*w +: 32];
      end else begin
        residue_next[32*w +: 32] = rotate_stage[4][w];
      end
    end
    emit_data[511:480] = rotate_stage[4][15];
  end

  assign emit_valid = flush || (merge_valid && (full || merge_last));
  assign emit_end   = flush || (merge_valid && merge_last && !over);
  assign emit_words = flush ? {1'b0, flush_words} : (full ? 5'd16 : sum);
  assign emit_error = flush ? flush_error : merge_error;
  assign emit_ctx   = active_ctx;
  assign emit_addr  = {slot_store[active_ctx], line_store[active_ctx]};
  assign emit_wave  = wave_store[active_ctx];

  always_comb begin
    end_emit = '0;
    if (emit_end) begin
      end_emit[active_ctx] = 1'b1;
    end
  end

  // ==========================================================================
  // Context updates
  // ==========================================================================
  generate
    for (genvar c = 0; c < 4; c++) begin : g_ctx
      logic         residue_write;
      logic         residue_clk;
      logic [479:0] residue_q;

      assign residue_write = merge_valid && (merge_ctx == 2'(c));

      csu_clock_gate u_residue_gate (
        .clk         (clk),
        .enable      (residue_write),
        .test_enable (scan_en),
        .gated_clk   (residue_clk)
      );

      always_ff @(posedge residue_clk) begin
        residue_q <= residue_next;
      end

      assign residue_store[c] = residue_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          offset_store[c] <= '0;
          line_store[c]   <= '0;
        end else begin
          if (residue_write) begin
            offset_store[c] <= offset_next;
          end
          if (emit_valid && (active_ctx == 2'(c))) begin
            if (emit_end) begin
              line_store[c] <= '0;
            end else begin
              line_store[c] <= line_store[c] + 10'd1;
            end
          end
        end
      end

      always_ff @(posedge clk) begin
        if (context_pending && (context_target == 2'(c))) begin
          slot_store[c] <= context_slot;
          wave_store[c] <= context_wave;
        end
      end
    end
  endgenerate

  // The slot address is stored in the cycle after the descriptor's grant,
  // still ahead of the descriptor line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_pending <= 1'b0;
    end else begin
      context_pending <= context_write;
    end
  end

  always_ff @(posedge clk) begin
    context_target <= context_index;
  end

  assign flush_now = merge_valid && merge_last && over;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= flush_now;
    end
  end

  // The residue of the next cycle's context, selected one-hot a cycle ahead
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      residue_pick[c] <= flush_now ? (merge_ctx == 2'(c)) : (token_ctx == 2'(c));
    end
  end

  always_ff @(posedge clk) begin
    flush_ctx   <= merge_ctx;
    flush_words <= sum[3:0];
    flush_error <= merge_error;
  end

  // ==========================================================================
  // Offset for the next input, with the bypass of a back-to-back grant
  // ==========================================================================
  assign offset_ahead = (merge_valid && (merge_ctx == token_ctx)) ? offset_next : offset_store[token_ctx];

  assign sum_ahead = {1'b0, offset_ahead} + token_words;

  // Each word of the rotator has its own copy of the offset. The sum and the
  // word selects of the merge are formed here too, so that the merge cycle
  // takes its controls straight from registers.
  always_ff @(posedge clk) begin
    sum <= sum_ahead;
    for (int w = 0; w < 16; w++) begin
      offset_copy[w] <= offset_ahead;
    end
    for (int w = 0; w < 15; w++) begin
      emit_residue[w] <= (4'(w) < offset_ahead) || flush_now;
      keep_residue[w] <= (4'(w) < offset_ahead) && !sum_ahead[4];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  flush_has_free_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    flush |-> !merge_valid);

  words_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    merge_valid |-> ((merge_words != 5'd0) && (merge_words <= 5'd16)));

endmodule
