// ============================================================================
// gsch_pkg.sv : shared sizes and slot cycle numbers
// ============================================================================
package gsch_pkg;

  // Fabric sizes
  localparam int NUM_IM    = 8;
  localparam int NUM_CM    = 8;
  localparam int NUM_OM    = 8;
  localparam int NUM_LINKS = NUM_CM * NUM_OM;

  // Queue counters
  localparam int UC_COUNT_WIDTH = 10;
  localparam int UC_AVAIL_WIDTH = 3;
  localparam int LIMIT_WIDTH    = 6;
  localparam int LIMIT_RESET    = 8;

  // Slot pipeline cycles (slot_cycle values)
  localparam logic [3:0] CYC_SNAPSHOT = 4'd0;
  localparam logic [3:0] CYC_R1_GRANT = 4'd1;
  localparam logic [3:0] CYC_R1_ACCEPT = 4'd2;
  localparam logic [3:0] CYC_R1_LINK  = 4'd3;
  localparam logic [3:0] CYC_R2_GRANT = 4'd4;
  localparam logic [3:0] CYC_R2_ACCEPT = 4'd5;
  localparam logic [3:0] CYC_R2_LINK  = 4'd6;
  localparam logic [3:0] CYC_R3_GRANT = 4'd7;
  localparam logic [3:0] CYC_R3_ACCEPT = 4'd8;
  localparam logic [3:0] CYC_R3_LINK  = 4'd9;
  localparam logic [3:0] CYC_OFFER    = 4'd10;
  localparam logic [3:0] CYC_RESOLVE  = 4'd11;
  localparam logic [3:0] CYC_CONFIRM  = 4'd12;
  localparam logic [3:0] CYC_COMMIT   = 4'd13;

endpackage
