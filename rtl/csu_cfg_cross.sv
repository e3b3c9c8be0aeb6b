// ============================================================================
// csu_cfg_cross.sv: configuration handshake from ring_clk to clk
// ============================================================================
module csu_cfg_cross (
  input  logic        scan_en,

  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [23:0] save_base,
  input  logic [31:0] mask_base,
  input  logic [4:0]  enable,
  input  logic        config_write,
  input  logic        invalidate_write,
  output logic        cfg_pending,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        ring_ready,
  output logic        copy_valid,
  output logic [23:0] copy_save_base,
  output logic [31:0] copy_mask_base,
  output logic [4:0]  copy_enable,
  output logic        invalidate
);

  logic        ring_alive;
  logic        resync;
  logic        dirty;
  logic        invalidate_pending;
  logic        loaded;
  logic        request;
  logic        ack_seen;
  logic        copy_wanted_seen;
  logic        core_alive_seen;
  logic        start;
  logic        transfer_clk;
  logic [23:0] transfer_save_base;
  logic [31:0] transfer_mask_base;
  logic [4:0]  transfer_enable;
  logic        transfer_invalidate;

  logic        request_seen;
  logic        acknowledge;
  logic        arrive;
  logic        copy_valid_next;
  logic        copy_wanted;
  logic        core_alive;
  logic        copy_clk;

  // ==========================================================================
  // Ring side
  // ==========================================================================

  csu_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (ack_seen)
  );

  csu_sync u_wanted_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (copy_wanted),
    .q     (copy_wanted_seen)
  );

  csu_sync u_core_alive_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_alive),
    .q     (core_alive_seen)
  );

  // A transfer starts one cycle after reset at the earliest, so the core side
  // sees ring_alive before the request of the transfer that follows a reset.
  // A transfer still open when the core side enters reset is abandoned and
  // started again once it has left reset, so every copy taken after a reset
  // comes from a transfer started after it. The request rises a ring cycle
  // after the transfer register loads, so the data have settled long before
  // the core side, two clk edges after the request, copies them.
  assign start = ring_alive & core_alive_seen & ~loaded & ~request & ~ack_seen & (dirty | resync | copy_wanted_seen);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_alive         <= 1'b0;
      resync             <= 1'b1;
      dirty              <= 1'b0;
      invalidate_pending <= 1'b0;
      loaded             <= 1'b0;
      request            <= 1'b0;
      cfg_pending        <= 1'b0;
    end else begin
      ring_alive         <= 1'b1;
      resync             <= (resync & ~start) | ((loaded | request) & ~core_alive_seen);
      dirty              <= config_write | (dirty & ~start);
      invalidate_pending <= invalidate_write | (invalidate_pending & ~start);
      loaded             <= start;
      if (loaded && core_alive_seen) begin
        request <= 1'b1;
      end else if (ack_seen || !core_alive_seen) begin
        request <= 1'b0;
      end
      if (config_write) begin
        cfg_pending <= 1'b1;
      end else if (request && ack_seen && !dirty) begin
        cfg_pending <= 1'b0;
      end
    end
  end

  // Transfer register, held from the request until the acknowledge falls
  csu_clock_gate u_transfer_gate (
    .clk         (ring_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_save_base  <= save_base;
    transfer_mask_base  <= mask_base;
    transfer_enable     <= enable;
    transfer_invalidate <= invalidate_pending;
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  csu_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  csu_sync u_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_alive),
    .q     (ring_ready)
  );

  assign arrive          = request_seen & ~acknowledge;
  assign copy_valid_next = ring_ready & (copy_valid | arrive);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      core_alive  <= 1'b0;
      copy_valid  <= 1'b0;
      copy_wanted <= 1'b0;
      invalidate  <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      core_alive  <= 1'b1;
      copy_valid  <= copy_valid_next;
      copy_wanted <= ~copy_valid_next;
      invalidate  <= arrive & transfer_invalidate;
    end
  end

  csu_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_save_base <= transfer_save_base;
    copy_mask_base <= transfer_mask_base;
    copy_enable    <= transfer_enable;
  end

endmodule
