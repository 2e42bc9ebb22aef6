// Shared sizes, field positions and timing constants of the register read crossbar.
package rrx_pkg;

  // ALU ROUND TRIP
  // Edges from an operand's launch to the capture of its result; 2 to 7 are supported.
  localparam int ALU_LATENCY = 6;
  localparam int NEAR        = (ALU_LATENCY + 4) / 4;   // ceil((L + 1) / 4)
  localparam int WDELAY      = (ALU_LATENCY + 8) / 4;   // ceil((L + 5) / 4)

  // BUNDLE FORMAT
  localparam int OPERANDS      = 12;
  localparam int SLOTS         = 4;
  localparam int OPERAND_BITS  = 14;
  localparam int DEST_BITS     = 9;
  localparam int DEST_BASE     = OPERANDS * OPERAND_BITS;          // 168
  localparam int LITERAL_BASE  = DEST_BASE + SLOTS * DEST_BITS;    // 204
  localparam int BUNDLE_BITS   = LITERAL_BASE + SLOTS * 32;        // 332

  localparam logic [1:0] KIND_GPR      = 2'd0;
  localparam logic [1:0] KIND_PV       = 2'd1;
  localparam logic [1:0] KIND_LITERAL  = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // WINDOW COMMAND
  localparam int BANKS        = 4;
  localparam int READ_CYCLES  = 3;
  localparam int READ_WORDS   = BANKS * READ_CYCLES;               // 12
  localparam int SELECT_BITS  = 5;
  localparam logic [4:0] SELECT_LITERAL = 5'd12;
  localparam logic [4:0] SELECT_RESULT  = 5'd16;

  // LANE PORTS
  localparam int OPERAND_PORT_BITS = OPERANDS * 32;                // 384
  localparam int RESULT_PORT_BITS  = SLOTS * 32;                   // 128
  localparam int LANE_SCAN_CHAINS  = 5;
  localparam int TOP_SCAN_CHAINS   = 3;

endpackage
