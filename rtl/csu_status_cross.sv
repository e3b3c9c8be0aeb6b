// ============================================================================
// csu_status_cross.sv: status handshake and busy bits to ring_clk
// ============================================================================
module csu_status_cross (
  // Core side
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_ready,
  input  logic       done_event,
  input  logic       wave_error_event,
  input  logic       mask_error_event,
  input  logic [3:0] busy,

  // Ring side
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       update,
  output logic [7:0] update_count,
  output logic       update_wave_error,
  output logic       update_mask_error,
  output logic [3:0] ring_busy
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

  logic       request;
  logic       ack_seen;
  logic       start;
  logic [7:0] done_count;
  logic       wave_error;
  logic       mask_error;
  logic       request_seen;
  logic       acknowledge;

  // ==========================================================================
  // Core side
  // ==========================================================================

  csu_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (ack_seen)
  );

  assign start = ring_ready & ~request & ~ack_seen & (done_count != 8'd0 | wave_error | mask_error);

  // Events that come while the ring side is in reset are dropped with the
  // transfer in flight, as its registers are being cleared.
  always_ff @(posedge clk) begin
    if (!rst_n || !ring_ready) begin
      request    <= 1'b0;
      done_count <= '0;
      wave_error <= 1'b0;
      mask_error <= 1'b0;
    end else begin
      done_count <= (start ? 8'd0 : done_count) + 8'(done_event);
      wave_error <= wave_error_event | (wave_error & ~start);
      mask_error <= mask_error_event | (mask_error & ~start);
      if (start) begin
        request <= 1'b1;
      end else if (ack_seen) begin
        request <= 1'b0;
      end
    end
  end

  // Transfer register, held from the request until the acknowledge falls
  always_ff @(posedge clk) begin
    if (start) begin
      update_count      <= done_count;
      update_wave_error <= wave_error;
      update_mask_error <= mask_error;
    end
  end

  // ==========================================================================
  // Ring side
  // ==========================================================================

  csu_sync u_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign update = request_seen & ~acknowledge;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_busy
    csu_sync u_busy_sync (
      .clk   (ring_clk),
      .rst_n (ring_rst_n),
      .d     (busy[s]),
      .q     (ring_busy[s])
    );
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  count_no_wrap: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(done_event && !start && done_count == 8'hff)
  );

endmodule
