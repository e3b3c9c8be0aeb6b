// ============================================================================
// csu_packer.sv: packer partition
// ============================================================================
module csu_packer (
  input  logic         clk,
  input  logic         rst_n,

  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         scan_en,
  output logic [3:0]   scan_out,

  input  logic         sl0_valid,
  input  logic [511:0] sl0_data,
  input  logic [4:0]   sl0_words,
  input  logic         sl0_last,
  input  logic         sl0_error,
  output logic         sl0_ready,

  input  logic         sl1_valid,
  input  logic [511:0] sl1_data,
  input  logic [4:0]   sl1_words,
  input  logic         sl1_last,
  input  logic         sl1_error,
  output logic         sl1_ready,

  input  logic         sl2_valid,
  input  logic [511:0] sl2_data,
  input  logic [4:0]   sl2_words,
  input  logic         sl2_last,
  input  logic         sl2_error,
  output logic         sl2_ready,

  input  logic         sl3_valid,
  input  logic [511:0] sl3_data,
  input  logic [4:0]   sl3_words,
  input  logic         sl3_last,
  input  logic         sl3_error,
  output logic         sl3_ready,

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

  output logic [3:0]   ctx_release,
  output logic         dn_valid,
  output logic [1:0]   dn_simd,
  output logic [3:0]   dn_wave,
  output logic         dn_error,

  output logic         axw_awvalid,
  input  logic         axw_awready,
  output logic [csu_pkg::ADDR_BITS-1:0] axw_awaddr,
  output logic [3:0]   axw_awlen,
  output logic         axw_wvalid,
  input  logic         axw_wready,
  output logic [511:0] axw_wdata,
  output logic [63:0]  axw_wstrb,
  output logic         axw_wlast,
  input  logic         axw_bvalid,
  output logic         axw_bready,
  input  logic [1:0]   axw_bresp
);

  // Chains are stitched after placement
  assign scan_out = 4'b0000;

  // ==========================================================================
  // Boundary registers: reset and wave descriptor
  // ==========================================================================
  // One reset register for each unit, placed near its loads, since one net
  // cannot reach the whole packer within a cycle.
  logic [9:0] unit_reset_n;

  always_ff @(posedge clk) begin
    unit_reset_n <= {10{rst_n}};
  end

  logic         descriptor_valid;
  logic [1:0]   descriptor_simd;
  logic [3:0]   descriptor_wave;
  logic [7:0]   descriptor_mask_index;
  logic [7:0]   descriptor_sgpr_count;
  logic [47:0]  descriptor_pc;
  logic [31:0]  descriptor_exec;
  logic [23:0]  descriptor_save_base;
  logic         descriptor_disabled;
  logic         descriptor_clk;

  always_ff @(posedge clk) begin
    if (!unit_reset_n[4]) begin
      descriptor_valid <= 1'b0;
    end else begin
      descriptor_valid <= hd_valid;
    end
  end

  csu_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (hd_valid),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor_simd       <= hd_simd;
    descriptor_wave       <= hd_wave;
    descriptor_mask_index <= hd_mask_index;
    descriptor_sgpr_count <= hd_sgpr_count;
    descriptor_pc         <= hd_pc;
    descriptor_exec       <= hd_exec;
    descriptor_save_base  <= hd_save_base;
    descriptor_disabled   <= hd_disabled;
  end

  // ==========================================================================
  // Slice entries and the two collection chains
  // ==========================================================================
  // Slices 0 and 1 feed a chain running east, slices 3 and 2 one running
  // west. Both end in the aligner's input register, just east of the SRAM
  // block, so no point of the packer carries more than one line bus.
  logic [7:0]   slice_available;
  logic [6:0]   slice_tag [4];
  logic [4:0]   slice_words [4];
  logic [3:0]   slice_last;
  logic [3:0]   slice_error;
  logic [3:0]   claim;
  logic [511:0] chain_0;
  logic [511:0] chain_west;
  logic [511:0] chain_3;
  logic [511:0] chain_east;

  // The slice entries leave the popped line's outputs open: only the header's
  // scalar entry reads them
  // verilator lint_off PINCONNECTEMPTY
  csu_packer_entry #(
    .TAG_BITS (7)
  ) u_entry_0 (
    .clk        (clk),
    .rst_n      (unit_reset_n[0]),
    .scan_en    (scan_en),
    .in_valid   (sl0_valid),
    .in_data    (sl0_data),
    .in_tag     ({sl0_words, sl0_last, sl0_error}),
    .in_ready   (sl0_ready),
    .claim      (claim[0]),
    .claim_drop (1'b0),
    .available  (slice_available[1:0]),
    .next_tag   (slice_tag[0]),
    .popped     (),
    .popped_tag (),
    .chain_in   ('0),
    .chain_out  (chain_0)
  );

  csu_packer_entry #(
    .TAG_BITS (7)
  ) u_entry_1 (
    .clk        (clk),
    .rst_n      (unit_reset_n[1]),
    .scan_en    (scan_en),
    .in_valid   (sl1_valid),
    .in_data    (sl1_data),
    .in_tag     ({sl1_words, sl1_last, sl1_error}),
    .in_ready   (sl1_ready),
    .claim      (claim[1]),
    .claim_drop (1'b0),
    .available  (slice_available[3:2]),
    .next_tag   (slice_tag[1]),
    .popped     (),
    .popped_tag (),
    .chain_in   (chain_0),
    .chain_out  (chain_west)
  );

  csu_packer_entry #(
    .TAG_BITS (7)
  ) u_entry_2 (
    .clk        (clk),
    .rst_n      (unit_reset_n[2]),
    .scan_en    (scan_en),
    .in_valid   (sl2_valid),
    .in_data    (sl2_data),
    .in_tag     ({sl2_words, sl2_last, sl2_error}),
    .in_ready   (sl2_ready),
    .claim      (claim[2]),
    .claim_drop (1'b0),
    .available  (slice_available[5:4]),
    .next_tag   (slice_tag[2]),
    .popped     (),
    .popped_tag (),
    .chain_in   (chain_3),
    .chain_out  (chain_east)
  );

  csu_packer_entry #(
    .TAG_BITS (7)
  ) u_entry_3 (
    .clk        (clk),
    .rst_n      (unit_reset_n[3]),
    .scan_en    (scan_en),
    .in_valid   (sl3_valid),
    .in_data    (sl3_data),
    .in_tag     ({sl3_words, sl3_last, sl3_error}),
    .in_ready   (sl3_ready),
    .claim      (claim[3]),
    .claim_drop (1'b0),
    .available  (slice_available[7:6]),
    .next_tag   (slice_tag[3]),
    .popped     (),
    .popped_tag (),
    .chain_in   ('0),
    .chain_out  (chain_3)
  );
  // verilator lint_on PINCONNECTEMPTY

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slice_words[k] = slice_tag[k][6:2];
      slice_last[k]  = slice_tag[k][1];
      slice_error[k] = slice_tag[k][0];
    end
  end

  // ==========================================================================
  // Header path
  // ==========================================================================
  logic         beat_valid;
  logic [1:0]   beat_ctx;
  logic         beat_descriptor;
  logic [4:0]   beat_words;
  logic         beat_final;
  logic         beat_grant;
  logic         context_write;
  logic [23:0]  context_slot;
  logic [3:0]   context_wave;
  logic [511:0] header_line;
  logic         discard_done;
  logic [1:0]   discard_simd;
  logic [3:0]   discard_wave;
  logic [3:0]   discard_release;
  logic         frame_error;
  logic [1:0]   frame_ctx;

  csu_packer_header u_header (
    .clk             (clk),
    .rst_n           (unit_reset_n[4]),
    .scan_en         (scan_en),
    .hd_valid        (descriptor_valid),
    .hd_simd         (descriptor_simd),
    .hd_wave         (descriptor_wave),
    .hd_mask_index   (descriptor_mask_index),
    .hd_sgpr_count   (descriptor_sgpr_count),
    .hd_pc           (descriptor_pc),
    .hd_exec         (descriptor_exec),
    .hd_save_base    (descriptor_save_base),
    .hd_disabled     (descriptor_disabled),
    .sg_valid        (sg_valid),
    .sg_data         (sg_data),
    .sg_last         (sg_last),
    .sg_ready        (sg_ready),
    .beat_valid      (beat_valid),
    .beat_ctx        (beat_ctx),
    .beat_descriptor (beat_descriptor),
    .beat_words      (beat_words),
    .beat_final      (beat_final),
    .beat_grant      (beat_grant),
    .context_write   (context_write),
    .context_slot    (context_slot),
    .context_wave    (context_wave),
    .header_line     (header_line),
    .discard_done    (discard_done),
    .discard_simd    (discard_simd),
    .discard_wave    (discard_wave),
    .frame_error     (frame_error),
    .frame_ctx       (frame_ctx)
  );

  // ==========================================================================
  // Grant
  // ==========================================================================
  logic       staging_ok;
  logic       address_ok;
  logic       track_ok;
  logic [3:0] end_emit;
  logic       token_valid;
  logic [1:0] token_ctx;
  logic [4:0] token_words;
  logic       token_last;
  logic       token_error;

  csu_packer_grant u_grant (
    .clk             (clk),
    .rst_n           (unit_reset_n[5]),
    .slice_available (slice_available),
    .slice_words     (slice_words),
    .slice_last      (slice_last),
    .slice_error     (slice_error),
    .claim           (claim),
    .beat_valid      (beat_valid),
    .beat_ctx        (beat_ctx),
    .beat_descriptor (beat_descriptor),
    .beat_words      (beat_words),
    .beat_final      (beat_final),
    .beat_grant      (beat_grant),
    .staging_ok      (staging_ok),
    .queue_ok        (address_ok && track_ok),
    .end_emit        (end_emit),
    .discard_release (discard_release),
    .token_valid     (token_valid),
    .token_ctx       (token_ctx),
    .token_words     (token_words),
    .token_last      (token_last),
    .token_error     (token_error),
    .ctx_release     (ctx_release)
  );

  // ==========================================================================
  // Aligner
  // ==========================================================================
  logic         emit_valid;
  logic [511:0] emit_data;
  logic [4:0]   emit_words;
  logic         emit_end;
  logic         emit_error;
  logic [1:0]   emit_ctx;
  logic [33:0]  emit_addr;
  logic [3:0]   emit_wave;

  csu_packer_aligner u_aligner (
    .clk           (clk),
    .rst_n         (unit_reset_n[6]),
    .scan_en       (scan_en),
    .token_valid   (token_valid),
    .token_ctx     (token_ctx),
    .token_words   (token_words),
    .token_last    (token_last),
    .token_error   (token_error),
    .frame_error   (frame_error),
    .frame_ctx     (frame_ctx),
    .line_in       (chain_west | chain_east | header_line),
    .context_write (context_write),
    .context_index (beat_ctx),
    .context_slot  (context_slot),
    .context_wave  (context_wave),
    .emit_valid    (emit_valid),
    .emit_data     (emit_data),
    .emit_words    (emit_words),
    .emit_end      (emit_end),
    .emit_error    (emit_error),
    .emit_ctx      (emit_ctx),
    .emit_addr     (emit_addr),
    .emit_wave     (emit_wave),
    .end_emit      (end_emit)
  );

  // ==========================================================================
  // Bursts, staging and the write port
  // ==========================================================================
  logic       close_valid;
  logic [3:0] close_length;
  logic       close_end;
  logic [4:0] close_words;
  logic [1:0] close_simd;
  logic [3:0] close_wave;
  logic       close_error;

  csu_packer_burst u_burst (
    .clk          (clk),
    .rst_n        (unit_reset_n[7]),
    .scan_en      (scan_en),
    .emit_valid   (emit_valid),
    .emit_ctx     (emit_ctx),
    .emit_addr    (emit_addr),
    .emit_wave    (emit_wave),
    .emit_words   (emit_words),
    .emit_end     (emit_end),
    .emit_error   (emit_error),
    .close_valid  (close_valid),
    .close_length (close_length),
    .close_end    (close_end),
    .close_words  (close_words),
    .close_simd   (close_simd),
    .close_wave   (close_wave),
    .close_error  (close_error),
    .queue_ok     (address_ok),
    .axw_awvalid  (axw_awvalid),
    .axw_awready  (axw_awready),
    .axw_awaddr   (axw_awaddr),
    .axw_awlen    (axw_awlen)
  );

  csu_packer_staging u_staging (
    .clk          (clk),
    .rst_n        (unit_reset_n[8]),
    .scan_en      (scan_en),
    .emit_valid   (emit_valid),
    .emit_data    (emit_data),
    .close_valid  (close_valid),
    .close_length (close_length),
    .close_end    (close_end),
    .close_words  (close_words),
    .staging_ok   (staging_ok),
    .axw_wvalid   (axw_wvalid),
    .axw_wready   (axw_wready),
    .axw_wdata    (axw_wdata),
    .axw_wstrb    (axw_wstrb),
    .axw_wlast    (axw_wlast)
  );

  csu_packer_response u_response (
    .clk             (clk),
    .rst_n           (unit_reset_n[9]),
    .scan_en         (scan_en),
    .close_valid     (close_valid),
    .close_simd      (close_simd),
    .close_wave      (close_wave),
    .close_end       (close_end),
    .close_error     (close_error),
    .track_ok        (track_ok),
    .wave_start      (context_write),
    .wave_simd       (beat_ctx),
    .discard_done    (discard_done),
    .discard_simd    (discard_simd),
    .discard_wave    (discard_wave),
    .discard_release (discard_release),
    .axw_bvalid      (axw_bvalid),
    .axw_bready      (axw_bready),
    .axw_bresp       (axw_bresp),
    .dn_valid        (dn_valid),
    .dn_simd         (dn_simd),
    .dn_wave         (dn_wave),
    .dn_error        (dn_error)
  );

endmodule
