// Bundle queue: one entry that holds an accepted bundle until its command edge.
module rrx_issue_queue
  import rrx_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        rst_async_n,
  input  logic                        scan_en,

  // ISSUE LINK
  input  logic                        issue_valid,
  output logic                        issue_ready,
  input  logic [BUNDLE_BITS-1:0]      issue_bundle,

  // ADMISSION
  input  logic                        ready_next,
  output logic                        accept,

  // BUNDLE FIELDS
  output logic [2*OPERANDS-1:0]       operand_kind,
  output logic [8*OPERANDS-1:0]       operand_reg,
  output logic [2*OPERANDS-1:0]       operand_comp,
  output logic [OPERANDS-1:0]         operand_neg,
  output logic [OPERANDS-1:0]         operand_abs,
  output logic [SLOTS-1:0]            dest_we,
  output logic [8*SLOTS-1:0]          dest_reg,
  output logic [32*SLOTS-1:0]         literal
);

  localparam int KIND_LSB = 0;
  localparam int REG_LSB  = 2;
  localparam int COMP_LSB = 10;
  localparam int NEG_BIT  = 12;
  localparam int ABS_BIT  = 13;
  localparam int WE_BIT   = 8;

  logic                   ready;
  logic                   entry_clk;
  logic [BUNDLE_BITS-1:0] entry;

  // READY
  // The ready register is cleared at once by the synchronizer's asynchronous
  // output, so that issue_ready falls with core_rst_n and no bundle is taken
  // during reset. Clearing the register itself, rather than gating its
  // output, keeps the synchronizer's long wire off the 438 ps output path.
  // Like the synchronizer flops, it stays out of the scan chains.
  always_ff @(posedge core_clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      ready <= 1'b0;
    end else if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  assign issue_ready = ready;
  assign accept = issue_valid & issue_ready;

  // ENTRY
  rrx_clock_gate u_entry_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= issue_bundle;
  end

  // FIELDS
  for (genvar o = 0; o < OPERANDS; o++) begin : g_operand
    assign operand_kind[2*o +: 2] = entry[OPERAND_BITS*o + KIND_LSB +: 2];
    assign operand_reg[8*o +: 8] = entry[OPERAND_BITS*o + REG_LSB +: 8];
    assign operand_comp[2*o +: 2] = entry[OPERAND_BITS*o + COMP_LSB +: 2];
    assign operand_neg[o] = entry[OPERAND_BITS*o + NEG_BIT];
    assign operand_abs[o] = entry[OPERAND_BITS*o + ABS_BIT];
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign dest_reg[8*s +: 8] = entry[DEST_BASE + DEST_BITS*s +: 8];
    assign dest_we[s] = entry[DEST_BASE + DEST_BITS*s + WE_BIT];
  end

  assign literal = entry[LITERAL_BASE +: 32*SLOTS];

endmodule
