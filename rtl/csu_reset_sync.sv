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

  // Plain flip-flops: both edges of the reset are taken on a clock edge, so
  // every synchronous reset behind this sees one clean transition.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
