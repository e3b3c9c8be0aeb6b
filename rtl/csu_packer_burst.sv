// ============================================================================
// csu_packer_burst.sv: burst building and the AXI write address channel
// ============================================================================
module csu_packer_burst (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        emit_valid,
  input  logic [1:0]  emit_ctx,
  input  logic [33:0] emit_addr,
  input  logic [3:0]  emit_wave,
  input  logic [4:0]  emit_words,
  input  logic        emit_end,
  input  logic        emit_error,

  output logic        close_valid,
  output logic [3:0]  close_length,
  output logic        close_end,
  output logic [4:0]  close_words,
  output logic [1:0]  close_simd,
  output logic [3:0]  close_wave,
  output logic        close_error,

  output logic        queue_ok,

  output logic        axw_awvalid,
  input  logic        axw_awready,
  output logic [csu_pkg::ADDR_BITS-1:0] axw_awaddr,
  output logic [3:0]  axw_awlen
);

  // The grant stops while more than two bursts wait for their AW. The grant
  // reads the count of the cycle before through a register, and each of the
  // six lines granted from five cycles before that count to the stop (a
  // spilled last line takes the free cycle after its grant) can close a
  // burst of its own, so the queue of eight never holds more than 2 + 6.
  localparam logic [3:0] ADDRESS_LIMIT = 4'd2;

  // ==========================================================================
  // Previous line, whose burst is decided by the line after it
  // ==========================================================================
  logic        line_valid;
  logic [1:0]  line_ctx;
  logic [33:0] line_addr;
  logic [3:0]  line_wave;
  logic [4:0]  line_words;
  logic        line_end;
  logic        line_error;
  logic        line_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= emit_valid;
    end
  end

  csu_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (emit_valid),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_ctx   <= emit_ctx;
    line_addr  <= emit_addr;
    line_wave  <= emit_wave;
    line_words <= emit_words;
    line_end   <= emit_end;
    line_error <= emit_error;
  end

  // ==========================================================================
  // Burst closing
  // ==========================================================================
  // A burst closes on the wave's last line, on the last line of a 1 KB block,
  // or when the next line of its context is not emitted in the next cycle.
  // The closed burst is registered before it reaches the queues.
  logic        burst_open;
  logic [33:0] burst_start;
  logic [3:0]  burst_length;
  logic        follows;
  logic        closing;
  logic [33:0] start_now;
  logic [3:0]  length_now;
  logic [33:0] close_start;
  logic        open_clk;
  logic        close_clk;

  assign follows    = emit_valid && (emit_ctx == line_ctx);
  assign closing    = line_valid && (line_end || (line_addr[3:0] == 4'hf) || !follows);
  assign start_now  = burst_open ? burst_start : line_addr;
  assign length_now = burst_open ? burst_length + 4'd1 : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_open  <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      close_valid <= closing;
      if (line_valid) begin
        burst_open <= !closing;
      end
    end
  end

  csu_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (line_valid),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk) begin
    burst_start  <= start_now;
    burst_length <= length_now;
  end

  csu_clock_gate u_close_gate (
    .clk         (clk),
    .enable      (closing),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk) begin
    close_start  <= start_now;
    close_length <= length_now;
    close_end    <= line_end;
    close_words  <= line_words;
    close_simd   <= line_ctx;
    close_wave   <= line_wave;
    close_error  <= line_error;
  end

  // ==========================================================================
  // Address queue and AW registers
  // ==========================================================================
  logic [37:0] address_head;
  logic        address_pending;
  logic [3:0]  address_count;
  logic        aw_load;
  logic        aw_clk;
  logic [33:0] aw_line;
  logic [3:0]  aw_length;

  assign address_pending = (address_count != 4'd0);
  assign aw_load         = address_pending && (!axw_awvalid || axw_awready);

  csu_packer_fifo #(
    .WIDTH (38),
    .DEPTH (8)
  ) u_addresses (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (close_valid),
    .push_data ({close_start, close_length}),
    .pop       (aw_load),
    .head_data (address_head),
    .count     (address_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axw_awvalid <= 1'b0;
      queue_ok    <= 1'b0;
    end else begin
      if (!axw_awvalid || axw_awready) begin
        axw_awvalid <= address_pending;
      end
      queue_ok <= (address_count <= ADDRESS_LIMIT);
    end
  end

  // The gate also opens in reset, so that the address ports start known
  csu_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    if (!rst_n) begin
      aw_line   <= '0;
      aw_length <= '0;
    end else begin
      aw_line   <= address_head[37:4];
      aw_length <= address_head[3:0];
    end
  end

  assign axw_awaddr = {aw_line, 6'd0};
  assign axw_awlen  = aw_length;

endmodule
