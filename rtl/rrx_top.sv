// Register read and swizzle crossbar of one shader SIMD: shared logic and the lane partitions.
module rrx_top
  import rrx_pkg::*;
#(
  parameter int NUM_LANES = 8
)
(
  input  logic                                    core_clk,
  input  logic                                    ctrl_clk,
  input  logic                                    core_rst_n,
  input  logic                                    ctrl_rst_n,

  // ISSUE
  input  logic                                    issue_valid,
  output logic                                    issue_ready,
  input  logic [BUNDLE_BITS-1:0]                  issue_bundle,

  // OPERANDS AND RESULTS
  output logic [NUM_LANES-1:0]                    opnd_valid,
  output logic [2*NUM_LANES-1:0]                  opnd_wi,
  output logic [OPERAND_PORT_BITS*NUM_LANES-1:0]  opnd_data,
  input  logic [NUM_LANES-1:0]                    rslt_valid,
  input  logic [RESULT_PORT_BITS*NUM_LANES-1:0]   rslt_data,

  // CONTROL PORT
  input  logic                                    ctl_awvalid,
  output logic                                    ctl_awready,
  input  logic [7:0]                              ctl_awaddr,
  input  logic                                    ctl_wvalid,
  output logic                                    ctl_wready,
  input  logic [31:0]                             ctl_wdata,
  input  logic [3:0]                              ctl_wstrb,
  output logic                                    ctl_bvalid,
  input  logic                                    ctl_bready,
  output logic [1:0]                              ctl_bresp,
  input  logic                                    ctl_arvalid,
  output logic                                    ctl_arready,
  input  logic [7:0]                              ctl_araddr,
  output logic                                    ctl_rvalid,
  input  logic                                    ctl_rready,
  output logic [31:0]                             ctl_rdata,
  output logic [1:0]                              ctl_rresp,
  output logic                                    ctl_irq,

  // SCAN
  input  logic                                    scan_en,
  // The top's own chains, 0 to 2, are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS+LANE_SCAN_CHAINS*NUM_LANES-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS+LANE_SCAN_CHAINS*NUM_LANES-1:0] scan_out
);

  // CORE RESET
  logic core_rst_async_n;
  logic core_rst_sync_n;
  logic soft_reset_pulse;
  logic core_logic_rst_n;    // top core logic, hard or soft
  logic grid_rst_n;          // window phase and soft reset sequencer, hard only

  rrx_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .rst_async_n (core_rst_async_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_logic_rst_n <= core_rst_sync_n & ~soft_reset_pulse;
    grid_rst_n <= core_rst_sync_n;
  end

  // CONTROL RESET
  logic ctrl_rst_async_n;
  logic ctrl_rst_sync_n;
  logic ctrl_logic_rst_n;

  rrx_reset_sync u_ctrl_reset_sync (
    .clk         (ctrl_clk),
    .rst_n       (ctrl_rst_n),
    .rst_async_n (ctrl_rst_async_n),
    .rst_sync_n  (ctrl_rst_sync_n)
  );

  always_ff @(posedge ctrl_clk) begin
    ctrl_logic_rst_n <= ctrl_rst_sync_n;
  end

  // CONTROL REGISTERS
  logic        run_stop;
  logic        soft_reset_request;
  logic        soft_reset_done;
  logic        status_running;
  logic        status_idle;
  logic        cause_reject;
  logic        cause_result;
  logic [31:0] exec_count;
  logic [31:0] reject_count;

  rrx_ctrl_regs #(
    .NUM_LANES (NUM_LANES)
  ) u_ctrl_regs (
    .clk                (ctrl_clk),
    .rst_n              (ctrl_logic_rst_n),
    .rst_async_n        (ctrl_rst_async_n),
    .ctl_awvalid        (ctl_awvalid),
    .ctl_awready        (ctl_awready),
    .ctl_awaddr         (ctl_awaddr),
    .ctl_wvalid         (ctl_wvalid),
    .ctl_wready         (ctl_wready),
    .ctl_wdata          (ctl_wdata),
    .ctl_wstrb          (ctl_wstrb),
    .ctl_bvalid         (ctl_bvalid),
    .ctl_bready         (ctl_bready),
    .ctl_bresp          (ctl_bresp),
    .ctl_arvalid        (ctl_arvalid),
    .ctl_arready        (ctl_arready),
    .ctl_araddr         (ctl_araddr),
    .ctl_rvalid         (ctl_rvalid),
    .ctl_rready         (ctl_rready),
    .ctl_rdata          (ctl_rdata),
    .ctl_rresp          (ctl_rresp),
    .ctl_irq            (ctl_irq),
    .run_stop           (run_stop),
    .soft_reset_request (soft_reset_request),
    .status_running     (status_running),
    .status_idle        (status_idle),
    .cause_reject       (cause_reject),
    .cause_result       (cause_result),
    .exec_count         (exec_count),
    .reject_count       (reject_count),
    .soft_reset_done    (soft_reset_done)
  );

  // BUNDLE QUEUE
  logic                    ready_next;
  logic                    accept;
  logic [2*OPERANDS-1:0]   operand_kind;
  logic [8*OPERANDS-1:0]   operand_reg;
  logic [2*OPERANDS-1:0]   operand_comp;
  logic [OPERANDS-1:0]     operand_neg;
  logic [OPERANDS-1:0]     operand_abs;
  logic [SLOTS-1:0]        dest_we;
  logic [8*SLOTS-1:0]      dest_reg;
  logic [32*SLOTS-1:0]     literal;

  rrx_issue_queue u_issue_queue (
    .core_clk     (core_clk),
    .rst_n        (core_logic_rst_n),
    .rst_async_n  (core_rst_async_n),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_ready  (issue_ready),
    .issue_bundle (issue_bundle),
    .ready_next   (ready_next),
    .accept       (accept),
    .operand_kind (operand_kind),
    .operand_reg  (operand_reg),
    .operand_comp (operand_comp),
    .operand_neg  (operand_neg),
    .operand_abs  (operand_abs),
    .dest_we      (dest_we),
    .dest_reg     (dest_reg),
    .literal      (literal)
  );

  // SWIZZLE
  logic                          stage1_load;
  logic                          stage2_load;
  logic [WDELAY*SLOTS-1:0]       writer_we;
  logic [WDELAY*SLOTS*8-1:0]     writer_reg;
  logic [OPERANDS*WDELAY-1:0]    hazard;
  logic                          uses_pv;
  logic                          reject;
  logic [READ_WORDS-1:0]         read_enable;
  logic [OPERANDS-1:0]           forward;
  logic [OPERANDS-1:0]           forward_buffer;
  logic                          pv_buffer;
  logic [8*READ_WORDS-1:0]       bcast_rd_addr;
  logic [SELECT_BITS*OPERANDS-1:0] bcast_sel;

  rrx_swizzle u_swizzle (
    .core_clk       (core_clk),
    .scan_en        (scan_en),
    .stage1_load    (stage1_load),
    .stage2_load    (stage2_load),
    .operand_kind   (operand_kind),
    .operand_reg    (operand_reg),
    .operand_comp   (operand_comp),
    .writer_we      (writer_we),
    .writer_reg     (writer_reg),
    .hazard         (hazard),
    .uses_pv        (uses_pv),
    .reject         (reject),
    .read_enable    (read_enable),
    .forward        (forward),
    .forward_buffer (forward_buffer),
    .pv_buffer      (pv_buffer),
    .read_addr      (bcast_rd_addr),
    .select         (bcast_sel)
  );

  // SCHEDULER
  logic                   bcast_load;
  logic                   bcast_valid;
  logic [READ_WORDS-1:0]  bcast_rd_en;
  logic                   bcast_rbuf;
  logic [BANKS-1:0]       bcast_we;
  logic [8*BANKS-1:0]     bcast_waddr;
  logic                   bcast_wbuf;
  logic [NUM_LANES-1:0]   lane_error;

  rrx_scheduler #(
    .NUM_LANES (NUM_LANES)
  ) u_scheduler (
    .core_clk           (core_clk),
    .rst_n              (core_logic_rst_n),
    .grid_rst_n         (grid_rst_n),
    .scan_en            (scan_en),
    .run_stop           (run_stop),
    .soft_reset_request (soft_reset_request),
    .soft_reset_pulse   (soft_reset_pulse),
    .soft_reset_done    (soft_reset_done),
    .accept             (accept),
    .ready_next         (ready_next),
    .dest_we            (dest_we),
    .dest_reg           (dest_reg),
    .stage1_load        (stage1_load),
    .stage2_load        (stage2_load),
    .writer_we          (writer_we),
    .writer_reg         (writer_reg),
    .hazard             (hazard),
    .uses_pv            (uses_pv),
    .reject             (reject),
    .read_enable        (read_enable),
    .forward            (forward),
    .forward_buffer     (forward_buffer),
    .pv_buffer          (pv_buffer),
    .bcast_load         (bcast_load),
    .bcast_valid        (bcast_valid),
    .bcast_rd_en        (bcast_rd_en),
    .bcast_rbuf         (bcast_rbuf),
    .bcast_we           (bcast_we),
    .bcast_waddr        (bcast_waddr),
    .bcast_wbuf         (bcast_wbuf),
    .lane_error         (lane_error),
    .status_running     (status_running),
    .status_idle        (status_idle),
    .cause_reject       (cause_reject),
    .cause_result       (cause_result),
    .exec_count         (exec_count),
    .reject_count       (reject_count)
  );

  // LANES
  // Negates, absolutes and literals go to the lanes straight from the queue
  // entry, which holds them unchanged through the bundle's command edge.
  for (genvar n = 0; n < NUM_LANES; n++) begin : g_lane
    logic lane_rst_n;

    always_ff @(posedge core_clk) begin
      lane_rst_n <= core_rst_sync_n & ~soft_reset_pulse;
    end

    rrx_lane u_lane (
      .core_clk      (core_clk),
      .core_rst_n    (lane_rst_n),
      .bcast_load    (bcast_load),
      .bcast_valid   (bcast_valid),
      .bcast_rd_en   (bcast_rd_en),
      .bcast_rd_addr (bcast_rd_addr),
      .bcast_sel     (bcast_sel),
      .bcast_neg     (operand_neg),
      .bcast_abs     (operand_abs),
      .bcast_lit     (literal),
      .bcast_rbuf    (bcast_rbuf),
      .bcast_we      (bcast_we),
      .bcast_waddr   (bcast_waddr),
      .bcast_wbuf    (bcast_wbuf),
      .opnd_valid    (opnd_valid[n]),
      .opnd_wi       (opnd_wi[2*n +: 2]),
      .opnd_data     (opnd_data[OPERAND_PORT_BITS*n +: OPERAND_PORT_BITS]),
      .rslt_valid    (rslt_valid[n]),
      .rslt_data     (rslt_data[RESULT_PORT_BITS*n +: RESULT_PORT_BITS]),
      .stat_error    (lane_error[n]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[TOP_SCAN_CHAINS + LANE_SCAN_CHAINS*n +: LANE_SCAN_CHAINS]),
      .scan_out      (scan_out[TOP_SCAN_CHAINS + LANE_SCAN_CHAINS*n +: LANE_SCAN_CHAINS])
    );
  end

  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
