// ============================================================================
// csu_slice_staging.sv: line staging SRAMs and packer output register
// ============================================================================
module csu_slice_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         line_push,
  input  logic [511:0] line_data,
  input  logic [4:0]   line_words,
  input  logic         line_last,
  input  logic         line_error,
  output logic         line_busy,

  output logic         ln_valid,
  output logic [511:0] ln_data,
  output logic [4:0]   ln_words,
  output logic         ln_last,
  output logic         ln_error,
  input  logic         ln_ready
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

  localparam int DEPTH = 64;

  logic [6:0]   staged;
  logic [5:0]   write_addr;
  logic [5:0]   read_addr;
  logic         read_pending;
  logic [1:0]   fetch_valid;
  logic         fetch_write_sel;
  logic         fetch_read_sel;
  logic [511:0] fetch_data [2];

  // ==========================================================================
  // Write register
  // ==========================================================================
  // Holds a line that could not go straight to the output register, until it
  // is written to the SRAMs or the output register frees.
  logic         wait_valid;
  logic         wait_clk;
  logic         wait_load;
  logic [511:0] wait_data;
  logic [4:0]   wait_words;
  logic         wait_last;
  logic         wait_error;
  logic         write_first;
  logic         stageable;
  logic         sure_spill;

  // While the packer holds the output register, a waiting line that can be
  // staged wins the port over reads. Its write is then certain from
  // registered state alone, so the builder may refill the register in the
  // same cycle without seeing ln_ready.
  assign stageable  = wait_valid && !wait_last && staged != 7'(DEPTH);
  assign sure_spill = write_first && stageable && staged != '0;
  assign line_busy  = wait_valid && !sure_spill;

  // ==========================================================================
  // Port arbitration
  // ==========================================================================
  // Each decision is formed twice from registered state, for a free and for
  // a held output register. ln_ready arrives late from the packer and only
  // selects between the two.
  logic       out_free;
  logic       fetch_head;
  logic       fetch_pop;
  logic [1:0] fetch_count;
  logic       path_empty;
  logic       read_allowed;
  logic       direct;
  logic       bypass;
  logic       read;
  logic       spill;
  logic [1:0] pop_case;
  logic [1:0] bypass_case;
  logic [1:0] read_case;
  logic [1:0] spill_case;
  logic [6:0] staged_case [2];

  assign fetch_head   = fetch_valid[fetch_read_sel];
  assign fetch_count  = {1'b0, fetch_valid[0]} + {1'b0, fetch_valid[1]};
  assign path_empty   = staged == '0 && !read_pending && fetch_valid == 2'b00;
  assign read_allowed = staged != '0 && !(write_first && stageable);

  // A line goes straight to the output register when nothing is staged or
  // in flight ahead of it. Reads come first unless the write is certain, and
  // a read is issued only when its data will find a free fetch register in
  // the cycle after next. A waiting line is staged behind staged lines, or
  // while the packer holds the output register. The last line of a wave is
  // never staged, so the SRAMs carry only full lines and no word count.
  always_comb begin
    for (int free = 0; free < 2; free++) begin
      pop_case[free]    = free == 1 && fetch_head;
      bypass_case[free] = free == 1 && wait_valid && path_empty;
      read_case[free]   = read_allowed && (fetch_count + {1'b0, read_pending} - {1'b0, pop_case[free]}) <= 2'd1;
      spill_case[free]  = stageable && !bypass_case[free] && !read_case[free] && (staged != '0 || free == 0);
      if (spill_case[free]) begin
        staged_case[free] = staged + 7'd1;
      end else if (read_case[free]) begin
        staged_case[free] = staged - 7'd1;
      end else begin
        staged_case[free] = staged;
      end
    end
  end

  assign out_free  = !ln_valid || ln_ready;
  assign fetch_pop = pop_case[out_free];
  assign bypass    = bypass_case[out_free];
  assign read      = read_case[out_free];
  assign spill     = spill_case[out_free];
  assign direct    = line_push && !wait_valid && path_empty && out_free;

  assign wait_load = line_push && !direct;

  csu_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (wait_load),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_data <= line_data;
  end

  always_ff @(posedge clk) begin
    if (wait_load) begin
      wait_words <= line_words;
      wait_last  <= line_last;
      wait_error <= line_error;
    end
  end

  // ==========================================================================
  // Staging SRAMs
  // ==========================================================================
  logic         sram_enable;
  logic [5:0]   sram_addr;
  logic [511:0] sram_rdata;

  assign sram_enable = read || spill;
  assign sram_addr   = read ? read_addr : write_addr;

  csu_sram_64x256 u_sram_low (
    .clk    (clk),
    .enable (sram_enable),
    .write  (spill),
    .addr   (sram_addr),
    .wdata  (wait_data[255:0]),
    .rdata  (sram_rdata[255:0])
  );

  csu_sram_64x256 u_sram_high (
    .clk    (clk),
    .enable (sram_enable),
    .write  (spill),
    .addr   (sram_addr),
    .wdata  (wait_data[511:256]),
    .rdata  (sram_rdata[511:256])
  );

  // ==========================================================================
  // Fetch registers
  // ==========================================================================
  logic [1:0] fetch_load;
  logic [1:0] fetch_clk;

  assign fetch_load[0] = read_pending && !fetch_write_sel;
  assign fetch_load[1] = read_pending && fetch_write_sel;

  for (genvar entry = 0; entry < 2; entry++) begin : g_fetch
    csu_clock_gate u_gate (
      .clk         (clk),
      .enable      (fetch_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (fetch_clk[entry])
    );

    logic [511:0] stored;

    always_ff @(posedge fetch_clk[entry]) begin
      stored <= sram_rdata;
    end

    assign fetch_data[entry] = stored;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  logic out_load;
  logic out_clk;

  assign out_load = out_free && (fetch_head || bypass || direct);

  csu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (fetch_head) begin
      ln_data <= fetch_data[fetch_read_sel];
    end else if (wait_valid) begin
      ln_data <= wait_data;
    end else begin
      ln_data <= line_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ln_words <= '0;
      ln_last  <= 1'b0;
      ln_error <= 1'b0;
    end else if (out_load) begin
      if (fetch_head) begin
        ln_words <= 5'd16;
        ln_last  <= 1'b0;
        ln_error <= 1'b0;
      end else if (wait_valid) begin
        ln_words <= wait_words;
        ln_last  <= wait_last;
        ln_error <= wait_error;
      end else begin
        ln_words <= line_words;
        ln_last  <= line_last;
        ln_error <= line_error;
      end
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ln_valid        <= 1'b0;
      wait_valid      <= 1'b0;
      write_first     <= 1'b0;
      staged          <= '0;
      write_addr      <= '0;
      read_addr       <= '0;
      read_pending    <= 1'b0;
      fetch_valid     <= 2'b00;
      fetch_write_sel <= 1'b0;
      fetch_read_sel  <= 1'b0;
    end else begin
      if (out_free) begin
        ln_valid <= fetch_head || bypass || direct;
      end
      write_first <= ln_valid && !ln_ready;
      if (wait_load) begin
        wait_valid <= 1'b1;
      end else if (bypass || spill) begin
        wait_valid <= 1'b0;
      end

      staged       <= staged_case[out_free];
      read_pending <= read;
      if (spill) begin
        write_addr <= write_addr + 6'd1;
      end
      if (read) begin
        read_addr <= read_addr + 6'd1;
      end

      if (read_pending) begin
        fetch_valid[fetch_write_sel] <= 1'b1;
        fetch_write_sel              <= !fetch_write_sel;
      end
      if (fetch_pop) begin
        fetch_valid[fetch_read_sel] <= 1'b0;
        fetch_read_sel              <= !fetch_read_sel;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  fetch_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    read_pending |-> !fetch_valid[fetch_write_sel]);

  // A push onto a full write register needs its write in the same cycle
  push_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    line_push && wait_valid |-> spill);

  staged_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    staged <= 7'(DEPTH));

endmodule
