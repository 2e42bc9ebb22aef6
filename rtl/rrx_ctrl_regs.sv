// AXI4-Lite control and status registers on the control clock.
module rrx_ctrl_regs
  import rrx_pkg::ALU_LATENCY;
#(
  parameter int NUM_LANES = 8
) (
  input  logic        clk,                  // ctrl_clk
  input  logic        rst_n,                // synchronous, from the reset register stage
  input  logic        rst_async_n,          // synchronizer output, drops the readies and valids at once

  // AXI4-LITE SLAVE
  input  logic        ctl_awvalid,
  output logic        ctl_awready,
  input  logic [7:0]  ctl_awaddr,
  input  logic        ctl_wvalid,
  output logic        ctl_wready,
  // Only bits 0, 2 and 14, in bytes 0 and 1, are writable anywhere in the map.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ctl_wdata,
  input  logic [3:0]  ctl_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ctl_bvalid,
  input  logic        ctl_bready,
  output logic [1:0]  ctl_bresp,
  input  logic        ctl_arvalid,
  output logic        ctl_arready,
  input  logic [7:0]  ctl_araddr,
  output logic        ctl_rvalid,
  input  logic        ctl_rready,
  output logic [31:0] ctl_rdata,
  output logic [1:0]  ctl_rresp,
  output logic        ctl_irq,

  // CORE DOMAIN
  output logic        run_stop,             // CTRL.RS
  output logic        soft_reset_request,   // CTRL.Reset
  input  logic        status_running,
  input  logic        status_idle,
  input  logic        cause_reject,
  input  logic        cause_result,
  input  logic [31:0] exec_count,
  input  logic [31:0] reject_count,
  input  logic        soft_reset_done
);

  // REGISTER MAP
  localparam logic [7:0] ADDR_CTRL         = 8'h00;
  localparam logic [7:0] ADDR_STATUS       = 8'h04;
  localparam logic [7:0] ADDR_EXEC_COUNT   = 8'h08;
  localparam logic [7:0] ADDR_REJECT_COUNT = 8'h0C;
  localparam logic [7:0] ADDR_CONFIG       = 8'h10;

  localparam int BIT_RS         = 0;
  localparam int BIT_RESET      = 2;
  localparam int BIT_ERR_IRQ_EN = 14;
  localparam int BIT_HALTED     = 0;
  localparam int BIT_IDLE       = 1;
  localparam int BIT_REJ_ERR    = 4;
  localparam int BIT_RSLT_ERR   = 5;
  localparam int BIT_ERR_IRQ    = 14;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [31:0] CONFIG_WORD = {20'd0, 4'(ALU_LATENCY), 4'd0, 4'(NUM_LANES)};

  logic        awready;
  logic        wready;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arready;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  logic        aw_held;                     // address taken, data still to come
  logic        aw_held_ctrl;
  logic        aw_held_status;
  logic        aw_held_decerr;
  logic        w_held;                      // data taken, address still to come
  logic [2:0]  w_held_bits;                 // wdata bits 14, 2, 0
  logic [1:0]  w_held_strobe;               // wstrb bits 1, 0

  logic        error_irq_enable;            // CTRL.Err_IrqEn
  logic        error_irq;                   // STATUS.Err_Irq
  logic [1:0]  cause_history;               // RsltErr, RejErr at the previous edge

  // HANDSHAKES
  logic aw_handshake;
  logic w_handshake;
  logic ar_handshake;
  logic write_commit;

  assign aw_handshake = ctl_awvalid & ctl_awready;
  assign w_handshake  = ctl_wvalid & ctl_wready;
  assign ar_handshake = ctl_arvalid & ctl_arready;
  assign write_commit = (aw_handshake & (w_handshake | w_held)) | (w_handshake & aw_held);

  // WRITE ADDRESS DECODE
  logic aw_select_ctrl;
  logic aw_select_status;
  logic aw_decerr;

  always_comb begin
    aw_select_ctrl   = 1'b0;
    aw_select_status = 1'b0;
    aw_decerr        = 1'b0;
    case (ctl_awaddr)
      ADDR_CTRL:         aw_select_ctrl = 1'b1;
      ADDR_STATUS:       aw_select_status = 1'b1;
      ADDR_EXEC_COUNT:   aw_decerr = 1'b0;
      ADDR_REJECT_COUNT: aw_decerr = 1'b0;
      ADDR_CONFIG:       aw_decerr = 1'b0;
      default:           aw_decerr = 1'b1;
    endcase
  end

  // HELD ADDRESS AND DATA
  always_ff @(posedge clk) begin
    if (aw_handshake) begin
      aw_held_ctrl   <= aw_select_ctrl;
      aw_held_status <= aw_select_status;
      aw_held_decerr <= aw_decerr;
    end
    if (w_handshake) begin
      w_held_bits   <= {ctl_wdata[BIT_ERR_IRQ_EN], ctl_wdata[BIT_RESET], ctl_wdata[BIT_RS]};
      w_held_strobe <= ctl_wstrb[1:0];
    end
  end

  // WRITE SELECTS
  logic       write_ctrl;
  logic       write_status;
  logic       write_decerr;
  logic [2:0] write_bits;
  logic [1:0] write_strobe;

  assign write_ctrl   = aw_held ? aw_held_ctrl : aw_select_ctrl;
  assign write_status = aw_held ? aw_held_status : aw_select_status;
  assign write_decerr = aw_held ? aw_held_decerr : aw_decerr;
  assign write_bits   = w_held ? w_held_bits : {ctl_wdata[BIT_ERR_IRQ_EN], ctl_wdata[BIT_RESET], ctl_wdata[BIT_RS]};
  assign write_strobe = w_held ? w_held_strobe : ctl_wstrb[1:0];

  logic write_ctrl_byte0;
  logic write_ctrl_byte1;
  logic clear_error_irq;

  assign write_ctrl_byte0 = write_commit & write_ctrl & write_strobe[0];
  assign write_ctrl_byte1 = write_commit & write_ctrl & write_strobe[1];
  assign clear_error_irq  = write_commit & write_status & write_strobe[1] & write_bits[2];

  // WRITE CHANNEL STATE
  logic aw_held_next;
  logic w_held_next;
  logic bvalid_next;

  assign aw_held_next = (aw_held | aw_handshake) & !write_commit;
  assign w_held_next  = (w_held | w_handshake) & !write_commit;
  assign bvalid_next  = write_commit | (bvalid & !ctl_bready);

  // The readies reset to 0 and rise at the first edge after reset, so no
  // handshake can land on an edge at which the registers are still in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
      awready <= 1'b0;
      wready  <= 1'b0;
      bvalid  <= 1'b0;
      bresp   <= RESP_OKAY;
    end else begin
      aw_held <= aw_held_next;
      w_held  <= w_held_next;
      awready <= !aw_held_next & !bvalid_next;
      wready  <= !w_held_next & !bvalid_next;
      bvalid  <= bvalid_next;
      if (write_commit) begin
        bresp <= write_decerr ? RESP_DECERR : RESP_OKAY;
      end
    end
  end

  // CTRL
  // A completed soft reset clears CTRL even when a write lands on the same edge.
  logic soft_reset_complete;

  assign soft_reset_complete = soft_reset_request & soft_reset_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_stop           <= 1'b0;
      soft_reset_request <= 1'b0;
      error_irq_enable   <= 1'b0;
    end else if (soft_reset_complete) begin
      run_stop           <= 1'b0;
      soft_reset_request <= 1'b0;
      error_irq_enable   <= 1'b0;
    end else begin
      if (write_ctrl_byte0) begin
        run_stop <= write_bits[0];
      end
      if (write_ctrl_byte0 & write_bits[1]) begin
        soft_reset_request <= 1'b1;
      end
      if (write_ctrl_byte1) begin
        error_irq_enable <= write_bits[2];
      end
    end
  end

  // ERROR INTERRUPT
  // The history loads the cause levels on every edge, resets included, so a
  // cause that is already 1 when a control or soft reset ends raises nothing.
  logic [1:0] cause_level;
  logic       cause_rise;

  assign cause_level = {cause_result, cause_reject};
  assign cause_rise  = |(cause_level & ~cause_history);

  always_ff @(posedge clk) begin
    cause_history <= cause_level;
  end

  // A cause rising on the edge of a write-one-to-clear wins, so no error goes unreported.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_irq <= 1'b0;
    end else if (soft_reset_complete) begin
      error_irq <= 1'b0;
    end else if (cause_rise) begin
      error_irq <= 1'b1;
    end else if (clear_error_irq) begin
      error_irq <= 1'b0;
    end
  end

  assign ctl_irq = error_irq & error_irq_enable;

  // READ WORDS
  logic [31:0] ctrl_word;
  logic [31:0] status_word;

  always_comb begin
    ctrl_word                 = '0;
    ctrl_word[BIT_RS]         = run_stop;
    ctrl_word[BIT_RESET]      = soft_reset_request;
    ctrl_word[BIT_ERR_IRQ_EN] = error_irq_enable;
  end

  always_comb begin
    status_word               = '0;
    status_word[BIT_HALTED]   = status_running;
    status_word[BIT_IDLE]     = status_idle;
    status_word[BIT_REJ_ERR]  = cause_reject;
    status_word[BIT_RSLT_ERR] = cause_result;
    status_word[BIT_ERR_IRQ]  = error_irq;
  end

  // READ ADDRESS DECODE
  logic [31:0] read_word;
  logic        read_decerr;

  always_comb begin
    read_word   = '0;
    read_decerr = 1'b0;
    case (ctl_araddr)
      ADDR_CTRL:         read_word = ctrl_word;
      ADDR_STATUS:       read_word = status_word;
      ADDR_EXEC_COUNT:   read_word = exec_count;
      ADDR_REJECT_COUNT: read_word = reject_count;
      ADDR_CONFIG:       read_word = CONFIG_WORD;
      default:           read_decerr = 1'b1;
    endcase
  end

  // READ CHANNEL STATE
  logic rvalid_next;

  assign rvalid_next = ar_handshake | (rvalid & !ctl_rready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready <= 1'b0;
      rvalid  <= 1'b0;
      rdata   <= '0;
      rresp   <= RESP_OKAY;
    end else begin
      arready <= !rvalid_next;
      rvalid  <= rvalid_next;
      if (ar_handshake) begin
        rdata <= read_word;
        rresp <= read_decerr ? RESP_DECERR : RESP_OKAY;
      end
    end
  end

  // PORTS
  // The readies and the response valids fall with the reset pin, before the
  // synchronous reset reaches the registers (AMBA AXI and ACE Protocol
  // Specification, A3.1.2: during reset a slave drives RVALID and BVALID LOW).
  assign ctl_awready = awready & rst_async_n;
  assign ctl_wready  = wready & rst_async_n;
  assign ctl_arready = arready & rst_async_n;
  assign ctl_bvalid  = bvalid & rst_async_n;
  assign ctl_bresp   = bresp;
  assign ctl_rvalid  = rvalid & rst_async_n;
  assign ctl_rdata   = rdata;
  assign ctl_rresp   = rresp;

endmodule
