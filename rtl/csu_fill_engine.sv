// ============================================================================
// csu_fill_engine.sv: mask-cache miss queue and AXI4 read
// ============================================================================
module csu_fill_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Stop accepted, cycle 0
  input  logic         accept,
  input  logic [1:0]   accept_simd,
  input  logic [7:0]   accept_index,
  input  logic [31:0]  mask_base,

  // Lookup, cycles 1 and 2
  input  logic         lookup,
  input  logic         miss,
  input  logic [1:0]   miss_simd,

  input  logic         invalidate,

  // AXI4 read
  output logic         axr_arvalid,
  input  logic         axr_arready,
  output logic [39:0]  axr_araddr,
  input  logic         axr_rvalid,
  output logic         axr_rready,
  input  logic [127:0] axr_rdata,
  // Only bit 1 of a response tells an error (SLVERR, DECERR)
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   axr_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axr_rlast,

  // Completed fill
  output logic [3:0]   fill_load,
  output logic [3:0][15:0] fill_load_group,
  output logic         commit_error,
  output logic [255:0] commit_mask,
  output logic         fill_write,
  output logic [7:0]   fill_index,
  output logic [255:0] fill_data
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
  // Waves that may miss, one per SIMD
  // ==========================================================================

  logic [5:0]       low_sum;
  logic             stage_clk;
  logic             staged;
  logic [1:0]       staged_simd;
  logic [26:0]      staged_high;
  logic             staged_carry;
  logic [7:0]       staged_low;
  logic [7:0]       staged_index;
  logic [34:0]      staged_address;
  logic [3:0][34:0] entry_address;
  logic [3:0][7:0]  entry_index;
  logic [3:0]       entry_stale;

  // MASK_BASE is address bits 39:8, and an entry is 32 bytes. The sum takes
  // two cycles, the low bits in the stop cycle and the carry into bits 39:13
  // in the next, which is still a cycle before a miss can reach the queue.
  assign low_sum = {1'b0, mask_base[4:0]} + {1'b0, accept_index[7:3]};

  csu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_simd  <= accept_simd;
    staged_high  <= mask_base[31:5];
    staged_carry <= low_sum[5];
    staged_low   <= {low_sum[4:0], accept_index[2:0]};
    staged_index <= accept_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else begin
      staged <= accept;
    end
  end

  assign staged_address = {staged_high + 27'(staged_carry), staged_low};

  for (genvar s = 0; s < 4; s++) begin : g_entry
    logic        entry_clk;
    logic [34:0] address;
    logic [7:0]  index;

    csu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (staged && staged_simd == 2'(s)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address <= staged_address;
      index   <= staged_index;
    end

    assign entry_address[s] = address;
    assign entry_index[s]   = index;

    // An invalidate after a wave's stop makes its fill stale. The fill still
    // serves the wave, which keeps the table sampled at its stop, but it must
    // not set a valid bit.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_stale[s] <= 1'b0;
      end else if (accept && accept_simd == 2'(s)) begin
        entry_stale[s] <= 1'b0;
      end else if (invalidate) begin
        entry_stale[s] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Miss order
  // ==========================================================================

  logic [3:0][1:0] queue;
  logic [1:0]      queue_head;
  logic [1:0]      queue_tail;
  logic [2:0]      queue_count;
  logic            queue_pop;

  always_ff @(posedge clk) begin
    if (miss) begin
      queue[queue_tail] <= miss_simd;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head + 2'(queue_pop);
      queue_tail  <= queue_tail + 2'(miss);
      queue_count <= queue_count + 3'(miss) - 3'(queue_pop);
    end
  end

  // ==========================================================================
  // Fill sequence
  // ==========================================================================

  typedef enum logic [1:0] {
    F_IDLE    = 2'd0,
    F_ADDRESS = 2'd1,
    F_DATA    = 2'd2,
    F_COMMIT  = 2'd3
  } fill_state_t;

  fill_state_t  state;
  logic         commit;
  logic [1:0]   fill_simd;
  logic         fill_error;
  logic [15:0]  fill_error_group;
  logic [34:0]  fill_address;
  logic         beat;
  logic         low_clk;
  logic         high_clk;
  logic [127:0] beat_low;
  logic [127:0] beat_high;

  assign queue_pop  = state == F_IDLE && queue_count != 3'd0;
  assign beat       = axr_rvalid & axr_rready;
  assign commit     = state == F_COMMIT && !lookup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= F_IDLE;
      axr_arvalid <= 1'b0;
      axr_rready  <= 1'b0;
    end else begin
      case (state)
        F_IDLE: begin
          if (queue_pop) begin
            state       <= F_ADDRESS;
            axr_arvalid <= 1'b1;
          end
        end
        F_ADDRESS: begin
          if (axr_arready) begin
            state       <= F_DATA;
            axr_arvalid <= 1'b0;
            axr_rready  <= 1'b1;
          end
        end
        F_DATA: begin
          if (beat && axr_rlast) begin
            state      <= F_COMMIT;
            axr_rready <= 1'b0;
          end
        end
        F_COMMIT: begin
          if (commit) begin
            state <= F_IDLE;
          end
        end
        default: begin
          state <= F_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      fill_simd    <= queue[queue_head];
      fill_address <= entry_address[queue[queue_head]];
    end
  end

  assign axr_araddr = {fill_address, 5'd0};

  // ==========================================================================
  // R beats
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      fill_error <= 1'b0;
    end else if (beat && axr_rresp[1]) begin
      fill_error <= 1'b1;
    end
  end

  // One copy of the error for every 16 mask bits, because it forces the
  // whole 256-bit mask that four schedulers load.
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      fill_error_group <= '0;
    end else if (beat && axr_rresp[1]) begin
      fill_error_group <= '1;
    end
  end

  csu_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (beat & ~axr_rlast),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  csu_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (beat & axr_rlast),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    beat_low <= axr_rdata;
  end

  always_ff @(posedge high_clk) begin
    beat_high <= axr_rdata;
  end

  // ==========================================================================
  // Commit
  // ==========================================================================

  // The scheduler is loaded from the beat registers in the first commit
  // cycle, and the SRAM write waits for a cycle with no lookup.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_load <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        fill_load[s] <= state == F_DATA && beat && axr_rlast && fill_simd == 2'(s);
      end
    end
  end

  // One copy of each load for every 16 mask bits of the scheduler
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_load_group <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        for (int g = 0; g < 16; g++) begin
          fill_load_group[s][g] <= state == F_DATA && beat && axr_rlast && fill_simd == 2'(s);
        end
      end
    end
  end

  assign commit_error = fill_error;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      commit_mask[16*g +: 16] = fill_data[16*g +: 16] | {16{fill_error_group[g]}};
    end
  end

  assign fill_data    = {beat_high, beat_low};
  assign fill_index   = entry_index[fill_simd];
  assign fill_write   = commit & ~fill_error & ~entry_stale[fill_simd] & ~invalidate;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  queue_bounded: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) queue_count <= 3'd4
  );

  entry_held_to_commit: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(state == F_COMMIT && accept && accept_simd == fill_simd)
  );

  miss_needs_room: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) miss |-> queue_count != 3'd4
  );

endmodule
