// ============================================================================
// csu_packer_staging.sv: output line staging and the AXI write data channel
// ============================================================================
module csu_packer_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         emit_valid,
  input  logic [511:0] emit_data,

  input  logic         close_valid,
  input  logic [3:0]   close_length,
  input  logic         close_end,
  input  logic [4:0]   close_words,

  output logic         staging_ok,

  output logic         axw_wvalid,
  input  logic         axw_wready,
  output logic [511:0] axw_wdata,
  output logic [63:0]  axw_wstrb,
  output logic         axw_wlast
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

  // Room kept for the lines granted but not yet emitted
  localparam logic [7:0] STAGING_LIMIT = 8'd120;

  // Lines in the read pipe, the read registers and the W registers
  localparam logic [2:0] OUTPUT_SLOTS = 3'd4;

  // ==========================================================================
  // Pointers: allocated, written, closed and read lines
  // ==========================================================================
  logic [7:0] alloc_ptr;
  logic [7:0] alloc_before;
  logic [7:0] written_ptr;
  logic [7:0] closed_ptr;
  logic [7:0] read_ptr;

  logic [1:0] bank_read;
  logic [1:0] bank_write;
  logic [1:0] bank_emit;
  logic       read_go;
  logic [2:0] out_count;

  // ==========================================================================
  // Hold registers, one per bank, in front of the SRAM ports
  // ==========================================================================
  // Reads take the port first. A line that loses its port is written in the
  // next cycle, when the read has moved on to the other bank.
  logic         hold_valid [2];
  logic [5:0]   hold_addr  [2];
  logic [511:0] hold_data  [2];
  logic [511:0] bank_rdata [2];

  generate
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic         hold_clk;
      logic [511:0] hold_q;

      assign bank_emit[b]  = emit_valid && (alloc_ptr[0] == 1'(b));
      assign bank_read[b]  = read_go && (read_ptr[0] == 1'(b));
      assign bank_write[b] = hold_valid[b] && !bank_read[b];

      csu_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (bank_emit[b]),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        hold_q <= emit_data;
      end

      assign hold_data[b] = hold_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          hold_valid[b] <= 1'b0;
        end else if (bank_emit[b]) begin
          hold_valid[b] <= 1'b1;
        end else if (bank_write[b]) begin
          hold_valid[b] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (bank_emit[b]) begin
          hold_addr[b] <= alloc_ptr[6:1];
        end
      end

      for (genvar h = 0; h < 2; h++) begin : g_half
        csu_sram_64x256 u_sram (
          .clk    (clk),
          .enable (bank_read[b] || bank_write[b]),
          .write  (bank_write[b]),
          .addr   (bank_read[b] ? read_ptr[6:1] : hold_addr[b]),
          .wdata  (hold_data[b][256*h +: 256]),
          .rdata  (bank_rdata[b][256*h +: 256])
        );
      end

      hold_written_in_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
        bank_emit[b] |-> (!hold_valid[b] || bank_write[b]));
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr    <= '0;
      alloc_before <= '0;
      written_ptr  <= '0;
      closed_ptr   <= '0;
      staging_ok   <= 1'b0;
    end else begin
      if (emit_valid) begin
        alloc_ptr <= alloc_ptr + 8'd1;
      end
      alloc_before <= alloc_ptr;
      written_ptr  <= written_ptr + 8'(bank_write[0]) + 8'(bank_write[1]);
      // A burst is closed one cycle after its last line's allocation
      if (close_valid) begin
        closed_ptr <= alloc_before;
      end
      staging_ok <= (alloc_ptr - read_ptr) < STAGING_LIMIT;
    end
  end

  // ==========================================================================
  // Read scheduling, one line per cycle in staging order
  // ==========================================================================
  logic [9:0]  burst_head;
  logic [5:0]  burst_count;
  logic [3:0]  beat;
  logic        beat_last;
  logic [4:0]  beat_words;

  csu_packer_fifo #(
    .WIDTH (10),
    .DEPTH (32)
  ) u_bursts (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (close_valid),
    .push_data ({close_length, close_end, close_words}),
    .pop       (read_go && beat_last),
    .head_data (burst_head),
    .count     (burst_count)
  );

  assign read_go    = (closed_ptr != read_ptr) && (written_ptr != read_ptr) && (out_count < OUTPUT_SLOTS);
  assign beat_last  = (beat == burst_head[9:6]);
  assign beat_words = (beat_last && burst_head[5]) ? burst_head[4:0] : 5'd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      beat     <= '0;
    end else if (read_go) begin
      read_ptr <= read_ptr + 8'd1;
      if (beat_last) begin
        beat <= '0;
      end else begin
        beat <= beat + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Read data: pipe, one register per bank, a spare and the W register
  // ==========================================================================
  logic         pipe_valid;
  logic         pipe_bank;
  logic         pipe_last;
  logic [4:0]   pipe_words;
  logic [15:0]  pipe_mask;

  logic         rd_valid [2];
  logic         rd_last  [2];
  logic [15:0]  rd_mask  [2];
  logic [511:0] rd_data  [2];
  logic         rd_next;
  logic         rd_next_data;

  logic         spare_valid;
  logic         spare_last;
  logic [15:0]  spare_mask;
  logic [511:0] spare_data;
  logic         spare_clk;

  logic         w_clk;
  logic         w_free;
  logic         w_from_spare;
  logic         w_from_rd;
  logic         spare_from_rd;
  logic         spare_load;
  logic         rd_move;
  logic         w_load;
  logic         w_take;
  logic         head_last;
  logic [15:0]  head_mask;
  logic [63:0]  head_strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= 1'b0;
    end else begin
      pipe_valid <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    pipe_bank  <= read_ptr[0];
    pipe_last  <= beat_last;
    pipe_words <= beat_words;
  end

  // Words to strobe, as a mask from here on
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      pipe_mask[w] = 5'(w) < pipe_words;
    end
  end

  // The SRAM output is registered before any logic
  generate
    for (genvar b = 0; b < 2; b++) begin : g_read
      logic         rd_land;
      logic         rd_clk;
      logic [511:0] rd_q;

      assign rd_land = pipe_valid && (pipe_bank == 1'(b));

      csu_clock_gate u_rd_gate (
        .clk         (clk),
        .enable      (rd_land),
        .test_enable (scan_en),
        .gated_clk   (rd_clk)
      );

      always_ff @(posedge rd_clk) begin
        rd_q <= bank_rdata[b];
      end

      assign rd_data[b] = rd_q;

      always_ff @(posedge clk) begin
        if (rd_land) begin
          rd_last[b]  <= pipe_last;
          rd_mask[b]  <= pipe_mask;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          rd_valid[b] <= 1'b0;
        end else if (rd_land) begin
          rd_valid[b] <= 1'b1;
        end else if (rd_move && (rd_next == 1'(b))) begin
          rd_valid[b] <= 1'b0;
        end
      end

      read_register_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
        rd_land |-> (!rd_valid[b] || (rd_move && (rd_next == 1'(b)))));
    end
  endgenerate

  // The oldest line moves one place forward each cycle
  assign w_free        = !axw_wvalid || axw_wready;
  assign w_from_spare  = w_free && spare_valid;
  assign w_from_rd     = w_free && !spare_valid && rd_valid[rd_next];
  assign spare_from_rd = rd_valid[rd_next] && !w_from_rd && (!spare_valid || w_from_spare);
  assign rd_move       = w_from_rd || spare_from_rd;
  assign w_load        = w_from_spare || w_from_rd;
  assign w_take        = axw_wvalid && axw_wready;

  // The spare's data also loads when the line goes on to W instead, which
  // keeps the slave's ready one gate from this clock gate
  assign spare_load    = rd_valid[rd_next] && (!spare_valid || w_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_next      <= 1'b0;
      rd_next_data <= 1'b0;
      spare_valid  <= 1'b0;
      axw_wvalid   <= 1'b0;
      out_count    <= '0;
    end else begin
      if (rd_move) begin
        rd_next      <= !rd_next;
        rd_next_data <= !rd_next_data;
      end
      spare_valid <= spare_from_rd || (spare_valid && !w_from_spare);
      if (w_free) begin
        axw_wvalid <= w_load;
      end
      out_count <= out_count + 3'(read_go) - 3'(w_take);
    end
  end

  csu_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  // A copy of rd_next steers the 512-bit selects, the other the control
  always_ff @(posedge spare_clk) begin
    spare_data <= rd_data[rd_next_data];
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_last  <= rd_last[rd_next];
      spare_mask  <= rd_mask[rd_next];
    end
  end

  // ==========================================================================
  // W channel registers
  // ==========================================================================
  assign head_last  = spare_valid ? spare_last : rd_last[rd_next];
  assign head_mask  = spare_valid ? spare_mask : rd_mask[rd_next];

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      head_strobe[4*w +: 4] = {4{head_mask[w]}};
    end
  end

  // The gate also opens in reset, so that the strobes and wlast start known
  csu_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  // The source follows from registered state alone; the slave's ready only
  // opens the clock gate
  always_ff @(posedge w_clk) begin
    if (spare_valid) begin
      axw_wdata <= spare_data;
    end else if (rd_next_data) begin
      axw_wdata <= rd_data[1];
    end else begin
      axw_wdata <= rd_data[0];
    end
  end

  always_ff @(posedge w_clk) begin
    if (!rst_n) begin
      axw_wlast <= 1'b0;
      axw_wstrb <= '0;
    end else begin
      axw_wlast <= head_last;
      axw_wstrb <= head_strobe;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  logic [7:0] ready_ptr;
  logic [7:0] sent_ptr;

  assign ready_ptr = ((closed_ptr - read_ptr) < (written_ptr - read_ptr)) ? closed_ptr : written_ptr;
  assign sent_ptr  = read_ptr - 8'(out_count);

  // Once the oldest unsent line has been written to staging with its burst
  // closed for three cycles, W is valid in every cycle in which the slave is
  // ready. ready_ptr is the end of the readable lines, sent_ptr that of the
  // lines already handed over.
  closed_line_sent: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (($past(ready_ptr, 3) != sent_ptr) && axw_wready) |-> axw_wvalid);

  burst_info_present: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    read_go |-> (burst_count != 6'd0));

  output_slots_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    out_count <= OUTPUT_SLOTS);

endmodule
