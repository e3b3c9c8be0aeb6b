// ============================================================================
// csu_packer_header.sv: descriptor queue, scalar beats and header engine
// ============================================================================
module csu_packer_header (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         hd_valid,
  input  logic [1:0]   hd_simd,
  input  logic [3:0]   hd_wave,
  input  logic [7:0]   hd_mask_index,
  input  logic [7:0]   hd_sgpr_count,
  input  logic [47:0]  hd_pc,
  input  logic [31:0]  hd_exec,
  input  logic [23:0]  hd_save_base,
  input  logic         hd_disabled,

  input  logic         sg_valid,
  input  logic [511:0] sg_data,
  input  logic         sg_last,
  output logic         sg_ready,

  output logic         beat_valid,
  output logic [1:0]   beat_ctx,
  output logic         beat_descriptor,
  output logic [4:0]   beat_words,
  output logic         beat_final,
  input  logic         beat_grant,

  output logic         context_write,
  output logic [23:0]  context_slot,
  output logic [3:0]   context_wave,

  output logic [511:0] header_line,

  output logic         discard_done,
  output logic [1:0]   discard_simd,
  output logic [3:0]   discard_wave,

  output logic         frame_error,
  output logic [1:0]   frame_ctx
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

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_ADDRESS,
    ENGINE_DESCRIPTOR,
    ENGINE_BEATS,
    ENGINE_DISCARD
  } engine_state_t;

  // ==========================================================================
  // Descriptor queue, written straight from the port
  // ==========================================================================
  logic [1:0]  desc_simd      [4];
  logic [3:0]  desc_wave      [4];
  logic [7:0]  desc_mask      [4];
  logic [7:0]  desc_count     [4];
  logic [47:0] desc_pc        [4];
  logic [31:0] desc_exec      [4];
  logic [23:0] desc_base      [4];
  logic        desc_disabled  [4];
  logic [3:0]  desc_valid;
  logic [1:0]  desc_head;
  logic [2:0]  desc_used;
  logic [1:0]  desc_tail;
  logic [3:0]  desc_write;
  logic [3:0]  desc_release;
  logic [1:0]  release_count;

  always_comb begin
    desc_used = '0;
    for (int i = 0; i < 4; i++) begin
      desc_used = desc_used + 3'(desc_valid[i]);
    end
  end

  assign desc_tail = desc_head + desc_used[1:0];

  generate
    for (genvar i = 0; i < 4; i++) begin : g_desc
      logic        desc_clk;
      logic [1:0]  simd_q;
      logic [3:0]  wave_q;
      logic [7:0]  mask_q;
      logic [7:0]  count_q;
      logic [47:0] pc_q;
      logic [31:0] exec_q;
      logic [23:0] base_q;
      logic        disabled_q;

      // The free slot at the tail samples the port every cycle
      assign desc_write[i] = (desc_tail == 2'(i)) && !desc_valid[i];

      csu_clock_gate u_gate (
        .clk         (clk),
        .enable      (desc_write[i]),
        .test_enable (scan_en),
        .gated_clk   (desc_clk)
      );

      always_ff @(posedge desc_clk) begin
        simd_q     <= hd_simd;
        wave_q     <= hd_wave;
        mask_q     <= hd_mask_index;
        count_q    <= hd_sgpr_count;
        pc_q       <= hd_pc;
        exec_q     <= hd_exec;
        base_q     <= hd_save_base;
        disabled_q <= hd_disabled;
      end

      assign desc_simd[i]     = simd_q;
      assign desc_wave[i]     = wave_q;
      assign desc_mask[i]     = mask_q;
      assign desc_count[i]    = count_q;
      assign desc_pc[i]       = pc_q;
      assign desc_exec[i]     = exec_q;
      assign desc_base[i]     = base_q;
      assign desc_disabled[i] = disabled_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          desc_valid[i] <= 1'b0;
        end else if (desc_write[i]) begin
          desc_valid[i] <= hd_valid;
        end else if (desc_release[i]) begin
          desc_valid[i] <= 1'b0;
        end
      end
    end
  endgenerate

  // Slots are released in order, up to two in one cycle
  assign release_count = 2'(desc_release[0]) + 2'(desc_release[1]) + 2'(desc_release[2]) + 2'(desc_release[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_head <= '0;
    end else begin
      desc_head <= desc_head + release_count;
    end
  end

  // ==========================================================================
  // Engine
  // ==========================================================================
  engine_state_t state;
  logic [1:0]    engine_slot;
  logic [1:0]    cur_simd;
  logic [3:0]    cur_wave;
  logic [23:0]   cur_base;
  logic [6:0]    slot_low;
  logic [17:0]   slot_high;
  logic [3:0]    beats_left;
  logic [3:0]    tail_words;

  logic          scalar_claim;
  logic          drop_claim;
  logic [1:0]    scalar_available;
  logic          scalar_popped;
  logic          popped_last;
  logic          start;
  logic          finish;
  logic [3:0]    start_beats;
  logic          line_pipe;
  logic [1:0]    line_slot;

  assign start       = (state == ENGINE_IDLE) && desc_valid[engine_slot];
  assign start_beats = desc_count[engine_slot][7:4] + 4'(desc_count[engine_slot][3:0] != 4'd0);

  // Beat offered to the grant
  always_comb begin
    beat_valid      = 1'b0;
    beat_descriptor = 1'b0;
    beat_words      = 5'd16;
    beat_final      = 1'b0;
    if (state == ENGINE_DESCRIPTOR) begin
      beat_valid      = 1'b1;
      beat_descriptor = 1'b1;
      beat_final      = (beats_left == 4'd0);
    end else if (state == ENGINE_BEATS) begin
      beat_valid = (scalar_available != 2'd0);
      beat_final = (beats_left == 4'd1);
      if (beat_final && (tail_words != 4'd0)) begin
        beat_words = {1'b0, tail_words};
      end
    end
  end

  assign beat_ctx      = cur_simd;
  assign context_write = beat_grant && (state == ENGINE_DESCRIPTOR);
  assign context_slot  = slot_low[6] ? {slot_high, slot_low[5:0]} : {cur_base[23:6], slot_low[5:0]};
  assign context_wave  = cur_wave;

  // Disabled waves: beats are taken and dropped, then the wave is done
  assign drop_claim   = (state == ENGINE_DISCARD) && (beats_left != 4'd0) && (scalar_available != 2'd0);
  assign discard_done = (state == ENGINE_DISCARD) && (beats_left == 4'd0);
  assign discard_simd = cur_simd;
  assign discard_wave = cur_wave;
  assign scalar_claim = (beat_grant && (state == ENGINE_BEATS)) || drop_claim;
  assign finish       = (beat_grant && beat_final) || discard_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= ENGINE_IDLE;
      engine_slot <= '0;
      beats_left  <= '0;
    end else begin
      if (state == ENGINE_IDLE) begin
        beats_left <= start_beats;
      end
      if (start) begin
        if (desc_disabled[engine_slot]) begin
          state <= ENGINE_DISCARD;
        end else begin
          state <= ENGINE_ADDRESS;
        end
      end else if (state == ENGINE_ADDRESS) begin
        state <= ENGINE_DESCRIPTOR;
      end else if (finish) begin
        state       <= ENGINE_IDLE;
        engine_slot <= engine_slot + 2'd1;
      end else if (context_write) begin
        state <= ENGINE_BEATS;
      end else if (scalar_claim) begin
        beats_left <= beats_left - 4'd1;
      end
    end
  end

  // The current descriptor's fields follow its slot while the engine is idle
  logic cur_clk;

  csu_clock_gate u_cur_gate (
    .clk         (clk),
    .enable      (state == ENGINE_IDLE),
    .test_enable (scan_en),
    .gated_clk   (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_simd   <= desc_simd[engine_slot];
    cur_wave   <= desc_wave[engine_slot];
    cur_base   <= desc_base[engine_slot];
    tail_words <= desc_count[engine_slot][3:0];
  end

  // Slot address bits 39:16, the base plus SIMD and wave. The low bits and
  // the incremented high bits are registered in the address cycle, so the
  // descriptor's grant needs only a select. The aligner stores the result in
  // the cycle after the grant.
  always_ff @(posedge clk) begin
    slot_low  <= {1'b0, cur_base[5:0]} + {1'b0, cur_simd, cur_wave};
    slot_high <= cur_base[23:6] + 18'd1;
  end

  // ==========================================================================
  // Descriptor line, built from its slot in the cycle after the grant
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_pipe <= 1'b0;
    end else begin
      line_pipe <= context_write;
    end
  end

  always_ff @(posedge clk) begin
    line_slot <= engine_slot;
  end

  logic [511:0] desc_line;

  always_comb begin
    desc_line = '0;
    for (int i = 0; i < 4; i++) begin
      if (line_pipe && (line_slot == 2'(i))) begin
        desc_line[31:0]    = desc_line[31:0] | csu_pkg::FORMAT_VERSION;
        desc_line[63:32]   = desc_line[63:32] | {30'd0, desc_simd[i]};
        desc_line[95:64]   = desc_line[95:64] | {28'd0, desc_wave[i]};
        desc_line[127:96]  = desc_line[127:96] | {24'd0, desc_mask[i]};
        desc_line[159:128] = desc_line[159:128] | {24'd0, desc_count[i]};
        desc_line[191:160] = desc_line[191:160] | desc_pc[i][31:0];
        desc_line[223:192] = desc_line[223:192] | {16'd0, desc_pc[i][47:32]};
        desc_line[255:224] = desc_line[255:224] | desc_exec[i];
      end
    end
  end

  always_comb begin
    desc_release = '0;
    if (line_pipe) begin
      desc_release[line_slot] = 1'b1;
    end
    if (discard_done) begin
      desc_release[engine_slot] = 1'b1;
    end
  end

  // ==========================================================================
  // Scalar beats
  // ==========================================================================
  // verilator lint_off PINCONNECTEMPTY
  csu_packer_entry #(
    .TAG_BITS (1)
  ) u_scalar (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (sg_valid),
    .in_data    (sg_data),
    .in_tag     (sg_last),
    .in_ready   (sg_ready),
    .claim      (scalar_claim),
    .claim_drop (drop_claim),
    .available  (scalar_available),
    .next_tag   (),
    .popped     (scalar_popped),
    .popped_tag (popped_last),
    .chain_in   (desc_line),
    .chain_out  (header_line)
  );
  // verilator lint_on PINCONNECTEMPTY

  // ==========================================================================
  // Framing check
  // ==========================================================================
  // A wave takes its beats by its count alone. In the cycle after an enabled
  // wave takes a beat, the beat's last flag is compared with its place: the
  // engine is back in idle exactly when the beat was the wave's final one.
  // The context is the wave's SIMD, which the engine keeps until this cycle
  // ends. Beats dropped for a disabled wave are not compared, as that wave
  // is reported with an error in any case.
  assign frame_error = scalar_popped && (popped_last != (state == ENGINE_IDLE));
  assign frame_ctx   = cur_simd;

  // ==========================================================================
  // Checks
  // ==========================================================================
  descriptor_slot_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    hd_valid |-> !desc_valid[desc_tail]);

  release_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (release_count != 2'd0) |-> desc_release[desc_head]);

endmodule
