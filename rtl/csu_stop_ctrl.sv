// ============================================================================
// csu_stop_ctrl.sv: sequencer stop, descriptor and done reports
// ============================================================================
module csu_stop_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Sequencer
  input  logic        seq_stop_valid,
  input  logic [1:0]  seq_stop_simd,
  input  logic [3:0]  seq_stop_wave,
  input  logic [47:0] seq_stop_pc,
  input  logic [31:0] seq_stop_exec,
  input  logic [7:0]  seq_stop_mask_index,
  input  logic [7:0]  seq_stop_sgpr_count,
  output logic [3:0]  seq_stop_ready,
  output logic        seq_stop_ack,
  output logic        seq_done_valid,
  output logic [1:0]  seq_done_simd,
  output logic [3:0]  seq_done_wave,
  output logic        seq_done_error,

  // Configuration copy
  input  logic        copy_valid,
  input  logic [23:0] copy_save_base,
  input  logic [4:0]  copy_enable,

  // Schedulers
  input  logic [3:0]  sched_idle,
  input  logic [3:0]  credit_ok,

  // Packer
  input  logic [3:0]  ctx_release,
  input  logic        dn_valid,
  input  logic [1:0]  dn_simd,
  input  logic [3:0]  dn_wave,
  input  logic        dn_error,
  output logic        hd_valid,
  output logic [1:0]  hd_simd,
  output logic [3:0]  hd_wave,
  output logic [7:0]  hd_mask_index,
  output logic [7:0]  hd_sgpr_count,
  output logic [47:0] hd_pc,
  output logic [31:0] hd_exec,
  output logic [23:0] hd_save_base,
  output logic        hd_disabled,

  // Status
  output logic [3:0]  busy,
  output logic        done_event,
  output logic        wave_error_event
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
  // Stop capture
  // ==========================================================================

  logic       stop_valid;
  logic       stop_clk;
  logic       ack_next;
  logic [3:0] ctx_busy;
  logic [3:0] ctx_busy_next;
  logic [3:0] ready_next;
  logic       disabled;
  logic       config_clk;

  // The sequencer holds a stop until its acknowledge, so these registers still
  // hold the accepted stop in the cycle after it, where they are the
  // descriptor. The stop seen in the acknowledge cycle is not a new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_valid <= 1'b0;
    end else begin
      stop_valid <= seq_stop_valid & ~seq_stop_ack;
    end
  end

  csu_clock_gate u_stop_gate (
    .clk         (clk),
    .enable      (seq_stop_valid),
    .test_enable (scan_en),
    .gated_clk   (stop_clk)
  );

  always_ff @(posedge stop_clk) begin
    hd_simd       <= seq_stop_simd;
    hd_wave       <= seq_stop_wave;
    hd_pc         <= seq_stop_pc;
    hd_exec       <= seq_stop_exec;
    hd_mask_index <= seq_stop_mask_index;
    hd_sgpr_count <= seq_stop_sgpr_count;
  end

  // ==========================================================================
  // Acknowledge and readiness
  // ==========================================================================

  assign ack_next = stop_valid & seq_stop_ready[hd_simd] & ~seq_stop_ack;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      ctx_busy_next[s] = (ack_next && hd_simd == 2'(s)) | (ctx_busy[s] & ~ctx_release[s]);
      ready_next[s]    = copy_valid & sched_idle[s] & credit_ok[s] & ~ctx_busy_next[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_stop_ack   <= 1'b0;
      seq_stop_ready <= '0;
      ctx_busy       <= '0;
    end else begin
      seq_stop_ack   <= ack_next;
      seq_stop_ready <= ready_next;
      ctx_busy       <= ctx_busy_next;
    end
  end

  // ==========================================================================
  // Descriptor
  // ==========================================================================

  assign disabled = ~copy_enable[0] | ~copy_enable[3'd1 + 3'(hd_simd)];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hd_valid <= 1'b0;
    end else begin
      hd_valid <= seq_stop_ack;
    end
  end

  csu_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (seq_stop_ack),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    hd_save_base <= copy_save_base;
    hd_disabled  <= disabled;
  end

  // ==========================================================================
  // Done reports
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_done_valid <= 1'b0;
      seq_done_simd  <= '0;
      seq_done_wave  <= '0;
      seq_done_error <= 1'b0;
    end else begin
      seq_done_valid <= dn_valid;
      seq_done_simd  <= dn_simd;
      seq_done_wave  <= dn_wave;
      seq_done_error <= dn_error;
    end
  end

  assign done_event       = seq_done_valid;
  assign wave_error_event = seq_done_valid & seq_done_error;

  // ==========================================================================
  // Waves between stop and done
  // ==========================================================================

  // A SIMD can hold a second wave while the first one's lines are still being
  // written, so busy is kept as a count per SIMD.
  logic [3:0][7:0] wave_count;
  logic [3:0][7:0] wave_count_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      wave_count_next[s] = wave_count[s]
                         + 8'(seq_stop_ack && hd_simd == 2'(s))
                         - 8'(seq_done_valid && seq_done_simd == 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wave_count <= '0;
      busy       <= '0;
    end else begin
      wave_count <= wave_count_next;
      for (int s = 0; s < 4; s++) begin
        busy[s] <= wave_count_next[s] != 8'd0;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  ack_single_cycle: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) seq_stop_ack |=> !seq_stop_ack
  );

  ack_not_ready: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) seq_stop_ack |-> !seq_stop_ready[hd_simd]
  );

  for (genvar s = 0; s < 4; s++) begin : g_count_check
    wave_count_no_wrap: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      !(seq_done_valid && seq_done_simd == 2'(s) && wave_count[s] == 8'd0)
    );
  end

endmodule
