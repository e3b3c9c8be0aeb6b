// ============================================================================
// csu_packer_entry.sv: two input slots of one line bus and its chain stage
// ============================================================================
module csu_packer_entry #(
  parameter int TAG_BITS = 7
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic [511:0]        in_data,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                in_ready,

  input  logic                claim,
  input  logic                claim_drop,
  output logic [1:0]          available,
  output logic [TAG_BITS-1:0] next_tag,
  output logic                popped,
  output logic [TAG_BITS-1:0] popped_tag,

  input  logic [511:0]        chain_in,
  output logic [511:0]        chain_out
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

  // ==========================================================================
  // Slot state
  // ==========================================================================
  // A claimed line leaves its slot in the next cycle. The two slots cover the
  // loop from a transfer to the grant and the pop, so one bus can deliver a
  // line every cycle although its ready is registered.
  logic [511:0]        slot_data [2];
  logic [TAG_BITS-1:0] slot_tag  [2];
  logic [1:0]          slot_valid;
  logic                head;
  logic                pop;
  logic                pop_drop;
  logic                ready_q;

  logic [1:0]          count;
  logic                tail;
  logic                next_index;
  logic [2:0]          occupied;
  logic [1:0]          slot_write;
  logic [1:0]          slot_select;

  assign count      = 2'(slot_valid[0]) + 2'(slot_valid[1]);
  assign tail       = head ^ (count == 2'd1);
  assign next_index = head ^ pop;
  assign available  = count - 2'(pop);
  assign in_ready   = ready_q;

  // Every transfer that ready allows is taken to happen. The claim of this
  // cycle frees a slot for the transfer of the next.
  assign occupied = {1'b0, count} + 3'(ready_q) - 3'(pop) - 3'(claim);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q  <= 1'b0;
      head     <= 1'b0;
      pop      <= 1'b0;
      pop_drop <= 1'b0;
    end else begin
      ready_q  <= occupied < 3'd2;
      pop      <= claim;
      pop_drop <= claim_drop;
      if (pop) begin
        head <= !head;
      end
    end
  end

  // ==========================================================================
  // Slots, written straight from the port
  // ==========================================================================
  generate
    for (genvar i = 0; i < 2; i++) begin : g_slot
      logic                slot_clk;
      logic [511:0]        data_q;
      logic [TAG_BITS-1:0] tag_q;

      assign slot_write[i]  = ready_q && (tail == 1'(i));
      assign slot_select[i] = pop && !pop_drop && (head == 1'(i));

      csu_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_write[i]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        data_q <= in_data;
        tag_q  <= in_tag;
      end

      assign slot_data[i] = data_q;
      assign slot_tag[i]  = tag_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          slot_valid[i] <= 1'b0;
        end else if (slot_write[i]) begin
          slot_valid[i] <= in_valid;
        end else if (pop && (head == 1'(i))) begin
          slot_valid[i] <= 1'b0;
        end
      end
    end
  endgenerate

  assign next_tag = next_index ? slot_tag[1] : slot_tag[0];

  // The line that leaves its slot in this cycle, unless it was dropped: its
  // slot is the head until the cycle ends
  assign popped     = pop && !pop_drop;
  assign popped_tag = head ? slot_tag[1] : slot_tag[0];

  // ==========================================================================
  // Chain stage
  // ==========================================================================
  // The chain is zero where no slot is popped, so stages merge by OR
  assign chain_out = chain_in | (slot_data[0] & {512{slot_select[0]}}) | (slot_data[1] & {512{slot_select[1]}});

  // ==========================================================================
  // Checks
  // ==========================================================================
  claim_has_line: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    claim |-> (available != 2'd0));

  write_slot_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    ready_q |-> ((count - 2'(pop)) < 2'd2));

endmodule
