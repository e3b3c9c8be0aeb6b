// ============================================================================
// csu_slice.sv: slice partition, one per SIMD
// ============================================================================
module csu_slice
  import csu_pkg::*;
#(
  parameter int LANES = SLICE_LANES
) (
  input  logic         clk,
  input  logic         rst_n,

  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         scan_en,
  output logic [3:0]   scan_out,

  input  logic         rf_rd_valid,
  input  logic [511:0] rf_rd_data,

  input  logic         tg_valid,
  input  logic [7:0]   tg_index,
  input  logic         tg_half,
  input  logic         tg_end,
  input  logic         tg_error,
  output logic         cr_return,

  output logic         ln_valid,
  output logic [511:0] ln_data,
  output logic [4:0]   ln_words,
  output logic         ln_last,
  output logic         ln_error,
  input  logic         ln_ready
);

  // Chains are stitched after placement
  assign scan_out = 4'b0000;

  // One boundary reset register for each unit, placed near its loads
  logic [3:0] unit_reset_n;

  always_ff @(posedge clk) begin
    unit_reset_n <= {4{rst_n}};
  end

  // ==========================================================================
  // Input and analysis
  // ==========================================================================
  logic         half_valid;
  logic [511:0] half_data;
  logic [15:0]  half_nonzero;
  logic         half_equal;
  logic [7:0]   half_index;
  logic         half_upper;
  logic         half_end;
  logic         half_error;
  logic         half_take;

  csu_slice_input u_input (
    .clk          (clk),
    .rst_n        (unit_reset_n[0]),
    .scan_en      (scan_en),
    .rf_rd_valid  (rf_rd_valid),
    .rf_rd_data   (rf_rd_data),
    .tg_valid     (tg_valid),
    .tg_index     (tg_index),
    .tg_half      (tg_half),
    .tg_end       (tg_end),
    .tg_error     (tg_error),
    .cr_return    (cr_return),
    .half_valid   (half_valid),
    .half_data    (half_data),
    .half_nonzero (half_nonzero),
    .half_equal   (half_equal),
    .half_index   (half_index),
    .half_upper   (half_upper),
    .half_end     (half_end),
    .half_error   (half_error),
    .half_take    (half_take)
  );

  // ==========================================================================
  // Record decision and compaction
  // ==========================================================================
  logic                   chunk_valid;
  logic [1:0]             chunk_prefix;
  logic [31:0]            chunk_first;
  logic [31:0]            chunk_second;
  logic [32*LANES-1:0]    chunk_lanes;
  logic [$clog2(LANES):0] chunk_count;
  logic                   chunk_close;
  logic                   chunk_error;
  logic                   chunk_take;

  csu_slice_compact #(
    .LANES (LANES)
  ) u_compact (
    .clk          (clk),
    .rst_n        (unit_reset_n[1]),
    .scan_en      (scan_en),
    .half_valid   (half_valid),
    .half_data    (half_data),
    .half_nonzero (half_nonzero),
    .half_equal   (half_equal),
    .half_index   (half_index),
    .half_upper   (half_upper),
    .half_end     (half_end),
    .half_error   (half_error),
    .half_take    (half_take),
    .chunk_valid  (chunk_valid),
    .chunk_prefix (chunk_prefix),
    .chunk_first  (chunk_first),
    .chunk_second (chunk_second),
    .chunk_lanes  (chunk_lanes),
    .chunk_count  (chunk_count),
    .chunk_close  (chunk_close),
    .chunk_error  (chunk_error),
    .chunk_take   (chunk_take)
  );

  // ==========================================================================
  // Line builder
  // ==========================================================================
  logic         line_push;
  logic [511:0] line_data;
  logic [4:0]   line_words;
  logic         line_last;
  logic         line_error;
  logic         line_busy;

  csu_slice_builder #(
    .LANES (LANES)
  ) u_builder (
    .clk          (clk),
    .rst_n        (unit_reset_n[2]),
    .scan_en      (scan_en),
    .chunk_valid  (chunk_valid),
    .chunk_prefix (chunk_prefix),
    .chunk_first  (chunk_first),
    .chunk_second (chunk_second),
    .chunk_lanes  (chunk_lanes),
    .chunk_count  (chunk_count),
    .chunk_close  (chunk_close),
    .chunk_error  (chunk_error),
    .chunk_take   (chunk_take),
    .line_push    (line_push),
    .line_data    (line_data),
    .line_words   (line_words),
    .line_last    (line_last),
    .line_error   (line_error),
    .line_busy    (line_busy)
  );

  // ==========================================================================
  // Staging and output
  // ==========================================================================
  csu_slice_staging u_staging (
    .clk        (clk),
    .rst_n      (unit_reset_n[3]),
    .scan_en    (scan_en),
    .line_push  (line_push),
    .line_data  (line_data),
    .line_words (line_words),
    .line_last  (line_last),
    .line_error (line_error),
    .line_busy  (line_busy),
    .ln_valid   (ln_valid),
    .ln_data    (ln_data),
    .ln_words   (ln_words),
    .ln_last    (ln_last),
    .ln_error   (ln_error),
    .ln_ready   (ln_ready)
  );

endmodule
