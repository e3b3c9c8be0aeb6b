// ============================================================================
// csu_top.sv: compressed context-save unit, top level
// ============================================================================
module csu_top (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [22:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [22:0]  scan_out,

  // Register file 0
  output logic         rf0_req_valid,
  output logic [3:0]   rf0_req_wave,
  output logic [7:0]   rf0_req_index,
  output logic         rf0_req_half,
  input  logic         rf0_rd_valid,
  input  logic [511:0] rf0_rd_data,

  // Register file 1
  output logic         rf1_req_valid,
  output logic [3:0]   rf1_req_wave,
  output logic [7:0]   rf1_req_index,
  output logic         rf1_req_half,
  input  logic         rf1_rd_valid,
  input  logic [511:0] rf1_rd_data,

  // Register file 2
  output logic         rf2_req_valid,
  output logic [3:0]   rf2_req_wave,
  output logic [7:0]   rf2_req_index,
  output logic         rf2_req_half,
  input  logic         rf2_rd_valid,
  input  logic [511:0] rf2_rd_data,

  // Register file 3
  output logic         rf3_req_valid,
  output logic [3:0]   rf3_req_wave,
  output logic [7:0]   rf3_req_index,
  output logic         rf3_req_half,
  input  logic         rf3_rd_valid,
  input  logic [511:0] rf3_rd_data,

  // Sequencer
  output logic [3:0]   seq_stop_ready,
  input  logic         seq_stop_valid,
  input  logic [1:0]   seq_stop_simd,
  input  logic [3:0]   seq_stop_wave,
  input  logic [47:0]  seq_stop_pc,
  input  logic [31:0]  seq_stop_exec,
  input  logic [7:0]   seq_stop_mask_index,
  input  logic [7:0]   seq_stop_sgpr_count,
  output logic         seq_stop_ack,
  input  logic         seq_sgpr_valid,
  input  logic [511:0] seq_sgpr_data,
  input  logic         seq_sgpr_last,
  output logic         seq_sgpr_ready,
  output logic         seq_done_valid,
  output logic [1:0]   seq_done_simd,
  output logic [3:0]   seq_done_wave,
  output logic         seq_done_error,

  // AXI4 write
  output logic         axw_awvalid,
  input  logic         axw_awready,
  output logic [3:0]   axw_awid,
  output logic [39:0]  axw_awaddr,
  output logic [7:0]   axw_awlen,
  output logic [2:0]   axw_awsize,
  output logic [1:0]   axw_awburst,
  output logic [3:0]   axw_awcache,
  output logic [2:0]   axw_awprot,
  output logic         axw_wvalid,
  input  logic         axw_wready,
  output logic [511:0] axw_wdata,
  output logic [63:0]  axw_wstrb,
  output logic         axw_wlast,
  input  logic         axw_bvalid,
  output logic         axw_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   axw_bid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   axw_bresp,

  // AXI4 read
  output logic         axr_arvalid,
  input  logic         axr_arready,
  output logic [3:0]   axr_arid,
  output logic [39:0]  axr_araddr,
  output logic [7:0]   axr_arlen,
  output logic [2:0]   axr_arsize,
  output logic [1:0]   axr_arburst,
  output logic [3:0]   axr_arcache,
  output logic [2:0]   axr_arprot,
  input  logic         axr_rvalid,
  output logic         axr_rready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   axr_rid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] axr_rdata,
  input  logic [1:0]   axr_rresp,
  input  logic         axr_rlast,

  // Register ring
  input  logic [5:0]   ring_id,
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic [5:0]   ring_in_node,
  input  logic [3:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic [5:0]   ring_out_node,
  output logic [3:0]   ring_out_addr,
  output logic [31:0]  ring_out_data
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       core_reset_n;
  logic       hub_reset_n;
  logic [3:0] slice_reset_n;
  logic       packer_reset_n;
  logic       ring_reset_n;

  csu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  csu_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_reset_n)
  );

  // The hub retimes the reset once here, and each partition once at its
  // boundary, so that all of them leave reset in the same cycle.
  always_ff @(posedge clk) begin
    hub_reset_n <= core_reset_n;
  end

  assign slice_reset_n  = {4{core_reset_n}};
  assign packer_reset_n = core_reset_n;

  // ==========================================================================
  // Hub
  // ==========================================================================

  logic            copy_valid;
  logic [23:0]     copy_save_base;
  logic [31:0]     copy_mask_base;
  logic [4:0]      copy_enable;
  logic            invalidate;
  logic            ring_ready;

  logic [3:0]      req_read;
  logic [3:0]      req_end;
  logic [3:0][3:0] req_wave;
  logic [3:0][7:0] req_index;
  logic [3:0]      req_half;
  logic [3:0]      req_error;
  logic [3:0]      credit_return;

  logic [3:0]      ctx_release;
  logic            dn_valid;
  logic [1:0]      dn_simd;
  logic [3:0]      dn_wave;
  logic            dn_error;
  logic            hd_valid;
  logic [1:0]      hd_simd;
  logic [3:0]      hd_wave;
  logic [7:0]      hd_mask_index;
  logic [7:0]      hd_sgpr_count;
  logic [47:0]     hd_pc;
  logic [31:0]     hd_exec;
  logic [23:0]     hd_save_base;
  logic            hd_disabled;

  logic [3:0]      busy;
  logic            done_event;
  logic            wave_error_event;
  logic            mask_error_event;

  csu_hub u_hub (
    .clk                 (clk),
    .rst_n               (hub_reset_n),
    .scan_en             (scan_en),
    .seq_stop_valid      (seq_stop_valid),
    .seq_stop_simd       (seq_stop_simd),
    .seq_stop_wave       (seq_stop_wave),
    .seq_stop_pc         (seq_stop_pc),
    .seq_stop_exec       (seq_stop_exec),
    .seq_stop_mask_index (seq_stop_mask_index),
    .seq_stop_sgpr_count (seq_stop_sgpr_count),
    .seq_stop_ready      (seq_stop_ready),
    .seq_stop_ack        (seq_stop_ack),
    .seq_done_valid      (seq_done_valid),
    .seq_done_simd       (seq_done_simd),
    .seq_done_wave       (seq_done_wave),
    .seq_done_error      (seq_done_error),
    .copy_valid          (copy_valid),
    .copy_save_base      (copy_save_base),
    .copy_mask_base      (copy_mask_base),
    .copy_enable         (copy_enable),
    .invalidate          (invalidate),
    .axr_arvalid         (axr_arvalid),
    .axr_arready         (axr_arready),
    .axr_araddr          (axr_araddr),
    .axr_rvalid          (axr_rvalid),
    .axr_rready          (axr_rready),
    .axr_rdata           (axr_rdata),
    .axr_rresp           (axr_rresp),
    .axr_rlast           (axr_rlast),
    .req_read            (req_read),
    .req_end             (req_end),
    .req_wave            (req_wave),
    .req_index           (req_index),
    .req_half            (req_half),
    .req_error           (req_error),
    .credit_return       (credit_return),
    .ctx_release         (ctx_release),
    .dn_valid            (dn_valid),
    .dn_simd             (dn_simd),
    .dn_wave             (dn_wave),
    .dn_error            (dn_error),
    .hd_valid            (hd_valid),
    .hd_simd             (hd_simd),
    .hd_wave             (hd_wave),
    .hd_mask_index       (hd_mask_index),
    .hd_sgpr_count       (hd_sgpr_count),
    .hd_pc               (hd_pc),
    .hd_exec             (hd_exec),
    .hd_save_base        (hd_save_base),
    .hd_disabled         (hd_disabled),
    .busy                (busy),
    .done_event          (done_event),
    .wave_error_event    (wave_error_event),
    .mask_error_event    (mask_error_event)
  );

  // Mask reads: one INCR burst of two 16-byte beats
  assign axr_arid    = 4'd0;
  assign axr_arlen   = 8'd1;
  assign axr_arsize  = 3'd4;
  assign axr_arburst = 2'b01;
  assign axr_arcache = 4'b0011;
  assign axr_arprot  = 3'b000;

  // Saves: INCR bursts of 64-byte beats, up to 16 long
  assign axw_awid          = 4'd0;
  assign axw_awlen[7:4]    = 4'd0;
  assign axw_awsize        = 3'd6;
  assign axw_awburst       = 2'b01;
  assign axw_awcache       = 4'b0011;
  assign axw_awprot        = 3'b000;

  // Bursts start on a 64-byte line. The packer's low six address bits are
  // constant and are left unread, so that the top drives them from its own
  // constant and the packer's boundary has no untimed outputs in use.
  logic [39:0] packer_awaddr;
  assign axw_awaddr        = {packer_awaddr[39:6], 6'd0};

  // ==========================================================================
  // Slices, with their request stages above them
  // ==========================================================================

  logic [3:0]        rf_rd_valid;
  logic [3:0][511:0] rf_rd_data;
  logic [3:0]        rf_req_valid;
  logic [3:0][3:0]   rf_req_wave;
  logic [3:0][7:0]   rf_req_index;
  logic [3:0]        rf_req_half;

  logic [3:0]        tg_valid;
  logic [3:0]        tg_end;
  logic [3:0]        tg_error;
  logic [3:0]        cr_return;

  logic [3:0]        ln_valid;
  logic [3:0][511:0] ln_data;
  logic [3:0][4:0]   ln_words;
  logic [3:0]        ln_last;
  logic [3:0]        ln_error;
  logic [3:0]        ln_ready;

  assign rf_rd_valid = {rf3_rd_valid, rf2_rd_valid, rf1_rd_valid, rf0_rd_valid};
  assign rf_rd_data  = {rf3_rd_data, rf2_rd_data, rf1_rd_data, rf0_rd_data};

  assign rf0_req_valid = rf_req_valid[0];
  assign rf0_req_wave  = rf_req_wave[0];
  assign rf0_req_index = rf_req_index[0];
  assign rf0_req_half  = rf_req_half[0];
  assign rf1_req_valid = rf_req_valid[1];
  assign rf1_req_wave  = rf_req_wave[1];
  assign rf1_req_index = rf_req_index[1];
  assign rf1_req_half  = rf_req_half[1];
  assign rf2_req_valid = rf_req_valid[2];
  assign rf2_req_wave  = rf_req_wave[2];
  assign rf2_req_index = rf_req_index[2];
  assign rf2_req_half  = rf_req_half[2];
  assign rf3_req_valid = rf_req_valid[3];
  assign rf3_req_wave  = rf_req_wave[3];
  assign rf3_req_index = rf_req_index[3];
  assign rf3_req_half  = rf_req_half[3];

  csu_req_stage u_req0 (
    .clk           (clk),
    .rst_n         (hub_reset_n),
    .req_read      (req_read[0]),
    .req_end       (req_end[0]),
    .req_wave      (req_wave[0]),
    .req_index     (req_index[0]),
    .req_half      (req_half[0]),
    .req_error     (req_error[0]),
    .credit_return (credit_return[0]),
    .rf_req_valid  (rf_req_valid[0]),
    .rf_req_wave   (rf_req_wave[0]),
    .rf_req_index  (rf_req_index[0]),
    .rf_req_half   (rf_req_half[0]),
    .tg_valid      (tg_valid[0]),
    .tg_end        (tg_end[0]),
    .tg_error      (tg_error[0]),
    .cr_return     (cr_return[0])
  );

  csu_req_stage u_req1 (
    .clk           (clk),
    .rst_n         (hub_reset_n),
    .req_read      (req_read[1]),
    .req_end       (req_end[1]),
    .req_wave      (req_wave[1]),
    .req_index     (req_index[1]),
    .req_half      (req_half[1]),
    .req_error     (req_error[1]),
    .credit_return (credit_return[1]),
    .rf_req_valid  (rf_req_valid[1]),
    .rf_req_wave   (rf_req_wave[1]),
    .rf_req_index  (rf_req_index[1]),
    .rf_req_half   (rf_req_half[1]),
    .tg_valid      (tg_valid[1]),
    .tg_end        (tg_end[1]),
    .tg_error      (tg_error[1]),
    .cr_return     (cr_return[1])
  );

  csu_req_stage u_req2 (
    .clk           (clk),
    .rst_n         (hub_reset_n),
    .req_read      (req_read[2]),
    .req_end       (req_end[2]),
    .req_wave      (req_wave[2]),
    .req_index     (req_index[2]),
    .req_half      (req_half[2]),
    .req_error     (req_error[2]),
    .credit_return (credit_return[2]),
    .rf_req_valid  (rf_req_valid[2]),
    .rf_req_wave   (rf_req_wave[2]),
    .rf_req_index  (rf_req_index[2]),
    .rf_req_half   (rf_req_half[2]),
    .tg_valid      (tg_valid[2]),
    .tg_end        (tg_end[2]),
    .tg_error      (tg_error[2]),
    .cr_return     (cr_return[2])
  );

  csu_req_stage u_req3 (
    .clk           (clk),
    .rst_n         (hub_reset_n),
    .req_read      (req_read[3]),
    .req_end       (req_end[3]),
    .req_wave      (req_wave[3]),
    .req_index     (req_index[3]),
    .req_half      (req_half[3]),
    .req_error     (req_error[3]),
    .credit_return (credit_return[3]),
    .rf_req_valid  (rf_req_valid[3]),
    .rf_req_wave   (rf_req_wave[3]),
    .rf_req_index  (rf_req_index[3]),
    .rf_req_half   (rf_req_half[3]),
    .tg_valid      (tg_valid[3]),
    .tg_end        (tg_end[3]),
    .tg_error      (tg_error[3]),
    .cr_return     (cr_return[3])
  );

  csu_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_reset_n[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .rf_rd_valid (rf_rd_valid[0]),
    .rf_rd_data  (rf_rd_data[0]),
    .tg_valid    (tg_valid[0]),
    .tg_index    (rf_req_index[0]),
    .tg_half     (rf_req_half[0]),
    .tg_end      (tg_end[0]),
    .tg_error    (tg_error[0]),
    .cr_return   (cr_return[0]),
    .ln_valid    (ln_valid[0]),
    .ln_data     (ln_data[0]),
    .ln_words    (ln_words[0]),
    .ln_last     (ln_last[0]),
    .ln_error    (ln_error[0]),
    .ln_ready    (ln_ready[0])
  );

  csu_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_reset_n[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .rf_rd_valid (rf_rd_valid[1]),
    .rf_rd_data  (rf_rd_data[1]),
    .tg_valid    (tg_valid[1]),
    .tg_index    (rf_req_index[1]),
    .tg_half     (rf_req_half[1]),
    .tg_end      (tg_end[1]),
    .tg_error    (tg_error[1]),
    .cr_return   (cr_return[1]),
    .ln_valid    (ln_valid[1]),
    .ln_data     (ln_data[1]),
    .ln_words    (ln_words[1]),
    .ln_last     (ln_last[1]),
    .ln_error    (ln_error[1]),
    .ln_ready    (ln_ready[1])
  );

  csu_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_reset_n[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .rf_rd_valid (rf_rd_valid[2]),
    .rf_rd_data  (rf_rd_data[2]),
    .tg_valid    (tg_valid[2]),
    .tg_index    (rf_req_index[2]),
    .tg_half     (rf_req_half[2]),
    .tg_end      (tg_end[2]),
    .tg_error    (tg_error[2]),
    .cr_return   (cr_return[2]),
    .ln_valid    (ln_valid[2]),
    .ln_data     (ln_data[2]),
    .ln_words    (ln_words[2]),
    .ln_last     (ln_last[2]),
    .ln_error    (ln_error[2]),
    .ln_ready    (ln_ready[2])
  );

  csu_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_reset_n[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .rf_rd_valid (rf_rd_valid[3]),
    .rf_rd_data  (rf_rd_data[3]),
    .tg_valid    (tg_valid[3]),
    .tg_index    (rf_req_index[3]),
    .tg_half     (rf_req_half[3]),
    .tg_end      (tg_end[3]),
    .tg_error    (tg_error[3]),
    .cr_return   (cr_return[3]),
    .ln_valid    (ln_valid[3]),
    .ln_data     (ln_data[3]),
    .ln_words    (ln_words[3]),
    .ln_last     (ln_last[3]),
    .ln_error    (ln_error[3]),
    .ln_ready    (ln_ready[3])
  );

  // ==========================================================================
  // Packer
  // ==========================================================================

  csu_packer u_packer (
    .clk           (clk),
    .rst_n         (packer_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .sl0_valid     (ln_valid[0]),
    .sl0_data      (ln_data[0]),
    .sl0_words     (ln_words[0]),
    .sl0_last      (ln_last[0]),
    .sl0_error     (ln_error[0]),
    .sl0_ready     (ln_ready[0]),
    .sl1_valid     (ln_valid[1]),
    .sl1_data      (ln_data[1]),
    .sl1_words     (ln_words[1]),
    .sl1_last      (ln_last[1]),
    .sl1_error     (ln_error[1]),
    .sl1_ready     (ln_ready[1]),
    .sl2_valid     (ln_valid[2]),
    .sl2_data      (ln_data[2]),
    .sl2_words     (ln_words[2]),
    .sl2_last      (ln_last[2]),
    .sl2_error     (ln_error[2]),
    .sl2_ready     (ln_ready[2]),
    .sl3_valid     (ln_valid[3]),
    .sl3_data      (ln_data[3]),
    .sl3_words     (ln_words[3]),
    .sl3_last      (ln_last[3]),
    .sl3_error     (ln_error[3]),
    .sl3_ready     (ln_ready[3]),
    .hd_valid      (hd_valid),
    .hd_simd       (hd_simd),
    .hd_wave       (hd_wave),
    .hd_mask_index (hd_mask_index),
    .hd_sgpr_count (hd_sgpr_count),
    .hd_pc         (hd_pc),
    .hd_exec       (hd_exec),
    .hd_save_base  (hd_save_base),
    .hd_disabled   (hd_disabled),
    .sg_valid      (seq_sgpr_valid),
    .sg_data       (seq_sgpr_data),
    .sg_last       (seq_sgpr_last),
    .sg_ready      (seq_sgpr_ready),
    .ctx_release   (ctx_release),
    .dn_valid      (dn_valid),
    .dn_simd       (dn_simd),
    .dn_wave       (dn_wave),
    .dn_error      (dn_error),
    .axw_awvalid   (axw_awvalid),
    .axw_awready   (axw_awready),
    .axw_awaddr    (packer_awaddr),
    .axw_awlen     (axw_awlen[3:0]),
    .axw_wvalid    (axw_wvalid),
    .axw_wready    (axw_wready),
    .axw_wdata     (axw_wdata),
    .axw_wstrb     (axw_wstrb),
    .axw_wlast     (axw_wlast),
    .axw_bvalid    (axw_bvalid),
    .axw_bready    (axw_bready),
    .axw_bresp     (axw_bresp)
  );

  // ==========================================================================
  // Register ring and crossings
  // ==========================================================================

  logic [23:0] save_base;
  logic [31:0] mask_base;
  logic [4:0]  enable;
  logic        config_write;
  logic        invalidate_write;
  logic        cfg_pending;
  logic        update;
  logic [7:0]  update_count;
  logic        update_wave_error;
  logic        update_mask_error;
  logic [3:0]  ring_busy;

  csu_ring_node u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .ring_id           (ring_id),
    .ring_in_valid     (ring_in_valid),
    .ring_in_write     (ring_in_write),
    .ring_in_node      (ring_in_node),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_write    (ring_out_write),
    .ring_out_node     (ring_out_node),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .save_base         (save_base),
    .mask_base         (mask_base),
    .enable            (enable),
    .config_write      (config_write),
    .invalidate_write  (invalidate_write),
    .cfg_pending       (cfg_pending),
    .update            (update),
    .update_count      (update_count),
    .update_wave_error (update_wave_error),
    .update_mask_error (update_mask_error),
    .busy              (ring_busy)
  );

  csu_cfg_cross u_cfg (
    .scan_en          (scan_en),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_reset_n),
    .save_base        (save_base),
    .mask_base        (mask_base),
    .enable           (enable),
    .config_write     (config_write),
    .invalidate_write (invalidate_write),
    .cfg_pending      (cfg_pending),
    .clk              (clk),
    .rst_n            (hub_reset_n),
    .ring_ready       (ring_ready),
    .copy_valid       (copy_valid),
    .copy_save_base   (copy_save_base),
    .copy_mask_base   (copy_mask_base),
    .copy_enable      (copy_enable),
    .invalidate       (invalidate)
  );

  csu_status_cross u_status (
    .clk               (clk),
    .rst_n             (hub_reset_n),
    .ring_ready        (ring_ready),
    .done_event        (done_event),
    .wave_error_event  (wave_error_event),
    .mask_error_event  (mask_error_event),
    .busy              (busy),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .update            (update),
    .update_count      (update_count),
    .update_wave_error (update_wave_error),
    .update_mask_error (update_mask_error),
    .ring_busy         (ring_busy)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top's own chains are stitched after placement
  assign scan_out[22:20] = 3'd0;

endmodule
