module rrx_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rrx_pkg::*;

  localparam int L          = ALU_LATENCY;
  localparam int REGISTERS  = 16;            // register numbers the stimulus reads and writes
  localparam int MAX_ERRORS = 20;

  // PORTS
  logic                            core_clk;
  logic                            core_rst_n;
  logic                            bcast_load;
  logic                            bcast_valid;
  logic [READ_WORDS-1:0]           bcast_rd_en;
  logic [8*READ_WORDS-1:0]         bcast_rd_addr;
  logic [SELECT_BITS*OPERANDS-1:0] bcast_sel;
  logic [OPERANDS-1:0]             bcast_neg;
  logic [OPERANDS-1:0]             bcast_abs;
  logic [32*SLOTS-1:0]             bcast_lit;
  logic                            bcast_rbuf;
  logic [BANKS-1:0]                bcast_we;
  logic [8*BANKS-1:0]              bcast_waddr;
  logic                            bcast_wbuf;
  logic                            opnd_valid;
  logic [1:0]                      opnd_wi;
  logic [OPERAND_PORT_BITS-1:0]    opnd_data;
  logic                            rslt_valid;
  logic [RESULT_PORT_BITS-1:0]     rslt_data;
  logic                            stat_error;
  logic                            scan_en;
  logic [LANE_SCAN_CHAINS-1:0]     scan_in;
  logic [LANE_SCAN_CHAINS-1:0]     scan_out;

  rrx_lane dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .bcast_load    (bcast_load),
    .bcast_valid   (bcast_valid),
    .bcast_rd_en   (bcast_rd_en),
    .bcast_rd_addr (bcast_rd_addr),
    .bcast_sel     (bcast_sel),
    .bcast_neg     (bcast_neg),
    .bcast_abs     (bcast_abs),
    .bcast_lit     (bcast_lit),
    .bcast_rbuf    (bcast_rbuf),
    .bcast_we      (bcast_we),
    .bcast_waddr   (bcast_waddr),
    .bcast_wbuf    (bcast_wbuf),
    .opnd_valid    (opnd_valid),
    .opnd_wi       (opnd_wi),
    .opnd_data     (opnd_data),
    .rslt_valid    (rslt_valid),
    .rslt_data     (rslt_data),
    .stat_error    (stat_error),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  real    period_ns = 0.938;
  string  test_name = "windows";
  longint seed = 1;
  longint cycle = 0;
  int     error_count = 0;
  bit     finished = 0;

  // CLOCK
  initial begin
    core_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns / 2.0);
    forever begin
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // RANDOM NUMBERS
  longint unsigned rng_state = 64'h2545F4914F6CDD1D;

  function automatic logic [31:0] random_word();
    rng_state = rng_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return rng_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [127:0] random_quad();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // WINDOW COMMANDS
  typedef struct {
    bit                              valid;
    logic [READ_WORDS-1:0]           read_enable;
    logic [8*READ_WORDS-1:0]         read_address;
    logic [SELECT_BITS*OPERANDS-1:0] select;
    logic [OPERANDS-1:0]             negate;
    logic [OPERANDS-1:0]             absolute;
    logic [32*SLOTS-1:0]             literal;
    bit                              result_buffer;
    logic [BANKS-1:0]                write_enable;
    logic [8*BANKS-1:0]              write_address;
    bit                              write_buffer;
  } command_t;

  // A GPR select names a word that the command reads, and codes 24 to 31 are never used.
  function automatic command_t random_command(bit valid, int buffer_percent = 35);
    command_t command;
    int       words [$];
    int       pick;
    command.valid = valid;
    command.read_enable = '0;
    for (int k = 0; k < READ_WORDS; k++) begin
      command.read_address[8*k +: 8] = random_word();
      if (valid && chance(60)) begin
        command.read_enable[k] = 1'b1;
        command.read_address[8*k +: 8] = 8'(random_range(0, REGISTERS - 1));
        words.push_back(k);
      end
    end
    for (int o = 0; o < OPERANDS; o++) begin
      pick = random_range(0, 99);
      if (pick < buffer_percent)
        command.select[SELECT_BITS*o +: SELECT_BITS] = 5'(random_range(16, 23));
      else if (pick < buffer_percent + 20 || words.size() == 0)
        command.select[SELECT_BITS*o +: SELECT_BITS] = 5'(random_range(12, 15));
      else
        command.select[SELECT_BITS*o +: SELECT_BITS] = 5'(words[random_range(0, words.size() - 1)]);
    end
    command.negate = random_word();
    command.absolute = random_word();
    command.literal = random_quad();
    command.result_buffer = random_word() & 1;
    for (int c = 0; c < BANKS; c++) begin
      command.write_enable[c] = chance(50);
      command.write_address[8*c +: 8] = 8'(random_range(0, REGISTERS - 1));
    end
    command.write_buffer = random_word() & 1;
    return command;
  endfunction

  // REFERENCE MODEL
  // Register file and result buffers as the ports have left them, with a
  // known flag where the specification leaves the value open.
  logic [31:0] bank_value [BANKS][256][4];       // bank, address, work-item
  bit          bank_known [BANKS][256][4];
  logic [31:0] buffer_value [2][4][SLOTS];       // buffer, work-item, slot
  bit          buffer_known [2][4];

  class window_state;
    longint      command_edge;
    command_t    command;
    logic [31:0] word_value [READ_WORDS][4];
    bit          word_known [READ_WORDS];
  endclass

  typedef struct {
    longint at_edge;
    bit     buffer;
    int     item;
  } due_t;

  window_state windows [$];
  due_t        dues [$];
  bit          in_reset = 0;
  longint      ignore_until = 0;
  bit          error_expected = 0;

  bit          launch_expected = 0;
  int          item_expected = 0;
  logic [31:0] operand_expected [OPERANDS];
  bit          operand_known [OPERANDS];
  int          select_expected [OPERANDS];

  longint      launch_count = 0;
  longint      operands_checked = 0;
  longint      buffer_operands_checked = 0;
  longint      reset_reads_checked = 0;      // buffer 1, work-item 3, first bundle after a reset
  bit          reader_after_reset = 0;
  longint      results_ignored = 0;

  function automatic bit capture_at(longint at_edge, bit buffer, int item);
    foreach (dues[k])
      if (dues[k].at_edge == at_edge && dues[k].buffer == buffer && dues[k].item == item)
        return 1;
    return 0;
  endfunction

  function automatic void bank_read(window_state w, int cycle_index);
    int word;
    int address;
    for (int c = 0; c < BANKS; c++) begin
      word = READ_CYCLES * c + cycle_index;
      if (w.command.read_enable[word]) begin
        address = int'(w.command.read_address[8*word +: 8]);
        w.word_known[word] = 1;
        for (int i = 0; i < 4; i++) begin
          w.word_value[word][i] = bank_value[c][address][i];
          w.word_known[word] &= bank_known[c][address][i];
        end
      end else begin
        w.word_known[word] = 0;
      end
    end
  endfunction

  // Slot c of the write buffer goes to bank c, as the buffer stands before the edge.
  function automatic void bank_write(window_state w, longint at_edge);
    int address;
    bit buffer;
    buffer = w.command.write_buffer;
    for (int c = 0; c < BANKS; c++) begin
      if (w.command.write_enable[c]) begin
        address = int'(w.command.write_address[8*c +: 8]);
        for (int i = 0; i < 4; i++) begin
          bank_value[c][address][i] = buffer_value[buffer][i][c];
          bank_known[c][address][i] = buffer_known[buffer][i] && !capture_at(at_edge, buffer, i);
        end
      end
    end
  endfunction

  function automatic void launch(window_state w, int item, longint at_edge);
    int          select;
    int          buffer;
    logic [31:0] value;
    bit          known;
    for (int o = 0; o < OPERANDS; o++) begin
      select = int'(w.command.select[SELECT_BITS*o +: SELECT_BITS]);
      value = '0;
      known = 0;
      if (select < READ_WORDS) begin
        value = w.word_value[select][item];
        known = w.word_known[select];
      end else if (select < 16) begin
        value = w.command.literal[32*(select - 12) +: 32];
        known = 1;
      end else if (select < 24) begin
        buffer = (select - 16) / 4;
        value = buffer_value[buffer][item][(select - 16) % 4];
        known = buffer_known[buffer][item] && !capture_at(at_edge, 1'(buffer), item);
      end
      if (w.command.absolute[o])
        value[31] = 1'b0;
      if (w.command.negate[o])
        value[31] = ~value[31];
      operand_expected[o] = value;
      operand_known[o] = known;
      select_expected[o] = select;
    end
    launch_expected = 1;
    item_expected = item;
    dues.push_back('{at_edge + L, w.command.result_buffer, item});
  endfunction

  // One model step per core edge, from the inputs that the edge samples.
  function automatic void model_edge(longint at_edge);
    window_state w;
    command_t    command;
    bit          due_now;
    int          offset;
    launch_expected = 0;

    // reset
    if (!core_rst_n) begin
      if (rslt_valid)
        results_ignored++;
      if (!in_reset) begin
        // The write due at the first reset edge still takes place. A result
        // due at that edge may or may not be captured, so its slot is open.
        foreach (windows[k])
          if (at_edge - windows[k].command_edge == 4)
            bank_write(windows[k], at_edge);
        foreach (dues[k])
          if (dues[k].at_edge == at_edge)
            buffer_known[dues[k].buffer][dues[k].item] = 0;
        in_reset = 1;
      end
      windows.delete();
      dues.delete();
      error_expected = 0;
      ignore_until = at_edge + L + 4;
      return;
    end
    in_reset = 0;

    // reads, writes and launches
    foreach (windows[k]) begin
      w = windows[k];
      offset = int'(at_edge - w.command_edge);
      if (offset >= 1 && offset <= READ_CYCLES)
        bank_read(w, offset - 1);
      if (offset == 4)
        bank_write(w, at_edge);
      if (w.command.valid && offset >= 5 && offset <= 8)
        launch(w, offset - 5, at_edge);
    end
    while (windows.size() > 0 && at_edge - windows[0].command_edge >= 8)
      void'(windows.pop_front());

    // result check and capture
    due_now = 0;
    foreach (dues[k])
      if (dues[k].at_edge == at_edge)
        due_now = 1;
    if (at_edge > ignore_until) begin
      if (rslt_valid != due_now)
        error_expected = 1;
      foreach (dues[k]) begin
        if (dues[k].at_edge == at_edge) begin
          for (int s = 0; s < SLOTS; s++)
            buffer_value[dues[k].buffer][dues[k].item][s] = rslt_data[32*s +: 32];
          buffer_known[dues[k].buffer][dues[k].item] = 1;
        end
      end
    end else if (rslt_valid) begin
      results_ignored++;
    end
    for (int k = dues.size() - 1; k >= 0; k--)
      if (dues[k].at_edge <= at_edge)
        dues.delete(k);

    // command load
    if (bcast_load) begin
      command.valid = bcast_valid;
      command.read_enable = bcast_rd_en;
      command.read_address = bcast_rd_addr;
      command.select = bcast_sel;
      command.negate = bcast_neg;
      command.absolute = bcast_abs;
      command.literal = bcast_lit;
      command.result_buffer = bcast_rbuf;
      command.write_enable = bcast_we;
      command.write_address = bcast_waddr;
      command.write_buffer = bcast_wbuf;
      w = new();
      w.command_edge = at_edge;
      w.command = command;
      windows.push_back(w);
    end
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    model_edge(cycle);
  end

  // ALU
  // The ALU answers every launch that it sees, also across a reset, as the
  // real one does. Data is random on every cycle, valid or not.
  longint unsigned alu_state = 64'h9E3779B97F4A7C15;
  longint result_edges [$];
  longint extra_result_edge = -1;
  longint missing_result_edge = -1;

  always @(negedge core_clk) begin
    bit found;
    if (opnd_valid)
      result_edges.push_back(cycle + L);
    found = 0;
    while (result_edges.size() > 0 && result_edges[0] <= cycle + 1) begin
      if (result_edges[0] == cycle + 1)
        found = 1;
      void'(result_edges.pop_front());
    end
    if (cycle + 1 == missing_result_edge)
      found = 0;
    if (cycle + 1 == extra_result_edge)
      found = 1;
    rslt_valid = found;
    for (int s = 0; s < SLOTS; s++) begin
      alu_state = alu_state * 64'd6364136223846793005 + 64'd1442695040888963407;
      rslt_data[32*s +: 32] = alu_state[63:32];
    end
  end

  // MONITOR
  bit                           hold_known = 0;
  logic [1:0]                   held_wi;
  logic [OPERAND_PORT_BITS-1:0] held_data;
  bit                           judge_operands = 1;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR edge %0d: %s", cycle, text);
  endfunction

  always @(negedge core_clk) begin
    if (cycle > 0 && !finished) begin
      if (stat_error !== error_expected)
        fail($sformatf("stat_error is %b, expected %b", stat_error, error_expected));
      if (opnd_valid !== launch_expected) begin
        fail($sformatf("opnd_valid is %b, expected %b", opnd_valid, launch_expected));
      end else if (launch_expected) begin
        launch_count++;
        if (opnd_wi !== 2'(item_expected))
          fail($sformatf("opnd_wi is %0d, expected %0d", opnd_wi, item_expected));
        for (int o = 0; o < OPERANDS; o++) begin
          if (judge_operands && operand_known[o]) begin
            operands_checked++;
            if (select_expected[o] >= 16)
              buffer_operands_checked++;
            if (reader_after_reset && item_expected == 3 && select_expected[o] >= 20)
              reset_reads_checked++;
            if (opnd_data[32*o +: 32] !== operand_expected[o])
              fail($sformatf("work-item %0d operand %0d (select %0d) is %h, expected %h", item_expected, o,
                             select_expected[o], opnd_data[32*o +: 32], operand_expected[o]));
          end
        end
        hold_known = 1;
        held_wi = opnd_wi;
        held_data = opnd_data;
      end else if (in_reset) begin
        hold_known = 0;
      end else if (hold_known && (opnd_wi !== held_wi || opnd_data !== held_data)) begin
        fail("opnd_wi or opnd_data changed while opnd_valid was 0");
      end
    end
  end

  // STIMULUS
  // Every bcast_ field is junk outside the cycle that ends on a command edge,
  // and the one-bit fields are then the inverse of the command's.
  longint   next_command_edge = 0;
  longint   reset_first = 1;
  longint   reset_last = 8;
  int       valid_percent = 75;
  command_t current;
  command_t forced [$];

  task automatic drive_command(command_t command);
    bcast_load = 1'b1;
    bcast_valid = command.valid;
    bcast_rd_en = command.read_enable;
    bcast_rd_addr = command.read_address;
    bcast_sel = command.select;
    bcast_neg = command.negate;
    bcast_abs = command.absolute;
    bcast_lit = command.literal;
    bcast_rbuf = command.result_buffer;
    bcast_we = command.write_enable;
    bcast_waddr = command.write_address;
    bcast_wbuf = command.write_buffer;
  endtask

  task automatic drive_junk();
    bcast_load = 1'b0;
    bcast_valid = ~current.valid;
    bcast_rd_en = random_word();
    bcast_rd_addr = {random_quad(), random_quad()};
    bcast_sel = {random_quad(), random_quad()};
    bcast_neg = random_word();
    bcast_abs = random_word();
    bcast_lit = random_quad();
    bcast_rbuf = ~current.result_buffer;
    bcast_we = random_word();
    bcast_waddr = random_word();
    bcast_wbuf = ~current.write_buffer;
  endtask

  // Drives the inputs that the next edge samples. After a reset the grid
  // restarts with its first command edge at R + 4.
  task automatic tick();
    longint next_edge;
    @(negedge core_clk);
    next_edge = cycle + 1;
    core_rst_n = !(next_edge >= reset_first && next_edge <= reset_last);
    if (!core_rst_n)
      next_command_edge = reset_last + 4;
    if (next_edge == next_command_edge && core_rst_n) begin
      if (forced.size() > 0)
        current = forced.pop_front();
      else
        current = random_command(chance(valid_percent));
      drive_command(current);
      next_command_edge += 4;
    end else begin
      drive_junk();
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      tick();
  endtask

  task automatic run_windows(int count);
    wait_cycles(4 * count);
  endtask

  // Reset of the lane from edge first for length edges.
  task automatic lane_reset(longint first, int length);
    reset_first = first;
    reset_last = first + length - 1;
    while (cycle < reset_last + 1)
      tick();
  endtask

  task automatic drain();
    forced.push_back(random_command(0));
    forced.push_back(random_command(0));
    forced.push_back(random_command(0));
    forced.push_back(random_command(0));
    valid_percent = 0;
    run_windows(WDELAY + 4);
  endtask

  task automatic require(string name, longint count, longint minimum);
    $display("COVER %s %0d", name, count);
    if (count < minimum)
      fail($sformatf("%s reached %0d, fewer than %0d", name, count, minimum));
  endtask

  // TESTS
  // Random windows with the register file and both buffers in use.
  task automatic test_windows();
    run_windows(600);
    require("operands_checked", operands_checked, 12000);
    require("buffer_operands_checked", buffer_operands_checked, 3000);
  endtask

  // A lane reset interrupts a bundle of buffer 1 between the launch of its
  // last work-item and that work-item's result, while the ALU keeps answering.
  // No result is captured then, so buffer 1 still holds the results of the
  // bundle before it, which the first bundle after the reset reads.
  task automatic test_lane_reset();
    command_t first;
    command_t middle;
    command_t last;
    command_t reader;
    longint   launch_edge;
    longint   checked_before;
    run_windows(40);
    for (int round = 0; round < 12; round++) begin
      first = random_command(1);
      first.result_buffer = 1'b1;
      middle = random_command(1);
      middle.result_buffer = 1'b0;
      last = random_command(1);
      last.result_buffer = 1'b1;
      reader = random_command(1, 100);
      for (int o = 0; o < OPERANDS; o++)
        reader.select[SELECT_BITS*o +: SELECT_BITS] = 5'(20 + o % 4);
      forced.push_back(first);
      forced.push_back(middle);
      forced.push_back(last);
      forced.push_back(random_command(0));
      forced.push_back(random_command(0));
      while (cycle + 2 != next_command_edge)
        tick();
      // last is loaded two command edges after first
      launch_edge = next_command_edge + 8 + 5;
      lane_reset(launch_edge + 3 + random_range(0, L - 1), random_range(1, 6));
      forced.delete();
      forced.push_back(reader);
      checked_before = reset_reads_checked;
      reader_after_reset = 1;
      run_windows(3);
      reader_after_reset = 0;
      if (reset_reads_checked - checked_before < OPERANDS)
        fail($sformatf("round %0d: work-item 3 of buffer 1 was not checked after the reset", round));
      run_windows(random_range(2, 8));
    end
    require("reset_reads_checked", reset_reads_checked, 12 * OPERANDS);
    require("results_ignored", results_ignored, 12);
  endtask

  // A missing result and a result with nothing due each set the sticky
  // error, which only a reset clears.
  task automatic error_ending();
    longint command_edge;
    drain();
    judge_operands = 0;
    forced.push_back(random_command(1));
    while (cycle + 2 != next_command_edge)
      tick();
    command_edge = next_command_edge;
    missing_result_edge = command_edge + 5 + 1 + L;
    while (cycle < missing_result_edge + 4)
      tick();
    if (!stat_error || !error_expected)
      fail("no result error after a missing result");
    lane_reset(cycle + 2, 2);
    wait_cycles(L + 8);
    if (stat_error)
      fail("the result error outlived the reset");
    extra_result_edge = cycle + 3;
    while (cycle < extra_result_edge + 20)
      tick();
    if (!stat_error || !error_expected)
      fail("no result error after a result with nothing due");
    lane_reset(cycle + 2, 1);
    wait_cycles(L + 8);
    if (stat_error)
      fail("the result error outlived the reset");
  endtask

  // RUN CONTROL
  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("INFO launches %0d, operands checked %0d (from buffers %0d)", launch_count,
             operands_checked, buffer_operands_checked);
    if (error_count == 0 && launch_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  initial begin
    core_rst_n = 1'b0;
    rslt_valid = 1'b0;
    rslt_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int c = 0; c < BANKS; c++)
      for (int a = 0; a < 256; a++)
        for (int i = 0; i < 4; i++)
          bank_known[c][a][i] = 0;
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < 4; i++)
        buffer_known[b][i] = 0;
    current = random_command(0);
    drive_junk();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = rng_state ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    alu_state = alu_state ^ 64'(seed);
    $display("INFO test %s seed %0d period %0.3f ns ALU_LATENCY %0d", test_name, seed, period_ns, L);
    next_command_edge = reset_last + 4;
    case (test_name)
      "windows":    test_windows();
      "lane_reset": test_lane_reset();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    error_ending();
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(period_ns * 20000.0);
    fail("watchdog: the run did not finish within 20000 core cycles");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
