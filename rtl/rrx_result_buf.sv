// Result buffers of a lane, with the result timing check and the bank write data.
module rrx_result_buf
  import rrx_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  launch,          // work-item launched at this edge
  input  logic [1:0]                            launch_item,
  input  logic                                  launch_buffer,

  input  logic                                  rslt_valid,
  input  logic [RESULT_PORT_BITS-1:0]           rslt_data,

  input  logic                                  write_buffer,
  output logic [2*SLOTS*128-1:0]                sources,         // buffer b slot s as word 4*b + s, work-item i at [32*i +: 32]
  output logic [BANKS*128-1:0]                  write_data,      // bank c as word c
  output logic                                  error
);

  localparam int ITEMS        = 4;
  localparam int IGNORE_EDGES = ALU_LATENCY + 4;

  // DUE LINE
  logic [ALU_LATENCY-1:0]      due_valid;
  logic [ALU_LATENCY-1:0]      due_buffer;
  logic [ALU_LATENCY-1:0][1:0] due_item;
  logic                        due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_valid <= '0;
    end else begin
      due_valid <= {due_valid[ALU_LATENCY-2:0], launch};
    end
  end

  always_ff @(posedge clk) begin
    due_buffer <= {due_buffer[ALU_LATENCY-2:0], launch_buffer};
    due_item <= {due_item[ALU_LATENCY-2:0], launch_item};
  end

  assign due = due_valid[ALU_LATENCY-1];

  // RESULT CHECK
  // Results that arrive in the first L + 4 edges after a reset belong to dropped bundles, so they are not checked.
  logic [3:0] ignore_count;
  logic       check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ignore_count <= 4'(IGNORE_EDGES);
    end else if (ignore_count != 4'd0) begin
      ignore_count <= ignore_count - 4'd1;
    end
  end

  assign check = ignore_count == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else if (check && (rslt_valid != due)) begin
      error <= 1'b1;
    end
  end

  // BUFFERS
  // Capture is enabled from the due line alone, so the rslt_data pins go straight to the flops.
  logic [2*ITEMS*RESULT_PORT_BITS-1:0] result;     // buffer b work-item i as word 4*b + i

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar i = 0; i < ITEMS; i++) begin : g_item
      logic                        capture;
      logic                        capture_clk;
      logic [RESULT_PORT_BITS-1:0] data;

      assign capture = due && (due_buffer[ALU_LATENCY-1] == 1'(b)) && (due_item[ALU_LATENCY-1] == 2'(i));

      rrx_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
      );

      always_ff @(posedge capture_clk) begin
        data <= rslt_data;
      end

      assign result[RESULT_PORT_BITS*(ITEMS*b+i) +: RESULT_PORT_BITS] = data;

      for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        assign sources[128*(SLOTS*b+s) + 32*i +: 32] = data[32*s +: 32];
      end
    end
  end

  // BANK WRITE DATA
  for (genvar c = 0; c < BANKS; c++) begin : g_write
    for (genvar i = 0; i < ITEMS; i++) begin : g_item
      assign write_data[128*c + 32*i +: 32] = write_buffer ? result[RESULT_PORT_BITS*(ITEMS+i) + 32*c +: 32] : result[RESULT_PORT_BITS*i + 32*c +: 32];
    end
  end

endmodule
