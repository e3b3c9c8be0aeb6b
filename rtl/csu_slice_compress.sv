// ============================================================================
// csu_slice_compress.sv: moves nonzero lanes down to the front
// ============================================================================
module csu_slice_compress #(
  parameter int LANES = 16
) (
  input  logic [32*LANES-1:0]            lanes_in,
  input  logic [$clog2(LANES)*LANES-1:0] shift_in,
  output logic [32*LANES-1:0]            lanes_out
);

  localparam int SHIFT_BITS = $clog2(LANES);

  logic [31:0]           word   [SHIFT_BITS+1][LANES];
  logic [SHIFT_BITS-1:0] amount [SHIFT_BITS+1][LANES];

  // Stage s moves a lane down by 2**s when bit s of its amount is set. The
  // stale copy that a moving lane leaves behind then moves with it, 2**s
  // places higher, and cannot land on a live lane, because that lane would
  // then have overtaken the original and live lanes keep their order.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      word[0][lane]   = lanes_in[32*lane +: 32];
      amount[0][lane] = shift_in[SHIFT_BITS*lane +: SHIFT_BITS];
    end

    for (int stage = 0; stage < SHIFT_BITS; stage++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane + (1 << stage) < LANES && amount[stage][lane + (1 << stage)][stage]) begin
          word[stage+1][lane]   = word[stage][lane + (1 << stage)];
          amount[stage+1][lane] = amount[stage][lane + (1 << stage)];
        end else begin
          word[stage+1][lane]   = word[stage][lane];
          amount[stage+1][lane] = amount[stage][lane];
        end
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      lanes_out[32*lane +: 32] = word[SHIFT_BITS][lane];
    end
  end

endmodule
