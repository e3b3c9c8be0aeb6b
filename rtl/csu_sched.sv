// ============================================================================
// csu_sched.sv: register-file read scheduler of one SIMD
// ============================================================================
module csu_sched
  import csu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [3:0]   start_wave,
  input  logic         load_cache,
  input  logic [15:0]  load_group,
  input  logic [255:0] cache_mask,
  input  logic         load_fill,
  input  logic [15:0]  fill_group,
  input  logic [255:0] fill_mask,
  input  logic         fill_error,
  input  logic         credit_return,

  output logic         idle,
  output logic         credit_ok,
  output logic         req_read,
  output logic         req_end,
  output logic [3:0]   req_wave,
  output logic [7:0]   req_index,
  output logic         req_half,
  output logic         req_error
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
  // State
  // ==========================================================================

  typedef enum logic [1:0] {
    S_IDLE   = 2'd0,
    S_WAIT   = 2'd1,
    S_FIRST  = 2'd2,
    S_SECOND = 2'd3
  } state_t;

  state_t       state;
  state_t       state_next;
  logic [3:0]   credits;
  logic [3:0]   credits_next;
  logic         has_credit;
  logic         issue;
  logic         finish;
  logic         fill_failed;

  logic [255:0] live;
  logic [255:0] live_next;
  logic [255:0] clear;
  logic         live_enable;
  logic         live_clk;

  logic [15:0]  group_live;
  logic [15:0]  next_group;
  logic [3:0]   next_group_index;
  logic [15:0]  first_group;
  logic [15:0]  group_bits;
  logic [3:0]   group_index;
  logic [3:0]   bit_index;
  logic [15:0]  pick_bit;
  logic         pick_any;
  logic [15:0]  taken_group;
  logic [15:0]  taken_bit;

  assign has_credit = credits != 4'd0;

  always_comb begin
    state_next = state;
    issue      = 1'b0;
    finish     = 1'b0;
    case (state)
      S_IDLE: begin
        if (start) begin
          state_next = S_WAIT;
        end
      end
      S_WAIT: begin
        if (load_cache || load_fill) begin
          state_next = S_FIRST;
        end
      end
      S_FIRST: begin
        if (!pick_any) begin
          finish     = 1'b1;
          state_next = S_IDLE;
        end else if (has_credit) begin
          issue      = 1'b1;
          state_next = S_SECOND;
        end
      end
      S_SECOND: begin
        if (has_credit) begin
          issue      = 1'b1;
          state_next = S_FIRST;
        end
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign idle = state == S_IDLE;

  // ==========================================================================
  // Credits of the slice input slots
  // ==========================================================================

  assign credits_next = credits - 4'(issue) + 4'(credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits   <= 4'(SLICE_CREDITS);
      credit_ok <= 1'b1;
    end else begin
      credits   <= credits_next;
      credit_ok <= credits_next >= 4'd2;
    end
  end

  // ==========================================================================
  // Live mask, pick and clear
  // ==========================================================================

  // The pick is split over the two cycles of a register. The first live
  // group is found from the next mask whenever the mask is written, and the
  // first bit of that group is found in the half 0 cycle. The pick is cleared
  // in the half 1 cycle from registered one-hot vectors.
  // load_group and fill_group hold sixteen copies of load_cache and
  // load_fill, one per group of 16 bits
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      if (load_group[g]) begin
        live_next[16*g +: 16] = cache_mask[16*g +: 16];
      end else if (fill_group[g]) begin
        live_next[16*g +: 16] = fill_mask[16*g +: 16];
      end else begin
        live_next[16*g +: 16] = live[16*g +: 16] & ~clear[16*g +: 16];
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_live[g] = |live_next[16*g +: 16];
    end
  end

  csu_sched_pick u_group_pick (
    .bits   (group_live),
    .onehot (next_group),
    .index  (next_group_index)
  );

  assign live_enable = load_cache | load_fill | (state == S_SECOND);

  csu_clock_gate u_live_gate (
    .clk         (clk),
    .enable      (live_enable),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  always_ff @(posedge live_clk) begin
    live        <= live_next;
    first_group <= next_group;
    group_index <= next_group_index;
  end

  always_comb begin
    group_bits = '0;
    for (int g = 0; g < 16; g++) begin
      group_bits = group_bits | (live[16*g +: 16] & {16{first_group[g]}});
    end
  end

  csu_sched_pick u_bit_pick (
    .bits   (group_bits),
    .onehot (pick_bit),
    .index  (bit_index)
  );

  assign pick_any = |first_group;

  always_ff @(posedge clk) begin
    if (state == S_FIRST && issue) begin
      taken_group <= first_group;
      taken_bit   <= pick_bit;
    end
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      for (int b = 0; b < 16; b++) begin
        clear[16*g+b] = taken_group[g] & taken_bit[b];
      end
    end
  end

  // ==========================================================================
  // Wave state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (start) begin
      req_wave <= start_wave;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_failed <= 1'b0;
    end else if (load_cache) begin
      fill_failed <= 1'b0;
    end else if (load_fill) begin
      fill_failed <= fill_error;
    end
  end

  // ==========================================================================
  // Request register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_read  <= 1'b0;
      req_end   <= 1'b0;
      req_error <= 1'b0;
    end else begin
      req_read  <= issue;
      req_end   <= finish;
      req_error <= finish & fill_failed;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      req_half <= state == S_SECOND;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_FIRST && issue) begin
      req_index <= {group_index, bit_index};
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  credits_bounded: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) credits <= 4'(SLICE_CREDITS)
  );

  load_only_when_waiting: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) (load_cache || load_fill) |-> state == S_WAIT
  );

  start_only_when_idle: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) start |-> state == S_IDLE
  );

endmodule
