// ============================================================================
// scan_tb.sv: scan shift through every chain of a netlist
// ============================================================================
`timescale 1ns/10ps

module scan_tb;

  localparam int    CHAINS = 23;
  localparam real   PERIOD = 5.0;

  logic              clk     = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [];
  int                cycles;
  int                response;
  string             stimulus_file;
  string             response_file;

  // Shift mode: scan_en and test_mode high, resets released
  scan_dut u_dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // The output is sampled before each rising edge, so a chain of N flops
  // shows the bit that was applied N cycles earlier
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "scan_tb: +cycles, +stimulus and +response are required");
    end
    stimulus = new[cycles];
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "scan_tb: cannot write %s", response_file);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(PERIOD * 0.2);
      $fwrite(response, "%b\n", scan_out);
      #(PERIOD * 0.3);
      clk = 1'b1;
      #(PERIOD * 0.5);
      clk = 1'b0;
    end

    $fclose(response);
    $display("scan_tb: %0d shift cycles done", cycles);
    $finish;
  end

endmodule
