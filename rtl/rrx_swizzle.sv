// Swizzle checker: bank read schedule, operand selects and reject decision of one bundle.
module rrx_swizzle
  import rrx_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            scan_en,
  input  logic                            stage1_load,
  input  logic                            stage2_load,

  // BUNDLE IN THE QUEUE
  input  logic [2*OPERANDS-1:0]           operand_kind,
  input  logic [8*OPERANDS-1:0]           operand_reg,
  input  logic [2*OPERANDS-1:0]           operand_comp,

  // WRITERS BY DISTANCE FROM THE FIRST POSSIBLE WINDOW
  input  logic [WDELAY*SLOTS-1:0]         writer_we,       // distance d+1 at [d*SLOTS +: SLOTS]
  input  logic [WDELAY*SLOTS*8-1:0]       writer_reg,

  // STAGE 1 RESULTS
  output logic [OPERANDS*WDELAY-1:0]      hazard,          // operand o, distance d+1 at bit o*WDELAY+d
  output logic                            uses_pv,
  output logic                            reject,
  output logic [READ_WORDS-1:0]           read_enable,

  // FORWARDING DECISION
  input  logic [OPERANDS-1:0]             forward,
  input  logic [OPERANDS-1:0]             forward_buffer,
  input  logic                            pv_buffer,

  // STAGE 2 REGISTERS
  output logic [8*READ_WORDS-1:0]         read_addr,
  output logic [SELECT_BITS*OPERANDS-1:0] select
);

  localparam int PAIRS = OPERANDS * (OPERANDS - 1) / 2;

  function automatic int pair(input int later, input int earlier);
    return later * (later - 1) / 2 + earlier;
  endfunction

  function automatic logic [3:0] count_ones(input logic [OPERANDS-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < OPERANDS; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  logic [OPERANDS-1:0][1:0] kind;
  logic [OPERANDS-1:0][7:0] register;
  logic [OPERANDS-1:0][1:0] comp;
  logic [WDELAY-1:0][SLOTS-1:0]      writer_enable;
  logic [WDELAY-1:0][SLOTS-1:0][7:0] writer_register;

  assign kind = operand_kind;
  assign register = operand_reg;
  assign comp = operand_comp;
  assign writer_enable = writer_we;
  assign writer_register = writer_reg;

  // STAGE 1: ADDRESS COMPARE AND FIRST APPEARANCE
  logic [OPERANDS-1:0]          gpr;
  logic [PAIRS-1:0]             same_next;
  logic [OPERANDS-1:0]          first_next;
  logic [OPERANDS-1:0][1:0]     first_cycle_next;
  logic [BANKS-1:0][2:0]        distinct_next;    // saturates at 4
  logic                         reserved_next;
  logic                         pv_next;
  logic [OPERANDS-1:0][WDELAY-1:0] hazard_next;

  always_comb begin
    for (int o = 0; o < OPERANDS; o++) begin
      gpr[o] = (kind[o] == KIND_GPR);
    end

    for (int o = 1; o < OPERANDS; o++) begin
      for (int p = 0; p < o; p++) begin
        same_next[pair(o, p)] = gpr[o] & gpr[p] & (comp[o] == comp[p]) & (register[o] == register[p]);
      end
    end

    for (int o = 0; o < OPERANDS; o++) begin
      first_next[o] = gpr[o];
      for (int p = 0; p < o; p++) begin
        if (same_next[pair(o, p)]) begin
          first_next[o] = 1'b0;
        end
      end
    end

    // A first appearance takes the next read cycle of its bank. Only cycles
    // 0 to 2 matter, since a third earlier address rejects the bundle, so
    // the count is two wide OR terms instead of an adder.
    for (int o = 0; o < OPERANDS; o++) begin
      logic [OPERANDS-1:0] earlier;
      logic                one_earlier;
      logic                two_earlier;
      for (int p = 0; p < OPERANDS; p++) begin
        earlier[p] = (p < o) & first_next[p] & (comp[p] == comp[o]);
      end
      one_earlier = |earlier;
      two_earlier = 1'b0;
      for (int p = 1; p < OPERANDS; p++) begin
        for (int q = 0; q < p; q++) begin
          two_earlier = two_earlier | (earlier[p] & earlier[q]);
        end
      end
      first_cycle_next[o] = {two_earlier, one_earlier & ~two_earlier};
    end

    for (int c = 0; c < BANKS; c++) begin
      logic [OPERANDS-1:0] in_bank;
      logic [3:0]          count;
      for (int o = 0; o < OPERANDS; o++) begin
        in_bank[o] = first_next[o] & (comp[o] == 2'(c));
      end
      count = count_ones(in_bank);
      distinct_next[c] = (count > 4'd4) ? 3'd4 : count[2:0];
    end

    reserved_next = 1'b0;
    pv_next = 1'b0;
    for (int o = 0; o < OPERANDS; o++) begin
      if (kind[o] == KIND_RESERVED) begin
        reserved_next = 1'b1;
      end
      if (kind[o] == KIND_PV) begin
        pv_next = 1'b1;
      end
    end
  end

  // STAGE 1: HAZARD COMPARE
  always_comb begin
    for (int o = 0; o < OPERANDS; o++) begin
      for (int d = 0; d < WDELAY; d++) begin
        hazard_next[o][d] = gpr[o] & writer_enable[d][comp[o]] & (writer_register[d][comp[o]] == register[o]);
      end
    end
  end

  // STAGE 1 REGISTERS
  logic                            stage1_clk;
  logic [PAIRS-1:0]                same;
  logic [OPERANDS-1:0]             first;
  logic [OPERANDS-1:0][1:0]        first_cycle;
  logic [BANKS-1:0][2:0]           distinct;
  logic                            reserved;
  logic [OPERANDS-1:0][WDELAY-1:0] hazard_match;

  rrx_clock_gate u_stage1_gate (
    .clk         (core_clk),
    .enable      (stage1_load),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    same <= same_next;
    first <= first_next;
    first_cycle <= first_cycle_next;
    distinct <= distinct_next;
    reserved <= reserved_next;
    uses_pv <= pv_next;
    hazard_match <= hazard_next;
  end

  assign hazard = hazard_match;

  // READ ENABLES AND REJECT
  always_comb begin
    reject = reserved;
    for (int c = 0; c < BANKS; c++) begin
      for (int k = 0; k < READ_CYCLES; k++) begin
        read_enable[READ_CYCLES*c + k] = (distinct[c] > 3'(k));
      end
      if (distinct[c] > 3'(READ_CYCLES)) begin
        reject = 1'b1;
      end
    end
  end

  // STAGE 2: READ CYCLES
  // Every later operand on the same address takes the cycle of its first
  // appearance, which stage 1 has counted.
  logic [OPERANDS-1:0][1:0] cycle;

  always_comb begin
    for (int o = 0; o < OPERANDS; o++) begin
      cycle[o] = first[o] ? first_cycle[o] : 2'd0;
      for (int p = 0; p < o; p++) begin
        if (same[pair(o, p)] & first[p]) begin
          cycle[o] = cycle[o] | first_cycle[p];
        end
      end
    end
  end

  // STAGE 2: READ ADDRESSES
  logic [READ_WORDS-1:0][7:0] read_addr_next;

  always_comb begin
    for (int c = 0; c < BANKS; c++) begin
      for (int k = 0; k < READ_CYCLES; k++) begin
        read_addr_next[READ_CYCLES*c + k] = 8'd0;
        for (int o = 0; o < OPERANDS; o++) begin
          if (first[o] & (comp[o] == 2'(c)) & (first_cycle[o] == 2'(k))) begin
            read_addr_next[READ_CYCLES*c + k] = read_addr_next[READ_CYCLES*c + k] | register[o];
          end
        end
      end
    end
  end

  // STAGE 2: OPERAND SELECTS
  logic [OPERANDS-1:0][SELECT_BITS-1:0] select_next;

  always_comb begin
    for (int o = 0; o < OPERANDS; o++) begin
      case (kind[o])
        KIND_PV: select_next[o] = SELECT_RESULT | {2'b00, pv_buffer, comp[o]};
        KIND_LITERAL: select_next[o] = SELECT_LITERAL | {3'b000, comp[o]};
        default: begin
          if (forward[o]) begin
            select_next[o] = SELECT_RESULT | {2'b00, forward_buffer[o], comp[o]};
          end else begin
            select_next[o] = 5'(3 * comp[o]) + 5'(cycle[o]);
          end
        end
      endcase
    end
  end

  // STAGE 2 REGISTERS
  // These registers drive the window command to the lanes directly. They are
  // loaded once per bundle and hold until the next bundle's stage 2, which the
  // admission rule places after this bundle's command edge.
  logic                                 stage2_clk;
  logic [READ_WORDS-1:0][7:0]           read_addr_q;
  logic [OPERANDS-1:0][SELECT_BITS-1:0] select_q;

  rrx_clock_gate u_stage2_gate (
    .clk         (core_clk),
    .enable      (stage2_load),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    read_addr_q <= read_addr_next;
    select_q <= select_next;
  end

  assign read_addr = read_addr_q;
  assign select = select_q;

endmodule
