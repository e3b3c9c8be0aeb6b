// ============================================================================
// csu_packer_fifo.sv: small first-in first-out queue in flip-flops
// ============================================================================
module csu_packer_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                     scan_en,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head_data,
  output logic [$clog2(DEPTH):0]   count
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

  localparam int PW = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PW-1:0]    write_index;
  logic [PW-1:0]    read_index;

  assign head_data = entry[read_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + PW'(1);
      end
      if (pop) begin
        read_index <= read_index + PW'(1);
      end
      if (push && !pop) begin
        count <= count + (PW+1)'(1);
      end else if (pop && !push) begin
        count <= count - (PW+1)'(1);
      end
    end
  end

  // Entries of 32 bits or more load through a clock gate
  generate
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic entry_write;

      assign entry_write = push && (write_index == PW'(i));

      if (WIDTH >= 32) begin : g_gated
        logic             entry_clk;
        logic [WIDTH-1:0] entry_q;

        csu_clock_gate u_gate (
          .clk         (clk),
          .enable      (entry_write),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry_q <= push_data;
        end

        assign entry[i] = entry_q;
      end else begin : g_plain
        logic [WIDTH-1:0] entry_q;

        always_ff @(posedge clk) begin
          if (entry_write) begin
            entry_q <= push_data;
          end
        end

        assign entry[i] = entry_q;
      end
    end
  endgenerate

  // ==========================================================================
  // Checks
  // ==========================================================================
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    push |-> ((count < (PW+1)'(DEPTH)) || pop));

  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    pop |-> (count != '0));

endmodule
