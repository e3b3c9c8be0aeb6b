// ============================================================================
// csu_req_stage.sv: request, tag and credit registers above a slice
// ============================================================================
module csu_req_stage (
  input  logic       clk,
  input  logic       rst_n,

  // From the hub
  input  logic       req_read,
  input  logic       req_end,
  input  logic [3:0] req_wave,
  input  logic [7:0] req_index,
  input  logic       req_half,
  input  logic       req_error,
  output logic       credit_return,

  // Register file
  output logic       rf_req_valid,
  output logic [3:0] rf_req_wave,
  output logic [7:0] rf_req_index,
  output logic       rf_req_half,

  // Slice
  output logic       tg_valid,
  output logic       tg_end,
  output logic       tg_error,
  input  logic       cr_return
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_req_valid  <= 1'b0;
      tg_valid      <= 1'b0;
      tg_end        <= 1'b0;
      tg_error      <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      rf_req_valid  <= req_read;
      tg_valid      <= req_read | req_end;
      tg_end        <= req_end;
      tg_error      <= req_error;
      credit_return <= cr_return;
    end
  end

  // The tag's index and half are the request's own registers
  always_ff @(posedge clk) begin
    rf_req_wave  <= req_wave;
    rf_req_index <= req_index;
    rf_req_half  <= req_half;
  end

endmodule
