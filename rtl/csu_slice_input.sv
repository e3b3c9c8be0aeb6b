// ============================================================================
// csu_slice_input.sv: input slots, tag queue and half analysis
// ============================================================================
module csu_slice_input
  import csu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rf_rd_valid,
  input  logic [511:0] rf_rd_data,
  input  logic         tg_valid,
  input  logic [7:0]   tg_index,
  input  logic         tg_half,
  input  logic         tg_end,
  input  logic         tg_error,
  output logic         cr_return,

  output logic         half_valid,
  output logic [511:0] half_data,
  output logic [15:0]  half_nonzero,
  output logic         half_equal,
  output logic [7:0]   half_index,
  output logic         half_upper,
  output logic         half_end,
  output logic         half_error,
  input  logic         half_take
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

  // Every credited read, plus end tags of waves closing behind them
  localparam int TAG_DEPTH = 16;
  localparam int SLOT_BITS = $clog2(SLICE_CREDITS + 1);

  // ==========================================================================
  // Boundary registers
  // ==========================================================================
  logic         beat_valid;
  logic         beat_clk;
  logic [511:0] beat_data;
  logic         tag_valid;
  logic [10:0]  tag_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      tag_valid  <= 1'b0;
    end else begin
      beat_valid <= rf_rd_valid;
      tag_valid  <= tg_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_word <= {tg_error, tg_end, tg_half, tg_index};
  end

  csu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (rf_rd_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= rf_rd_data;
  end

  // ==========================================================================
  // Tag queue
  // ==========================================================================
  logic [10:0] tag_queue [TAG_DEPTH];
  logic [3:0]  tag_write_ptr;
  logic [3:0]  tag_read_ptr;
  logic [4:0]  tag_count;
  logic [10:0] tag_head;
  logic        tag_present;
  logic        head_is_end;

  always_ff @(posedge clk) begin
    if (tag_valid) begin
      tag_queue[tag_write_ptr] <= tag_word;
    end
  end

  assign tag_present = tag_count != 5'd0;
  assign tag_head    = tag_queue[tag_read_ptr];
  assign head_is_end = tag_head[9];

  // ==========================================================================
  // Input slots
  // ==========================================================================
  logic [SLICE_CREDITS-1:0] slot_write_sel;
  logic [SLICE_CREDITS-1:0] slot_read_sel;
  logic [SLICE_CREDITS-1:0] slot_pick;
  logic [SLICE_CREDITS-1:0] slot_enable;
  logic [SLICE_CREDITS-1:0] slot_clk;
  logic [SLOT_BITS-1:0]     slot_count;
  logic [511:0]             slot_data [SLICE_CREDITS];
  logic                     slots_empty;

  // Each beat is written to a slot, even one that is read at once
  assign slot_enable = beat_valid ? slot_write_sel : '0;

  for (genvar slot = 0; slot < SLICE_CREDITS; slot++) begin : g_slot
    csu_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    logic [511:0] stored;

    always_ff @(posedge slot_clk[slot]) begin
      stored <= beat_data;
    end

    assign slot_data[slot] = stored;
  end

  assign slots_empty = slot_count == '0;
  assign slot_pick   = slots_empty ? '0 : slot_read_sel;

  // ==========================================================================
  // Head of the queue
  // ==========================================================================
  logic [511:0] head_data;
  logic [15:0]  head_nonzero;
  logic         head_equal;
  logic         beat_ready;
  logic         stage_free;
  logic         take;
  logic         take_beat;

  always_comb begin
    head_data = beat_data & {512{slots_empty}};
    for (int slot = 0; slot < SLICE_CREDITS; slot++) begin
      head_data = head_data | (slot_data[slot] & {512{slot_pick[slot]}});
    end
  end

  // Lane flags
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      head_nonzero[lane] = |head_data[32*lane +: 32];
    end
  end

  always_comb begin
    head_equal = 1'b1;
    for (int lane = 1; lane < 16; lane++) begin
      head_equal = head_equal & (head_data[32*lane +: 32] == head_data[31:0]);
    end
  end

  // End tags pass without data
  assign beat_ready = !slots_empty || beat_valid;
  assign stage_free = !half_valid || half_take;
  assign take       = stage_free && tag_present && (head_is_end || beat_ready);
  assign take_beat  = take && !head_is_end;

  // ==========================================================================
  // Analysis register
  // ==========================================================================
  logic half_clk;

  csu_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (take_beat),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_data    <= head_data;
    half_nonzero <= head_nonzero;
    half_equal   <= head_equal;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      half_index <= tag_head[7:0];
      half_upper <= tag_head[8];
      half_end   <= tag_head[9];
      half_error <= tag_head[10];
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid     <= 1'b0;
      cr_return      <= 1'b0;
      tag_write_ptr  <= '0;
      tag_read_ptr   <= '0;
      tag_count      <= '0;
      slot_write_sel <= SLICE_CREDITS'(1);
      slot_read_sel  <= SLICE_CREDITS'(1);
      slot_count     <= '0;
    end else begin
      if (stage_free) begin
        half_valid <= take;
      end
      cr_return <= take_beat;

      if (tag_valid) begin
        tag_write_ptr <= tag_write_ptr + 4'd1;
      end
      if (take) begin
        tag_read_ptr <= tag_read_ptr + 4'd1;
      end
      if (tag_valid && !take) begin
        tag_count <= tag_count + 5'd1;
      end else if (!tag_valid && take) begin
        tag_count <= tag_count - 5'd1;
      end

      if (beat_valid) begin
        slot_write_sel <= {slot_write_sel[SLICE_CREDITS-2:0], slot_write_sel[SLICE_CREDITS-1]};
      end
      if (take_beat) begin
        slot_read_sel <= {slot_read_sel[SLICE_CREDITS-2:0], slot_read_sel[SLICE_CREDITS-1]};
      end
      if (beat_valid && !take_beat) begin
        slot_count <= slot_count + SLOT_BITS'(1);
      end else if (!beat_valid && take_beat) begin
        slot_count <= slot_count - SLOT_BITS'(1);
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // More beats than credits would overwrite the oldest slot
  slot_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    beat_valid && !take_beat |-> slot_count < SLOT_BITS'(SLICE_CREDITS));

  tag_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    tag_valid && !take |-> tag_count < 5'(TAG_DEPTH));

endmodule
