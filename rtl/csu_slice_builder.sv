// ============================================================================
// csu_slice_builder.sv: appends record words densely into lines
// ============================================================================
module csu_slice_builder
  import csu_pkg::*;
#(
  parameter int LANES = SLICE_LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   chunk_valid,
  input  logic [1:0]             chunk_prefix,
  input  logic [31:0]            chunk_first,
  input  logic [31:0]            chunk_second,
  input  logic [32*LANES-1:0]    chunk_lanes,
  input  logic [$clog2(LANES):0] chunk_count,
  input  logic                   chunk_close,
  input  logic                   chunk_error,
  output logic                   chunk_take,

  output logic                   line_push,
  output logic [511:0]           line_data,
  output logic [4:0]             line_words,
  output logic                   line_last,
  output logic                   line_error,
  input  logic                   line_busy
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

  // A full chunk on top of 15 waiting words can leave more than a line
  // behind. That line is sent alone in the next cycle (flush), and no chunk is
  // taken in that cycle.
  localparam bit LONG_RESIDUE  = LANES + 1 >= 16;
  localparam int RESIDUE_WORDS = LONG_RESIDUE ? LANES + 1 : 16;

  logic [4:0]  fill;
  logic [31:0] residue [RESIDUE_WORDS];

  // ==========================================================================
  // Append step
  // ==========================================================================
  logic       accept;
  logic       flush;
  logic       overflow;
  logic       wrap_second;
  logic [3:0] offset;
  logic [5:0] total;

  assign offset      = fill[3:0] + {2'd0, chunk_prefix};
  assign total       = {1'b0, fill} + {4'd0, chunk_prefix} + 6'(chunk_count);
  assign accept      = chunk_valid && !fill[4] && !line_busy;
  assign flush       = LONG_RESIDUE && fill[4] && !line_busy;
  assign overflow    = total >= 6'd16 && !chunk_close;
  assign line_push   = flush || (accept && (total >= 6'd16 || chunk_close));
  assign wrap_second = fill == 5'd15 && chunk_prefix == 2'd2;
  assign chunk_take  = accept;

  // Lanes rotated to their word position in the line
  logic [31:0] rotated [5][16];

  always_comb begin
    for (int word = 0; word < 16; word++) begin
      rotated[0][word] = (word < LANES) ? chunk_lanes[32*(word % LANES) +: 32] : 32'd0;
    end
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      for (int word = 0; word < 16; word++) begin
        rotated[bit_index+1][word] = offset[bit_index] ? rotated[bit_index][(word + 16 - (1 << bit_index)) % 16] : rotated[bit_index][word];
      end
    end
  end

  // Merged line: waiting words, then prefix words, then lanes
  logic [31:0] merged [16];

  always_comb begin
    for (int word = 0; word < 16; word++) begin
      if (5'(word) < fill) begin
        merged[word] = residue[word];
      end else if (5'(word) == fill && chunk_prefix != 2'd0) begin
        merged[word] = chunk_first;
      end else if (5'(word) == fill + 5'd1 && chunk_prefix == 2'd2) begin
        merged[word] = chunk_second;
      end else begin
        merged[word] = rotated[4][word];
      end
    end
  end

  // ==========================================================================
  // Waiting words
  // ==========================================================================
  logic [RESIDUE_WORDS-1:0] residue_load;
  logic [RESIDUE_WORDS-1:0] residue_clk;
  logic [31:0]              residue_next [RESIDUE_WORDS];

  always_comb begin
    for (int word = 0; word < 16; word++) begin
      residue_load[word] = accept && !chunk_close && (overflow || 5'(word) >= fill);
      if (overflow) begin
        residue_next[word] = rotated[4][word];
      end else begin
        residue_next[word] = merged[word];
      end
    end
    if (wrap_second) begin
      residue_next[0] = chunk_second;
    end
    for (int word = 16; word < RESIDUE_WORDS; word++) begin
      residue_load[word] = accept && overflow;
      residue_next[word] = rotated[4][word - 16];
    end
    if (flush) begin
      residue_load[0] = 1'b1;
      residue_next[0] = residue[RESIDUE_WORDS-1];
    end
  end

  for (genvar word = 0; word < RESIDUE_WORDS; word++) begin : g_residue
    csu_clock_gate u_gate (
      .clk         (clk),
      .enable      (residue_load[word]),
      .test_enable (scan_en),
      .gated_clk   (residue_clk[word])
    );

    logic [31:0] stored;

    always_ff @(posedge residue_clk[word]) begin
      stored <= residue_next[word];
    end

    assign residue[word] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (flush) begin
      fill <= fill - 5'd16;
    end else if (accept) begin
      if (chunk_close) begin
        fill <= '0;
      end else if (overflow) begin
        fill <= 5'(total - 6'd16);
      end else begin
        fill <= total[4:0];
      end
    end
  end

  // ==========================================================================
  // Line out
  // ==========================================================================
  always_comb begin
    for (int word = 0; word < 16; word++) begin
      line_data[32*word +: 32] = merged[word];
    end
  end

  assign line_last  = !flush && chunk_close;
  assign line_words = line_last ? total[4:0] : 5'd16;
  assign line_error = line_last && chunk_error;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // The end record always fits in the open line
  close_fits : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    accept && chunk_close |-> total <= 6'd16);

endmodule
