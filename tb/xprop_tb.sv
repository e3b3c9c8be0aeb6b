// ============================================================================
// xprop_tb.sv: control outputs known after reset, from X
// ============================================================================
`timescale 1ns/10ps

module xprop_tb;

  localparam real CLK_PERIOD  = 0.9434;
  localparam real RING_PERIOD = 10.0;

  // Minimum reset lengths, in cycles of each reset's own clock
  localparam int  CORE_RESET  = 64;
  localparam int  RING_RESET  = 4;

  // Outputs reach their reset values at most this many cycles after the fall
  localparam int  CORE_SETTLE = 8;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  wire [xprop_pkg::CONTROL-1:0] control;
  wire [xprop_pkg::RING-1:0]    ring_control;

  xprop_dut u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .control      (control),
    .ring_control (ring_control)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  always #(CLK_PERIOD / 2) clk = ~clk;

  // The ring clock starts at an odd phase against the core clock
  initial begin
    #3.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  bit core_check = 1'b0;
  bit ring_check = 1'b0;
  int core_samples;
  int ring_samples;
  int failures;

  always @(negedge clk) begin
    if (core_check) begin
      core_samples++;
      if ($isunknown(control)) begin
        failures++;
        for (int bit_index = 0; bit_index < xprop_pkg::CONTROL; bit_index++) begin
          if ($isunknown(control[bit_index]) && failures <= 20) begin
            $display("xprop_tb: UNKNOWN control %0d = %b at %0.3f ns", bit_index, control[bit_index], $realtime);
          end
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_check) begin
      ring_samples++;
      if ($isunknown(ring_control)) begin
        failures++;
        for (int bit_index = 0; bit_index < xprop_pkg::RING; bit_index++) begin
          if ($isunknown(ring_control[bit_index]) && failures <= 20) begin
            $display("xprop_tb: UNKNOWN ring %0d = %b at %0.3f ns", bit_index, ring_control[bit_index], $realtime);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Reset sequence
  // ==========================================================================
  task automatic core_reset();
    rst_n = 1'b0;
    repeat (CORE_RESET) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    ring_rst_n = 1'b0;
    repeat (RING_RESET) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Both resets from X, then each alone with the other domain running
  initial begin
    fork
      begin
        repeat (CORE_SETTLE) @(posedge clk);
        core_check = 1'b1;
      end
      begin
        repeat (RING_RESET + 1) @(posedge ring_clk);
        ring_check = 1'b1;
      end
      core_reset();
      ring_reset();
    join

    repeat (2000) @(posedge clk);
    ring_reset();
    repeat (500) @(posedge clk);
    core_reset();
    repeat (500) @(posedge clk);

    $display("xprop_tb: %0d control and %0d ring outputs, %0d and %0d samples, %0d unknown",
             xprop_pkg::CONTROL, xprop_pkg::RING, core_samples, ring_samples, failures);
    if (failures != 0) begin
      $error("xprop_tb: control outputs unknown after reset");
    end
    $finish;
  end

endmodule
