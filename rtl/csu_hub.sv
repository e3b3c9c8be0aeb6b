// ============================================================================
// csu_hub.sv: stop control, mask cache, fills and read schedulers
// ============================================================================
module csu_hub (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Sequencer
  input  logic            seq_stop_valid,
  input  logic [1:0]      seq_stop_simd,
  input  logic [3:0]      seq_stop_wave,
  input  logic [47:0]     seq_stop_pc,
  input  logic [31:0]     seq_stop_exec,
  input  logic [7:0]      seq_stop_mask_index,
  input  logic [7:0]      seq_stop_sgpr_count,
  output logic [3:0]      seq_stop_ready,
  output logic            seq_stop_ack,
  output logic            seq_done_valid,
  output logic [1:0]      seq_done_simd,
  output logic [3:0]      seq_done_wave,
  output logic            seq_done_error,

  // Configuration copy
  input  logic            copy_valid,
  input  logic [23:0]     copy_save_base,
  input  logic [31:0]     copy_mask_base,
  input  logic [4:0]      copy_enable,
  input  logic            invalidate,

  // AXI4 read
  output logic            axr_arvalid,
  input  logic            axr_arready,
  output logic [39:0]     axr_araddr,
  input  logic            axr_rvalid,
  output logic            axr_rready,
  input  logic [127:0]    axr_rdata,
  input  logic [1:0]      axr_rresp,
  input  logic            axr_rlast,

  // Requests and tags, one set per SIMD
  output logic [3:0]      req_read,
  output logic [3:0]      req_end,
  output logic [3:0][3:0] req_wave,
  output logic [3:0][7:0] req_index,
  output logic [3:0]      req_half,
  output logic [3:0]      req_error,
  input  logic [3:0]      credit_return,

  // Packer
  input  logic [3:0]      ctx_release,
  input  logic            dn_valid,
  input  logic [1:0]      dn_simd,
  input  logic [3:0]      dn_wave,
  input  logic            dn_error,
  output logic            hd_valid,
  output logic [1:0]      hd_simd,
  output logic [3:0]      hd_wave,
  output logic [7:0]      hd_mask_index,
  output logic [7:0]      hd_sgpr_count,
  output logic [47:0]     hd_pc,
  output logic [31:0]     hd_exec,
  output logic [23:0]     hd_save_base,
  output logic            hd_disabled,

  // Status events
  output logic [3:0]      busy,
  output logic            done_event,
  output logic            wave_error_event,
  output logic            mask_error_event
);

  logic [3:0]   sched_idle;
  logic [3:0]   credit_ok;
  logic         lookup;
  logic [3:0]   hit;
  logic [3:0][15:0] hit_group;
  logic         miss;
  logic [1:0]   result_simd;
  logic [255:0] cache_mask;
  logic [3:0]   fill_load;
  logic [3:0][15:0] fill_load_group;
  logic         commit_error;
  logic [255:0] commit_mask;
  logic         fill_write;
  logic [7:0]   fill_index;
  logic [255:0] fill_data;

  // ==========================================================================
  // Stop control, cycle 0
  // ==========================================================================

  csu_stop_ctrl u_stop (
    .clk                 (clk),
    .rst_n               (rst_n),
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
    .copy_enable         (copy_enable),
    .sched_idle          (sched_idle),
    .credit_ok           (credit_ok),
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
    .wave_error_event    (wave_error_event)
  );

  // ==========================================================================
  // Mask cache, cycles 1 and 2
  // ==========================================================================

  // The descriptor register doubles as the lookup stage. A disabled wave
  // reads nothing.
  assign lookup = hd_valid & ~hd_disabled;

  csu_mask_cache u_cache (
    .clk          (clk),
    .rst_n        (rst_n),
    .lookup       (lookup),
    .lookup_simd  (hd_simd),
    .lookup_index (hd_mask_index),
    .hit          (hit),
    .hit_group    (hit_group),
    .miss         (miss),
    .result_simd  (result_simd),
    .cache_mask   (cache_mask),
    .fill_write   (fill_write),
    .fill_index   (fill_index),
    .fill_data    (fill_data),
    .invalidate   (invalidate)
  );

  // ==========================================================================
  // Fills
  // ==========================================================================

  csu_fill_engine u_fill (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .accept       (seq_stop_ack),
    .accept_simd  (hd_simd),
    .accept_index (hd_mask_index),
    .mask_base    (copy_mask_base),
    .lookup       (lookup),
    .miss         (miss),
    .miss_simd    (result_simd),
    .invalidate   (invalidate),
    .axr_arvalid  (axr_arvalid),
    .axr_arready  (axr_arready),
    .axr_araddr   (axr_araddr),
    .axr_rvalid   (axr_rvalid),
    .axr_rready   (axr_rready),
    .axr_rdata    (axr_rdata),
    .axr_rresp    (axr_rresp),
    .axr_rlast    (axr_rlast),
    .fill_load    (fill_load),
    .fill_load_group (fill_load_group),
    .commit_error (commit_error),
    .commit_mask  (commit_mask),
    .fill_write   (fill_write),
    .fill_index   (fill_index),
    .fill_data    (fill_data)
  );

  assign mask_error_event = (|fill_load) & commit_error;

  // ==========================================================================
  // Schedulers, cycle 3 on
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_sched
    csu_sched u_sched (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .start         (lookup && hd_simd == 2'(s)),
      .start_wave    (hd_wave),
      .load_cache    (hit[s]),
      .load_group    (hit_group[s]),
      .cache_mask    (cache_mask),
      .load_fill     (fill_load[s]),
      .fill_group    (fill_load_group[s]),
      .fill_mask     (commit_mask),
      .fill_error    (commit_error),
      .credit_return (credit_return[s]),
      .idle          (sched_idle[s]),
      .credit_ok     (credit_ok[s]),
      .req_read      (req_read[s]),
      .req_end       (req_end[s]),
      .req_wave      (req_wave[s]),
      .req_index     (req_index[s]),
      .req_half      (req_half[s]),
      .req_error     (req_error[s])
    );
  end

endmodule
