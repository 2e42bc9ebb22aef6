// Window scheduler: admission, hazard table, forwarding, window commands, status and soft reset.
module rrx_scheduler
  import rrx_pkg::*;
#(
  parameter int NUM_LANES = 8
)
(
  input  logic                        core_clk,
  input  logic                        rst_n,              // hard or soft reset of the core logic
  input  logic                        grid_rst_n,         // hard reset only
  input  logic                        scan_en,

  // CONTROL
  input  logic                        run_stop,
  input  logic                        soft_reset_request,
  output logic                        soft_reset_pulse,
  output logic                        soft_reset_done,

  // ADMISSION
  input  logic                        accept,
  output logic                        ready_next,

  // BUNDLE DESTINATIONS
  input  logic [SLOTS-1:0]            dest_we,
  input  logic [8*SLOTS-1:0]          dest_reg,

  // SWIZZLE
  output logic                        stage1_load,
  output logic                        stage2_load,
  output logic [WDELAY*SLOTS-1:0]     writer_we,
  output logic [WDELAY*SLOTS*8-1:0]   writer_reg,
  input  logic [OPERANDS*WDELAY-1:0]  hazard,
  input  logic                        uses_pv,
  input  logic                        reject,
  input  logic [READ_WORDS-1:0]       read_enable,
  output logic [OPERANDS-1:0]         forward,
  output logic [OPERANDS-1:0]         forward_buffer,
  output logic                        pv_buffer,

  // WINDOW COMMAND
  output logic                        bcast_load,
  output logic                        bcast_valid,
  output logic [READ_WORDS-1:0]       bcast_rd_en,
  output logic                        bcast_rbuf,
  output logic [BANKS-1:0]            bcast_we,
  output logic [8*BANKS-1:0]          bcast_waddr,
  output logic                        bcast_wbuf,

  // LANE STATUS
  input  logic [NUM_LANES-1:0]        lane_error,

  // STATUS
  output logic                        status_running,
  output logic                        status_idle,
  output logic                        cause_reject,
  output logic                        cause_result,
  output logic [31:0]                 exec_count,
  output logic [31:0]                 reject_count
);

  localparam int DRAIN_BITS = 5;
  localparam int WRITE_DISTANCE = 4 * (WDELAY + 1);

  // WINDOW PHASE
  // The phase is 0 after a command edge and 2 in the cycle that ends one edge
  // before it. Only the hard reset clears it, so a soft reset keeps the grid.
  logic [1:0] phase;
  logic       window_load;

  always_ff @(posedge core_clk) begin
    if (!grid_rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign window_load = (phase == 2'd2);

  always_ff @(posedge core_clk) begin
    if (!grid_rst_n) begin
      bcast_load <= 1'b0;
    end else begin
      bcast_load <= window_load;
    end
  end

  // BUNDLE PROGRESS
  logic queued;
  logic stage1_valid;
  logic pending;
  logic pending_skip;        // the next command load belongs to an earlier window
  logic executes;
  logic rejects;
  logic delay;
  logic load_bundle;

  assign stage1_load = queued;
  assign stage2_load = stage1_valid;
  assign executes = stage1_valid & ~reject;
  assign rejects = stage1_valid & reject;
  assign load_bundle = window_load & ((executes & ~delay) | (pending & ~pending_skip));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queued <= 1'b0;
      stage1_valid <= 1'b0;
      pending <= 1'b0;
      pending_skip <= 1'b0;
    end else begin
      queued <= accept;
      stage1_valid <= queued;
      if (executes) begin
        pending <= ~(window_load & ~delay);
        pending_skip <= delay & ~window_load;
      end else if (window_load) begin
        pending <= pending & ~load_bundle;
        pending_skip <= 1'b0;
      end
    end
  end

  // HAZARD TABLE
  // Entry j holds the executed bundle of the window j windows before the last
  // command load, up to the one whose write command leaves next.
  logic                           window_clk;
  logic                           table_newest;     // entry 0 holds an executed bundle
  logic [WDELAY-1:0][SLOTS-1:0]   table_we;
  logic [WDELAY-1:0][8*SLOTS-1:0] table_reg;
  logic [WDELAY-1:0]              table_buffer;
  logic                           result_buffer;    // buffer of the next executed bundle

  rrx_clock_gate u_window_gate (
    .clk         (core_clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      table_newest <= 1'b0;
      table_we <= '0;
      result_buffer <= 1'b0;
    end else if (window_load) begin
      table_newest <= load_bundle;
      table_we <= {table_we[WDELAY-2:0], load_bundle ? dest_we : {SLOTS{1'b0}}};
      result_buffer <= result_buffer ^ load_bundle;
    end
  end

  always_ff @(posedge window_clk) begin
    table_reg <= {table_reg[WDELAY-2:0], dest_reg};
    table_buffer <= {table_buffer[WDELAY-2:0], result_buffer};
  end

  // WRITERS BY DISTANCE
  // A compare in the cycle before a command load sees the table before it
  // shifts, and the first possible window of its bundle is then two windows
  // after entry 0 instead of one.
  logic [WDELAY-1:0][SLOTS-1:0]   writer_enable;
  logic [WDELAY-1:0][8*SLOTS-1:0] writer_register;
  logic [WDELAY-1:0]              writer_buffer;

  always_comb begin
    for (int d = 0; d < WDELAY; d++) begin
      if (!window_load) begin
        writer_enable[d] = table_we[d];
        writer_register[d] = table_reg[d];
        writer_buffer[d] = table_buffer[d];
      end else if (d == 0) begin
        writer_enable[d] = '0;
        writer_register[d] = table_reg[d];
        writer_buffer[d] = table_buffer[d];
      end else begin
        writer_enable[d] = table_we[d-1];
        writer_register[d] = table_reg[d-1];
        writer_buffer[d] = table_buffer[d-1];
      end
    end
  end

  assign writer_we = writer_enable;
  assign writer_reg = writer_register;

  logic              near_writer;         // an executed bundle in the window before the first possible one
  logic [WDELAY-1:0] hazard_buffer;

  always_ff @(posedge core_clk) begin
    if (stage1_load) begin
      near_writer <= table_newest & ~window_load;
      hazard_buffer <= writer_buffer;
    end
  end

  // WAIT AND FORWARDING
  logic [OPERANDS-1:0][WDELAY-1:0] hazard_match;
  logic                            near_hazard;

  assign hazard_match = hazard;
  assign pv_buffer = ~result_buffer;

  always_comb begin
    near_hazard = 1'b0;
    for (int o = 0; o < OPERANDS; o++) begin
      near_hazard = near_hazard | hazard_match[o][0];
    end
  end

  assign delay = (NEAR > 1) & ((uses_pv & near_writer) | near_hazard);

  // Searching from the oldest writer to the newest lets the newest one win.
  // After a wait the oldest distance has written its bank and drops out.
  always_comb begin
    for (int o = 0; o < OPERANDS; o++) begin
      forward[o] = 1'b0;
      forward_buffer[o] = 1'b0;
      for (int d = WDELAY - 1; d >= 0; d--) begin
        if (hazard_match[o][d] & ~(delay & (d == WDELAY - 1))) begin
          forward[o] = 1'b1;
          forward_buffer[o] = hazard_buffer[d];
        end
      end
    end
  end

  // WINDOW COMMAND
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
      bcast_rd_en <= '0;
      bcast_we <= '0;
    end else if (window_load) begin
      bcast_valid <= load_bundle;
      bcast_rd_en <= load_bundle ? read_enable : '0;
      bcast_we <= table_we[WDELAY-1];
    end
  end

  always_ff @(posedge window_clk) begin
    bcast_rbuf <= result_buffer;
    bcast_waddr <= table_reg[WDELAY-1];
    bcast_wbuf <= table_buffer[WDELAY-1];
  end

  // ERROR STOP
  logic error_stop;
  logic lane_failed;
  logic error_next;

  assign lane_failed = |lane_error;
  assign error_next = error_stop | rejects | lane_failed;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      error_stop <= 1'b0;
      cause_reject <= 1'b0;
      cause_result <= 1'b0;
    end else begin
      error_stop <= error_next;
      cause_reject <= cause_reject | rejects;
      cause_result <= cause_result | lane_failed;
    end
  end

  // COUNTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      exec_count <= '0;
      reject_count <= '0;
    end else begin
      if (executes) begin
        exec_count <= exec_count + 32'd1;
      end
      if (rejects) begin
        reject_count <= reject_count + 32'd1;
      end
    end
  end

  // IN FLIGHT
  // The drain counter holds the edges left to the bank write of the newest
  // executed bundle, so it reaches zero at that write edge.
  logic [DRAIN_BITS-1:0] drain_count;
  logic [DRAIN_BITS-1:0] drain_next;
  logic [DRAIN_BITS-1:0] command_distance;
  logic                  in_top_next;
  logic                  idle_next;

  always_comb begin
    case (phase)
      2'd0: command_distance = DRAIN_BITS'(3);
      2'd1: command_distance = DRAIN_BITS'(2);
      2'd2: command_distance = DRAIN_BITS'(1);
      default: command_distance = DRAIN_BITS'(4);
    endcase
    if (executes) begin
      drain_next = command_distance + (delay ? DRAIN_BITS'(4) : '0) + DRAIN_BITS'(WRITE_DISTANCE);
    end else if (drain_count != '0) begin
      drain_next = drain_count - DRAIN_BITS'(1);
    end else begin
      drain_next = '0;
    end
  end

  assign in_top_next = accept | queued | executes | pending;
  assign idle_next = ~in_top_next & (drain_next == '0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      drain_count <= '0;
      status_idle <= 1'b1;
    end else begin
      drain_count <= drain_next;
      status_idle <= idle_next;
    end
  end

  // SOFT RESET SEQUENCE
  // The sequencer survives its own pulse. The pulse reaches the core logic and
  // the lanes through their reset registers, so the reset edge is two edges
  // after the pulse rises, and done rises at that edge.
  logic draining;
  logic settling;
  logic soft_idle;
  logic draining_next;
  logic pulse_next;
  logic done_next;
  logic soft_busy_next;

  assign soft_idle = ~(draining | soft_reset_pulse | settling | soft_reset_done);
  assign draining_next = (soft_idle & soft_reset_request) | (draining & ~status_idle);
  assign pulse_next = draining & status_idle;
  assign done_next = settling | (soft_reset_done & soft_reset_request);
  assign soft_busy_next = draining_next | pulse_next | soft_reset_pulse | done_next;

  always_ff @(posedge core_clk) begin
    if (!grid_rst_n) begin
      draining <= 1'b0;
      soft_reset_pulse <= 1'b0;
      settling <= 1'b0;
      soft_reset_done <= 1'b0;
    end else begin
      draining <= draining_next;
      soft_reset_pulse <= pulse_next;
      settling <= soft_reset_pulse;
      soft_reset_done <= done_next;
    end
  end

  // ADMISSION
  logic running_next;

  assign running_next = run_stop & ~error_next & ~soft_busy_next;
  assign ready_next = running_next & ~in_top_next;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status_running <= 1'b0;
    end else begin
      status_running <= running_next;
    end
  end

endmodule
