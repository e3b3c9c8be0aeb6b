// ============================================================================
// csu_slice_compact.sv: record decision and lane compaction
// ============================================================================
module csu_slice_compact
  import csu_pkg::*;
#(
  parameter int LANES = SLICE_LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   half_valid,
  input  logic [511:0]           half_data,
  input  logic [15:0]            half_nonzero,
  input  logic                   half_equal,
  input  logic [7:0]             half_index,
  input  logic                   half_upper,
  input  logic                   half_end,
  input  logic                   half_error,
  output logic                   half_take,

  output logic                   chunk_valid,
  output logic [1:0]             chunk_prefix,
  output logic [31:0]            chunk_first,
  output logic [31:0]            chunk_second,
  output logic [32*LANES-1:0]    chunk_lanes,
  output logic [$clog2(LANES):0] chunk_count,
  output logic                   chunk_close,
  output logic                   chunk_error,
  input  logic                   chunk_take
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

  localparam int PASSES     = 16 / LANES;
  localparam int SHIFT_BITS = $clog2(LANES);
  localparam int PASS_BITS  = (PASSES > 1) ? $clog2(PASSES) : 1;

  function automatic logic [4:0] count_lanes(input logic [15:0] flags);
    logic [1:0] pair [8];
    logic [2:0] quad [4];
    logic [3:0] octet [2];
    for (int i = 0; i < 8; i++) begin
      pair[i] = {1'b0, flags[2*i]} + {1'b0, flags[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octet[i] = {1'b0, quad[2*i]} + {1'b0, quad[2*i+1]};
    end
    return {1'b0, octet[0]} + {1'b0, octet[1]};
  endfunction

  // ==========================================================================
  // Lane positions
  // ==========================================================================
  // Zeros at or below each lane within its group, as a parallel prefix
  logic [SHIFT_BITS:0]      zeros [SHIFT_BITS+1][16];
  logic [SHIFT_BITS*16-1:0] lane_shift;
  logic [SHIFT_BITS:0]      group_count [PASSES];

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      zeros[0][lane] = (SHIFT_BITS+1)'(!half_nonzero[lane]);
    end

    for (int level = 0; level < SHIFT_BITS; level++) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (lane % LANES >= (1 << level)) begin
          zeros[level+1][lane] = zeros[level][lane] + zeros[level][lane - (1 << level)];
        end else begin
          zeros[level+1][lane] = zeros[level][lane];
        end
      end
    end

    // A zero lane gets amount 0 and stays where it is
    for (int lane = 0; lane < 16; lane++) begin
      lane_shift[SHIFT_BITS*lane +: SHIFT_BITS] = half_nonzero[lane] ? zeros[SHIFT_BITS][lane][SHIFT_BITS-1:0] : '0;
    end

    for (int group = 0; group < PASSES; group++) begin
      group_count[group] = (SHIFT_BITS+1)'(LANES) - zeros[SHIFT_BITS][group*LANES + LANES - 1];
    end
  end

  // ==========================================================================
  // Holding register
  // ==========================================================================
  logic                     hold_valid;
  logic                     hold_clk;
  logic [511:0]             hold_data;
  logic [15:0]              hold_nonzero;
  logic                     hold_equal;
  logic [SHIFT_BITS*16-1:0] hold_shift;
  logic [SHIFT_BITS:0]      hold_group_count [PASSES];
  logic [7:0]               hold_index;
  logic                     hold_upper;
  logic                     hold_end;
  logic                     hold_error;
  logic [PASS_BITS-1:0]     hold_pass;

  csu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (half_take && !half_end),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data        <= half_data;
    hold_nonzero     <= half_nonzero;
    hold_equal       <= half_equal;
    hold_shift       <= lane_shift;
    hold_group_count <= group_count;
  end

  always_ff @(posedge clk) begin
    if (half_take) begin
      hold_index <= half_index;
      hold_upper <= half_upper;
      hold_end   <= half_end;
      hold_error <= half_error;
    end
  end

  // ==========================================================================
  // Pass control
  // ==========================================================================
  logic head;
  logic last_pass;
  logic chunk_free;
  logic step;
  logic hold_done;
  logic hold_free;

  // The header leaves with the first pass of the lower half, so the upper
  // half must already wait in the analysis register.
  assign head       = !hold_end && !hold_upper && hold_pass == '0;
  assign last_pass  = hold_end || hold_pass == PASS_BITS'(PASSES - 1);
  assign chunk_free = !chunk_valid || chunk_take;
  assign step       = hold_valid && chunk_free && (!head || half_valid);
  assign hold_done  = step && last_pass;
  assign hold_free  = !hold_valid || hold_done;
  assign half_take  = half_valid && hold_free;

  // ==========================================================================
  // Record decision
  // ==========================================================================
  logic [4:0]  lower_count;
  logic [4:0]  upper_count;
  logic [5:0]  record_lanes;
  logic        lane0_match;
  logic        all_zero;
  logic        uniform;
  logic        sparse;
  logic [5:0]  length;
  logic [1:0]  kind;
  logic [31:0] header;
  logic [31:0] end_word;
  logic [8:0]  record_count;
  logic        record_sparse;

  always_comb begin
    lower_count = '0;
    for (int group = 0; group < PASSES; group++) begin
      lower_count = lower_count + 5'(hold_group_count[group]);
    end
  end

  assign upper_count  = count_lanes(half_nonzero);
  assign record_lanes = {1'b0, lower_count} + {1'b0, upper_count};
  assign lane0_match  = hold_data[31:0] == half_data[31:0];
  assign all_zero     = !(|hold_nonzero) && !(|half_nonzero);
  assign uniform      = hold_equal && half_equal && hold_nonzero[0] && lane0_match;
  assign sparse       = !all_zero && !uniform;

  always_comb begin
    if (all_zero) begin
      length = 6'd0;
      kind   = KIND_ZERO;
    end else if (uniform) begin
      length = 6'd1;
      kind   = KIND_UNIFORM;
    end else begin
      length = record_lanes + 6'd1;
      kind   = KIND_SPARSE;
    end
  end

  assign header   = {16'd0, length, kind, hold_index};
  assign end_word = {7'd0, record_count, 6'd0, KIND_END, 8'd0};

  // ==========================================================================
  // Compaction
  // ==========================================================================
  logic [32*LANES-1:0]         group_data;
  logic [SHIFT_BITS*LANES-1:0] group_shift;
  logic [SHIFT_BITS:0]         group_lanes;
  logic [32*LANES-1:0]         packed_lanes;

  if (PASSES > 1) begin : g_passes
    assign group_data  = hold_data[32*LANES*hold_pass +: 32*LANES];
    assign group_shift = hold_shift[SHIFT_BITS*LANES*hold_pass +: SHIFT_BITS*LANES];
    assign group_lanes = hold_group_count[hold_pass];
  end else begin : g_single_pass
    assign group_data  = hold_data;
    assign group_shift = hold_shift;
    assign group_lanes = hold_group_count[0];
  end

  csu_slice_compress #(
    .LANES (LANES)
  ) u_compress (
    .lanes_in  (group_data),
    .shift_in  (group_shift),
    .lanes_out (packed_lanes)
  );

  // ==========================================================================
  // Chunk register
  // ==========================================================================
  logic [1:0]            next_prefix;
  logic [31:0]           next_first;
  logic [31:0]           next_second;
  logic [SHIFT_BITS:0]   next_count;
  logic                  next_close;
  logic                  words_clk;
  logic                  lanes_clk;

  always_comb begin
    next_prefix = 2'd0;
    next_first  = header;
    next_second = {half_nonzero, hold_nonzero};
    next_count  = '0;
    next_close  = 1'b0;
    if (hold_end) begin
      next_prefix = 2'd1;
      next_first  = end_word;
      next_close  = 1'b1;
    end else if (head) begin
      if (all_zero) begin
        next_prefix = 2'd1;
      end else if (uniform) begin
        next_prefix = 2'd2;
        next_second = hold_data[31:0];
      end else begin
        next_prefix = 2'd2;
        next_count  = group_lanes;
      end
    end else if (record_sparse) begin
      next_count = group_lanes;
    end
  end

  csu_clock_gate u_words_gate (
    .clk         (clk),
    .enable      (step && (hold_end || head)),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk) begin
    chunk_first  <= next_first;
    chunk_second <= next_second;
  end

  csu_clock_gate u_lanes_gate (
    .clk         (clk),
    .enable      (step && !hold_end && group_lanes != '0),
    .test_enable (scan_en),
    .gated_clk   (lanes_clk)
  );

  always_ff @(posedge lanes_clk) begin
    chunk_lanes <= packed_lanes;
  end

  always_ff @(posedge clk) begin
    if (step) begin
      chunk_prefix <= next_prefix;
      chunk_count  <= next_count;
      chunk_close  <= next_close;
      chunk_error  <= hold_error;
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid    <= 1'b0;
      chunk_valid   <= 1'b0;
      record_count  <= '0;
      record_sparse <= 1'b0;
    end else begin
      if (hold_free) begin
        hold_valid <= half_valid;
      end
      if (chunk_free) begin
        chunk_valid <= step && (next_prefix != 2'd0 || next_count != '0);
      end
      if (step && head) begin
        record_count  <= record_count + 9'd1;
        record_sparse <= sparse;
      end
      if (step && hold_end) begin
        record_count <= '0;
      end
    end
  end

  if (PASSES > 1) begin : g_pass_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_pass <= '0;
      end else if (step) begin
        hold_pass <= last_pass ? '0 : hold_pass + PASS_BITS'(1);
      end
    end
  end else begin : g_no_pass_count
    assign hold_pass = '0;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // Half 1 of the same register must follow half 0
  upper_follows : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    step && head |-> half_upper && !half_end && half_index == hold_index);

endmodule
