// ============================================================================
// csu_pkg.sv: shared constants of the CSU
// ============================================================================
package csu_pkg;

  // Slice sizing
  localparam int SLICE_LANES   = 8;
  localparam int SLICE_CREDITS = 12;

  // Address widths
  localparam int ADDR_BITS     = 40;

  // Record kinds
  localparam logic [1:0] KIND_ZERO    = 2'd0;
  localparam logic [1:0] KIND_UNIFORM = 2'd1;
  localparam logic [1:0] KIND_SPARSE  = 2'd2;
  localparam logic [1:0] KIND_END     = 2'd3;

  // Descriptor format version
  localparam logic [31:0] FORMAT_VERSION = 32'd1;

endpackage
