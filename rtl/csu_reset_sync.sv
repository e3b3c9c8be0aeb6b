// ============================================================================
// csu_reset_sync.sv: reset synchronizer, assertion and release
// ============================================================================
module csu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic functional_mode;

  // Plain flip-flops: both edges of the reset are taken on a clock edge, so
  // every synchronous reset behind this sees one clean transition.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // Test bypass as fixed cells, so that synthesis cannot fold the raw reset
  // into a term that stays live in functional mode.
  INVx1_ASAP7_75t_L u_mode_inv (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (functional_mode),
    .B2 (stage2),
    .Y  (rst_out_n)
  );

endmodule
