// Reset synchronizer that asserts at once and releases on its own clock.
module rrx_reset_sync (
  input  logic clk,
  input  logic rst_n,         // asynchronous, active low
  output logic rst_async_n,   // falls with rst_n, rises after two edges
  output logic rst_sync_n     // falls and rises on the clock, two edges behind rst_async_n
);

  logic [1:0] release_stage;
  logic [1:0] clocked_stage;

  // ASYNCHRONOUS ASSERT, CLOCKED RELEASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  assign rst_async_n = release_stage[1];

  // CLOCKED ASSERT AND RELEASE
  // These two stages have no clear, so the domain's synchronous reset also
  // asserts on an edge and every path behind it is timed as ordinary logic.
  always_ff @(posedge clk) begin
    clocked_stage <= {clocked_stage[0], rst_async_n};
  end

  assign rst_sync_n = clocked_stage[1];

endmodule
