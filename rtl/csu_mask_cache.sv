// ============================================================================
// csu_mask_cache.sv: liveness-mask cache, two SRAMs and valid bits
// ============================================================================
module csu_mask_cache (
  input  logic         clk,
  input  logic         rst_n,

  // Lookup, cycle 1 of a stop
  input  logic         lookup,
  input  logic [1:0]   lookup_simd,
  input  logic [7:0]   lookup_index,

  // Result, cycle 2
  output logic [3:0]   hit,
  output logic [3:0][15:0] hit_group,
  output logic         miss,
  output logic [1:0]   result_simd,
  output logic [255:0] cache_mask,

  // Fill write, never in a lookup cycle
  input  logic         fill_write,
  input  logic [7:0]   fill_index,
  input  logic [255:0] fill_data,

  input  logic         invalidate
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

  logic [255:0] valid;
  logic         sram_enable;
  logic [7:0]   sram_addr;

  // ==========================================================================
  // SRAMs: registers 0 to 127 low, 128 to 255 high
  // ==========================================================================

  assign sram_enable = lookup | fill_write;
  assign sram_addr   = fill_write ? fill_index : lookup_index;

  csu_sram_256x128 u_sram_low (
    .clk    (clk),
    .enable (sram_enable),
    .write  (fill_write),
    .addr   (sram_addr),
    .wdata  (fill_data[127:0]),
    .rdata  (cache_mask[127:0])
  );

  csu_sram_256x128 u_sram_high (
    .clk    (clk),
    .enable (sram_enable),
    .write  (fill_write),
    .addr   (sram_addr),
    .wdata  (fill_data[255:128]),
    .rdata  (cache_mask[255:128])
  );

  // ==========================================================================
  // Valid bits
  // ==========================================================================

  // An invalidate in the cycle of a fill write wins, so a fill that crosses
  // an invalidate never leaves its entry valid.
  always_ff @(posedge clk) begin
    if (!rst_n || invalidate) begin
      valid <= '0;
    end else if (fill_write) begin
      valid[fill_index] <= 1'b1;
    end
  end

  // ==========================================================================
  // Lookup result
  // ==========================================================================

  // The hit is kept one-hot by SIMD, since it selects a 256-bit load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit  <= '0;
      miss <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        hit[s] <= lookup && valid[lookup_index] && lookup_simd == 2'(s);
      end
      miss <= lookup & ~valid[lookup_index];
    end
  end

  // One copy of each hit for every 16 mask bits, so that the load select
  // of the scheduler's 256-bit mask has no high-fanout net after the SRAM.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_group <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        for (int g = 0; g < 16; g++) begin
          hit_group[s][g] <= lookup && valid[lookup_index] && lookup_simd == 2'(s);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      result_simd <= lookup_simd;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  write_not_in_lookup: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(lookup && fill_write)
  );

endmodule
