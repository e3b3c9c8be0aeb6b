// ============================================================================
// csu_sched_pick.sv: first set bit of sixteen
// ============================================================================
module csu_sched_pick (
  input  logic [15:0] bits,
  output logic [15:0] onehot,
  output logic [3:0]  index
);

  logic [15:0] lower_set;

  assign lower_set[0] = 1'b0;

  for (genvar k = 1; k < 16; k++) begin : g_lower_set
    assign lower_set[k] = |bits[k-1:0];
  end

  assign onehot = bits & ~lower_set;

  always_comb begin
    index = '0;
    for (int k = 0; k < 16; k++) begin
      index = index | (onehot[k] ? 4'(k) : 4'd0);
    end
  end

endmodule
