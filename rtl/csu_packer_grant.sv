// ============================================================================
// csu_packer_grant.sv: one grant per cycle to a header beat or slice line
// ============================================================================
module csu_packer_grant (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [7:0] slice_available,
  input  logic [4:0] slice_words [4],
  input  logic [3:0] slice_last,
  input  logic [3:0] slice_error,
  output logic [3:0] claim,

  input  logic       beat_valid,
  input  logic [1:0] beat_ctx,
  input  logic       beat_descriptor,
  input  logic [4:0] beat_words,
  input  logic       beat_final,
  output logic       beat_grant,

  input  logic       staging_ok,
  input  logic       queue_ok,
  input  logic [3:0] end_emit,
  input  logic [3:0] discard_release,

  output logic       token_valid,
  output logic [1:0] token_ctx,
  output logic [4:0] token_words,
  output logic       token_last,
  output logic       token_error,

  output logic [3:0] ctx_release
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

  typedef enum logic [1:0] {
    CTX_IDLE,
    CTX_HEADER,
    CTX_BODY,
    CTX_END
  } ctx_state_t;

  ctx_state_t ctx_state [4];
  logic [3:0] block_line [4];
  logic [3:0] word_offset [4];
  logic [1:0] owner;
  logic       owner_valid;
  logic       bubble;

  logic [3:0] slice_ok;
  logic       header_ok;
  logic       go;
  logic       stay;
  logic [1:0] rotate_pick;
  logic       rotate_found;
  logic [1:0] pick;
  logic       slice_grant;
  logic       run_end;
  logic [3:0] spills;
  logic       flush_next;

  // ==========================================================================
  // Requests
  // ==========================================================================
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slice_ok[k] = (ctx_state[k] == CTX_BODY) && (slice_available[2*k +: 2] != 2'd0);
    end
  end

  assign header_ok = beat_valid && (!beat_descriptor || (ctx_state[beat_ctx] == CTX_IDLE));

  // The cycle after a last line that spills into a second line stays free
  // for the aligner's flush
  assign go = !bubble && staging_ok && queue_ok;

  // ==========================================================================
  // Pick: header beats first, then the running context, then round robin
  // ==========================================================================
  assign stay = owner_valid && slice_ok[owner];

  always_comb begin
    rotate_pick  = owner;
    rotate_found = 1'b0;
    for (int step = 3; step >= 0; step--) begin
      if (slice_ok[2'(owner + 2'(step) + 2'd1)]) begin
        rotate_pick  = 2'(owner + 2'(step) + 2'd1);
        rotate_found = 1'b1;
      end
    end
  end

  assign pick        = stay ? owner : rotate_pick;
  assign beat_grant  = go && header_ok;
  assign slice_grant = go && !header_ok && rotate_found;
  assign run_end     = slice_last[pick] || (block_line[pick] == 4'd15);

  // A last line that spills past the line end, computed for every context
  // ahead of the pick
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      spills[k] = slice_last[k] && (({1'b0, word_offset[k]} + slice_words[k]) > 5'd16);
    end
  end

  assign flush_next = (claim & spills) != 4'd0;

  always_comb begin
    claim = '0;
    if (slice_grant) begin
      claim[pick] = 1'b1;
    end
  end

  // ==========================================================================
  // Run and context state
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner       <= '0;
      owner_valid <= 1'b0;
      bubble      <= 1'b0;
    end else begin
      bubble <= slice_grant && flush_next;
      if (slice_grant) begin
        owner       <= pick;
        owner_valid <= !run_end;
      end
    end
  end

  // Each context's line index within its 1 KB block, so that runs end on a
  // block boundary, and its word offset, which tells a flush ahead
  generate
    for (genvar k = 0; k < 4; k++) begin : g_ctx
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          ctx_state[k]   <= CTX_IDLE;
          block_line[k]  <= '0;
          word_offset[k] <= '0;
        end else if (beat_grant && (beat_ctx == 2'(k))) begin
          if (beat_final) begin
            ctx_state[k] <= CTX_BODY;
          end else begin
            ctx_state[k] <= CTX_HEADER;
          end
          if (beat_descriptor) begin
            block_line[k]  <= 4'd1;
            word_offset[k] <= '0;
          end else begin
            word_offset[k] <= word_offset[k] + beat_words[3:0];
            if (beat_words == 5'd16) begin
              block_line[k] <= block_line[k] + 4'd1;
            end
          end
        end else if (claim[k]) begin
          block_line[k]  <= block_line[k] + 4'd1;
          word_offset[k] <= word_offset[k] + slice_words[k][3:0];
          if (slice_last[k]) begin
            ctx_state[k] <= CTX_END;
          end
        end else if (end_emit[k]) begin
          ctx_state[k] <= CTX_IDLE;
        end
      end

      end_after_last_line: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
        end_emit[k] |-> (ctx_state[k] == CTX_END));
    end
  endgenerate

  // ==========================================================================
  // Token, one cycle after the decision
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= beat_grant || slice_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_grant) begin
      token_ctx   <= beat_ctx;
      token_words <= beat_words;
      token_last  <= 1'b0;
      token_error <= 1'b0;
    end else begin
      token_ctx   <= pick;
      token_words <= slice_words[pick];
      token_last  <= slice_last[pick];
      token_error <= slice_error[pick];
    end
  end

  // ==========================================================================
  // Context release
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_release <= '0;
    end else begin
      ctx_release <= end_emit | discard_release;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  discard_idle_context: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    ((discard_release & end_emit) == 4'd0));

endmodule
