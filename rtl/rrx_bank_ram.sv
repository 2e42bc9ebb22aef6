// One component bank of the lane register file, 256 entries of a quad.
module rrx_bank_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         access,        // read or write at the next edge
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic ram_clk;

  // SRAM CLOCK
  rrx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  // MACRO
  fakeram_256x128 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (ram_clk),
    .ce_in   (access)
  );

endmodule
