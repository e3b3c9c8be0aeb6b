// ============================================================================
// csu_packer_response.sv: write responses and done reports
// ============================================================================
module csu_packer_response (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       close_valid,
  input  logic [1:0] close_simd,
  input  logic [3:0] close_wave,
  input  logic       close_end,
  input  logic       close_error,
  output logic       track_ok,

  input  logic       wave_start,
  input  logic [1:0] wave_simd,
  input  logic       discard_done,
  input  logic [1:0] discard_simd,
  input  logic [3:0] discard_wave,
  output logic [3:0] discard_release,

  input  logic       axw_bvalid,
  output logic       axw_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0] axw_bresp,
  // verilator lint_on UNUSEDSIGNAL

  output logic       dn_valid,
  output logic [1:0] dn_simd,
  output logic [3:0] dn_wave,
  output logic       dn_error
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

  // The grant stops while more than 24 bursts wait for their response. As
  // for the address queue, the six lines granted before the stop takes
  // effect can close six more bursts, 30 of the 32 entries.
  localparam logic [5:0] TRACK_LIMIT = 6'd24;

  // ==========================================================================
  // Bursts waiting for their response, in issue order
  // ==========================================================================
  logic [7:0] track_head;
  logic [5:0] track_count;
  logic       b_valid;
  logic       b_error;
  logic       b_taken;
  logic       b_fire;
  logic       b_seen;
  logic [1:0] b_simd;
  logic [3:0] b_wave;
  logic       b_end;
  logic       b_line_error;
  logic       b_fail;
  logic       b_done;
  logic [3:0] wave_error;
  logic       report_error;

  csu_packer_fifo #(
    .WIDTH (8),
    .DEPTH (32)
  ) u_track (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (close_valid),
    .push_data ({close_simd, close_wave, close_end, close_error}),
    .pop       (b_fire),
    .head_data (track_head),
    .count     (track_count)
  );

  // ==========================================================================
  // B channel, registered at the port
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axw_bready <= 1'b0;
      b_valid    <= 1'b0;
      b_taken    <= 1'b0;
      track_ok   <= 1'b0;
    end else begin
      axw_bready <= 1'b1;
      b_valid    <= axw_bvalid;
      b_taken    <= axw_bready;
      track_ok   <= (track_count <= TRACK_LIMIT);
    end
  end

  // OKAY and EXOKAY pass, SLVERR and DECERR fail
  always_ff @(posedge clk) begin
    b_error <= axw_bresp[1];
  end

  assign b_fire = b_valid && b_taken;

  // The response meets its burst's record one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_seen <= 1'b0;
    end else begin
      b_seen <= b_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (b_fire) begin
      b_simd       <= track_head[7:6];
      b_wave       <= track_head[5:2];
      b_end        <= track_head[1];
      b_line_error <= track_head[0];
      b_fail       <= b_error;
    end
  end

  assign b_done       = b_seen && b_end;
  assign report_error = wave_error[b_simd] || b_fail || b_line_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wave_error <= '0;
    end else if (b_seen) begin
      if (b_end) begin
        wave_error[b_simd] <= 1'b0;
      end else if (b_fail) begin
        wave_error[b_simd] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Disabled waves, reported after the earlier waves of their SIMD
  // ==========================================================================
  // Done reports of one SIMD keep stop order, so a disabled wave waits until
  // every earlier wave of its SIMD is reported, and in a cycle without a
  // B-driven report. Its context release goes out with the report, so no later
  // wave of that SIMD can start before it.
  logic [5:0] waves_open [4];
  logic       started;
  logic [1:0] started_simd;
  logic [3:0] held;
  logic [3:0] held_wave [4];
  logic [3:0] held_ready;
  logic       held_report;
  logic [1:0] held_simd;

  // A wave is counted in the cycle after its descriptor's grant, before any
  // later disabled wave of its SIMD can be held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= wave_start;
    end
  end

  always_ff @(posedge clk) begin
    started_simd <= wave_simd;
  end

  generate
    for (genvar s = 0; s < 4; s++) begin : g_simd
      logic wave_in;
      logic wave_out;

      assign wave_in       = started && (started_simd == 2'(s));
      assign wave_out      = b_done && (b_simd == 2'(s));
      assign held_ready[s] = held[s] && (waves_open[s] == 6'd0);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          waves_open[s] <= '0;
          held[s]       <= 1'b0;
        end else begin
          if (wave_in && !wave_out) begin
            waves_open[s] <= waves_open[s] + 6'd1;
          end else if (wave_out && !wave_in) begin
            waves_open[s] <= waves_open[s] - 6'd1;
          end
          if (discard_done && (discard_simd == 2'(s))) begin
            held[s] <= 1'b1;
          end else if (held_report && (held_simd == 2'(s))) begin
            held[s] <= 1'b0;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (discard_done && (discard_simd == 2'(s))) begin
          held_wave[s] <= discard_wave;
        end
      end

      held_after_release: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
        (discard_done && (discard_simd == 2'(s))) |-> !held[s]);
    end
  endgenerate

  always_comb begin
    held_simd = '0;
    for (int s = 3; s >= 0; s--) begin
      if (held_ready[s]) begin
        held_simd = 2'(s);
      end
    end
  end

  assign held_report = !b_done && (held_ready != 4'd0);

  always_comb begin
    discard_release = '0;
    if (held_report) begin
      discard_release[held_simd] = 1'b1;
    end
  end

  // ==========================================================================
  // Done reports, one per cycle
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_valid <= 1'b0;
      dn_simd  <= '0;
      dn_wave  <= '0;
      dn_error <= 1'b0;
    end else begin
      dn_valid <= b_done || held_report;
      if (b_done) begin
        dn_simd  <= b_simd;
        dn_wave  <= b_wave;
        dn_error <= report_error;
      end else if (held_report) begin
        dn_simd  <= held_simd;
        dn_wave  <= held_wave[held_simd];
        dn_error <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  response_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    b_fire |-> (track_count != 6'd0));

endmodule
