// ============================================================================
// csu_ring_node.sv: register ring node and CSU registers
// ============================================================================
module csu_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [5:0]  ring_id,

  // Ring
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [5:0]  ring_in_node,
  input  logic [3:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [5:0]  ring_out_node,
  output logic [3:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  // Configuration
  output logic [23:0] save_base,
  output logic [31:0] mask_base,
  output logic [4:0]  enable,
  output logic        config_write,
  output logic        invalidate_write,
  input  logic        cfg_pending,

  // Status
  input  logic        update,
  input  logic [7:0]  update_count,
  input  logic        update_wave_error,
  input  logic        update_mask_error,
  input  logic [3:0]  busy
);

  localparam logic [3:0] ADDR_SAVE_BASE = 4'd0;
  localparam logic [3:0] ADDR_MASK_BASE = 4'd1;
  localparam logic [3:0] ADDR_ENABLE    = 4'd2;
  localparam logic [3:0] ADDR_CONTROL   = 4'd3;
  localparam logic [3:0] ADDR_STATUS    = 4'd4;

  logic        selected;
  logic        write_hit;
  logic        read_hit;
  logic [31:0] read_value;
  logic        wave_error;
  logic        mask_error;
  logic [15:0] saved;
  logic [31:0] status;

  // ==========================================================================
  // Flit decode
  // ==========================================================================

  assign selected  = ring_in_valid & (ring_in_node == ring_id);
  assign write_hit = selected & ring_in_write;
  assign read_hit  = selected & ~ring_in_write;

  assign config_write     = write_hit & (ring_in_addr <= ADDR_CONTROL);
  assign invalidate_write = write_hit & (ring_in_addr == ADDR_CONTROL) & ring_in_data[0];

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      save_base <= '0;
      mask_base <= '0;
      enable    <= '0;
    end else if (write_hit) begin
      case (ring_in_addr)
        ADDR_SAVE_BASE: save_base <= ring_in_data[23:0];
        ADDR_MASK_BASE: mask_base <= ring_in_data;
        ADDR_ENABLE:    enable    <= ring_in_data[4:0];
        default:        ;
      endcase
    end
  end

  // A status event in the cycle of a clearing write is kept, so none is lost
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      wave_error <= 1'b0;
      mask_error <= 1'b0;
      saved      <= '0;
    end else begin
      if (update && update_wave_error) begin
        wave_error <= 1'b1;
      end else if (write_hit && ring_in_addr == ADDR_STATUS && ring_in_data[4]) begin
        wave_error <= 1'b0;
      end
      if (update && update_mask_error) begin
        mask_error <= 1'b1;
      end else if (write_hit && ring_in_addr == ADDR_STATUS && ring_in_data[5]) begin
        mask_error <= 1'b0;
      end
      if (update) begin
        saved <= saved + 16'(update_count);
      end
    end
  end

  assign status = {saved, 7'd0, cfg_pending, 2'd0, mask_error, wave_error, busy};

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (ring_in_addr)
      ADDR_SAVE_BASE: read_value = {8'd0, save_base};
      ADDR_MASK_BASE: read_value = mask_base;
      ADDR_ENABLE:    read_value = {27'd0, enable};
      ADDR_STATUS:    read_value = status;
      default:        read_value = '0;
    endcase
  end

  // ==========================================================================
  // Forwarding
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_write <= ring_in_write;
    ring_out_node  <= ring_in_node;
    ring_out_addr  <= ring_in_addr;
    ring_out_data  <= read_hit ? read_value : ring_in_data;
  end

endmodule
