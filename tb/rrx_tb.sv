module rrx_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rrx_pkg::ALU_LATENCY;
  import rrx_model::*;

  localparam int LANES      = 8;
  localparam int SCAN_WIDTH = 3 + 5 * LANES;
  localparam int MAX_ERRORS = 20;

  // PORTS
  logic                   core_clk;
  logic                   ctrl_clk;
  logic                   core_rst_n;
  logic                   ctrl_rst_n;
  logic                   issue_valid;
  logic                   issue_ready;
  logic [331:0]           issue_bundle;
  logic [LANES-1:0]       opnd_valid;
  logic [2*LANES-1:0]     opnd_wi;
  logic [384*LANES-1:0]   opnd_data;
  logic [LANES-1:0]       rslt_valid;
  logic [128*LANES-1:0]   rslt_data;
  logic                   ctl_awvalid;
  logic                   ctl_awready;
  logic [7:0]             ctl_awaddr;
  logic                   ctl_wvalid;
  logic                   ctl_wready;
  logic [31:0]            ctl_wdata;
  logic [3:0]             ctl_wstrb;
  logic                   ctl_bvalid;
  logic                   ctl_bready;
  logic [1:0]             ctl_bresp;
  logic                   ctl_arvalid;
  logic                   ctl_arready;
  logic [7:0]             ctl_araddr;
  logic                   ctl_rvalid;
  logic                   ctl_rready;
  logic [31:0]            ctl_rdata;
  logic [1:0]             ctl_rresp;
  logic                   ctl_irq;
  logic                   scan_en;
  logic [SCAN_WIDTH-1:0]  scan_in;
  logic [SCAN_WIDTH-1:0]  scan_out;

  rrx_top dut (
    .core_clk     (core_clk),
    .ctrl_clk     (ctrl_clk),
    .core_rst_n   (core_rst_n),
    .ctrl_rst_n   (ctrl_rst_n),
    .issue_valid  (issue_valid),
    .issue_ready  (issue_ready),
    .issue_bundle (issue_bundle),
    .opnd_valid   (opnd_valid),
    .opnd_wi      (opnd_wi),
    .opnd_data    (opnd_data),
    .rslt_valid   (rslt_valid),
    .rslt_data    (rslt_data),
    .ctl_awvalid  (ctl_awvalid),
    .ctl_awready  (ctl_awready),
    .ctl_awaddr   (ctl_awaddr),
    .ctl_wvalid   (ctl_wvalid),
    .ctl_wready   (ctl_wready),
    .ctl_wdata    (ctl_wdata),
    .ctl_wstrb    (ctl_wstrb),
    .ctl_bvalid   (ctl_bvalid),
    .ctl_bready   (ctl_bready),
    .ctl_bresp    (ctl_bresp),
    .ctl_arvalid  (ctl_arvalid),
    .ctl_arready  (ctl_arready),
    .ctl_araddr   (ctl_araddr),
    .ctl_rvalid   (ctl_rvalid),
    .ctl_rready   (ctl_rready),
    .ctl_rdata    (ctl_rdata),
    .ctl_rresp    (ctl_rresp),
    .ctl_irq      (ctl_irq),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN SETTINGS
  real     period_ns = 0.938;
  string   test_name = "workload";
  longint  seed = 1;
  longint  cycle = 0;
  int      error_count = 0;
  bit      verbose = 0;
  bit      finished = 0;
  predictor model;

  // CLOCKS
  // ctrl_clk toggles on every core rising edge, so its rising edges fall on every second one.
  initial begin
    core_clk = 1'b0;
    ctrl_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns / 2.0);
    forever begin
      core_clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  longint unsigned junk_state = 64'h9E3779B97F4A7C15;

  function automatic logic [31:0] junk_word();
    junk_state = junk_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return junk_state[63:32];
  endfunction

  // BUNDLE STIMULUS
  class bundle_spec;
    logic [1:0]  kind [12];
    logic [7:0]  num [12];
    logic [1:0]  comp [12];
    bit          negate [12];
    bit          absolute [12];
    logic [7:0]  dest [4];
    bit          we [4];
    logic [31:0] literal [4];
    bit          pinned [12];

    function new();
      for (int o = 0; o < 12; o++) begin
        kind[o] = KIND_LITERAL;
        num[o] = '0;
        comp[o] = '0;
        negate[o] = 0;
        absolute[o] = 0;
        pinned[o] = 0;
      end
      for (int s = 0; s < 4; s++) begin
        dest[s] = '0;
        we[s] = 0;
        literal[s] = '0;
      end
    endfunction

    function logic [331:0] pack();
      logic [331:0] bits;
      bits = '0;
      for (int o = 0; o < 12; o++)
        bits[14*o +: 14] = {absolute[o], negate[o], comp[o], num[o], kind[o]};
      for (int s = 0; s < 4; s++)
        bits[168 + 9*s +: 9] = {we[s], dest[s]};
      for (int s = 0; s < 4; s++)
        bits[204 + 32*s +: 32] = literal[s];
      return bits;
    endfunction

    function void set_gpr(int o, int r, int c, bit pin = 1);
      kind[o] = KIND_GPR;
      num[o] = 8'(r);
      comp[o] = 2'(c);
      pinned[o] = pin;
    endfunction

    function void set_pv(int o, int s);
      pinned[o] = 0;
      kind[o] = KIND_PV;
      num[o] = '0;
      comp[o] = 2'(s);
    endfunction

    function bit reads(int r, int c);
      for (int o = 0; o < 12; o++)
        if (kind[o] == KIND_GPR && num[o] == 8'(r) && comp[o] == 2'(c))
          return 1;
      return 0;
    endfunction

    function bit writes(int r, int c);
      return we[c] && dest[c] == 8'(r);
    endfunction

    // Turn any read that would be a fourth address of its bank into a shared read,
    // keeping the reads that the test placed on purpose.
    function void fit_banks();
      logic [7:0] used [4][3];
      int count [4];
      bit found;
      for (int c = 0; c < 4; c++)
        count[c] = 0;
      for (int pass = 0; pass < 2; pass++)
      for (int o = 0; o < 12; o++) begin
        if (kind[o] != KIND_GPR || pinned[o] != (pass == 0))
          continue;
        found = 0;
        for (int k = 0; k < count[comp[o]]; k++)
          if (used[comp[o]][k] == num[o])
            found = 1;
        if (found)
          continue;
        if (count[comp[o]] < 3) begin
          used[comp[o]][count[comp[o]]] = num[o];
          count[comp[o]]++;
        end else
          num[o] = used[comp[o]][o % 3];
      end
    endfunction
  endclass

  // STIMULUS GENERATOR
  // Class methods are not inlined by Verilator, which keeps the build small.
  class stimulus;
    // A private generator keeps the stimulus the same whatever the simulator seeds.
    longint unsigned rng_state = 64'h2545F4914F6CDD1D;

    function int unsigned random_word();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state[47:16];
    endfunction

    function int random_range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(random_word() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    function int pick_register(int base, int count, int c, bundle_spec avoid);
      int r;
      bit avoiding;
      avoiding = 1;
      if (avoid == null)
        avoiding = 0;
      for (int attempt = 0; attempt < 16; attempt++) begin
        r = base + random_range(0, count - 1);
        if (!avoiding)
          return r;
        if (!avoid.writes(r, c))
          return r;
      end
      return -1;
    endfunction

    // Random bundle reading registers [base, base+count) and writing [dest_base, dest_base+dest_count).
    // With avoid set, nothing that bundle writes is read and PV is not used.
    function bundle_spec random_spec(int base, int count, int dest_base, int dest_count,
                                     int pct_pv, int pct_literal, int pct_we,
                                     bit three_per_bank, bundle_spec avoid);
      bundle_spec b;
      int r;
      int c;
      int picked [3];
      bit avoiding;
      avoiding = 1;
      if (avoid == null)
        avoiding = 0;
      b = new();
      for (int s = 0; s < 4; s++) begin
        b.literal[s] = random_word();
        b.we[s] = chance(pct_we);
        b.dest[s] = 8'(dest_base + random_range(0, dest_count - 1));
      end
      if (three_per_bank && count >= 4) begin
        for (c = 0; c < 4; c++) begin
          for (int k = 0; k < 3; k++) begin
            for (int attempt = 0; attempt < 32; attempt++) begin
              r = pick_register(base, count, c, avoid);
              if (r < 0 || k == 0 || (r != picked[0] && (k == 1 || r != picked[1])))
                break;
              r = -1;
            end
            picked[k] = r;
            if (r < 0)
              b.kind[c + 4*k] = KIND_LITERAL;
            else
              b.set_gpr(c + 4*k, r, c, 0);
          end
        end
      end else begin
        for (int o = 0; o < 12; o++) begin
          c = random_range(0, 3);
          if (!avoiding && chance(pct_pv))
            b.set_pv(o, c);
          else if (chance(pct_literal)) begin
            b.kind[o] = KIND_LITERAL;
            b.comp[o] = 2'(c);
          end else begin
            r = pick_register(base, count, c, avoid);
            if (r < 0) begin
              b.kind[o] = KIND_LITERAL;
              b.comp[o] = 2'(c);
            end else
              b.set_gpr(o, r, c, 0);
          end
        end
      end
      for (int o = 0; o < 12; o++) begin
        b.negate[o] = chance(15);
        b.absolute[o] = chance(15);
      end
      b.fit_banks();
      return b;
    endfunction

    // Four components of register r from literals, a different mix per slot.
    function bundle_spec init_spec(int r);
      bundle_spec b;
      b = new();
      for (int o = 0; o < 12; o++) begin
        b.kind[o] = KIND_LITERAL;
        b.comp[o] = 2'(random_range(0, 3));
      end
      for (int s = 0; s < 4; s++) begin
        b.literal[s] = random_word();
        b.dest[s] = 8'(r);
        b.we[s] = 1;
      end
      return b;
    endfunction

    // All components of registers r to r+2, one per operand, so every bank reads three addresses.
    function bundle_spec readback_spec(int r);
      bundle_spec b;
      b = new();
      for (int o = 0; o < 12; o++)
        b.set_gpr(o, (r + o / 4) % 256, o % 4);
      return b;
    endfunction

    // Four distinct addresses in one bank.
    function bundle_spec over_bank_spec(int base);
      bundle_spec b;
      int bank;
      b = random_spec(base, 8, base, 8, 0, 30, 50, 0, null);
      bank = random_range(0, 3);
      for (int k = 0; k < 4; k++)
        b.set_gpr(3 * k, base + k, bank);
      return b;
    endfunction

  endclass

  stimulus stim;

  // ISSUE DRIVER
  typedef struct {
    logic [331:0] bits;
    int           gap;
    bit           random_valid;
    int           parity;
  } issue_item_t;

  issue_item_t issue_queue [$];
  issue_item_t current_item;
  bit          item_active = 0;
  bit          handshake_next = 0;
  int          gap_left = 0;
  int          issued_count = 0;

  task automatic issue(bundle_spec b, int gap = 0, bit random_valid = 0, int parity = -1);
    issue_item_t item;
    item.bits = b.pack();
    item.gap = gap;
    item.random_valid = random_valid;
    item.parity = parity;
    issue_queue.push_back(item);
  endtask

  // Gaps count cycles in which issue_ready was 1 and the sequencer held back, so they
  // move the handshake within the window instead of vanishing under the admission wait.
  always @(negedge core_clk) begin
    if (handshake_next) begin
      handshake_next = 0;
      item_active = 0;
      issued_count++;
    end
    if (!item_active && issue_queue.size() > 0) begin
      current_item = issue_queue.pop_front();
      item_active = 1;
      gap_left = current_item.gap;
    end
    issue_valid = 1'b0;
    issue_bundle = {junk_word(), junk_word(), junk_word(), junk_word(), junk_word(),
                    junk_word(), junk_word(), junk_word(), junk_word(), junk_word(), junk_word()};
    if (item_active) begin
      if (gap_left > 0) begin
        if (issue_ready === 1'b1)
          gap_left--;
      end else if (current_item.random_valid && stim.chance(30)) begin
        issue_valid = 1'b0;
      end else if (current_item.parity >= 0 && !(issue_ready === 1'b1 && (cycle + 1) % 2 == current_item.parity)) begin
        issue_valid = 1'b0;
      end else begin
        issue_valid = 1'b1;
        issue_bundle = current_item.bits;
        if (issue_ready === 1'b1 && core_rst_n === 1'b1)
          handshake_next = 1;
      end
    end
  end

  task automatic flush_issue();
    @(negedge core_clk);
    issue_queue.delete();
    item_active = 0;
    handshake_next = 0;
    issue_valid = 1'b0;
  endtask

  task automatic wait_issued();
    while (issue_queue.size() > 0 || item_active || handshake_next) begin
      @(negedge core_clk);
      if (model.error_stop && !handshake_next) begin
        fail("issue stopped by an error that the test did not intend");
        flush_issue();
      end
    end
  endtask

  task automatic wait_idle();
    wait_issued();
    @(negedge core_clk);
    while (!model.idle())
      @(negedge core_clk);
    repeat (4) @(negedge core_clk);
  endtask

  // SAMPLES JUST BEFORE EACH CORE EDGE
  logic                 s_issue_ready;
  logic [LANES-1:0]     s_opnd_valid;
  logic [2*LANES-1:0]   s_opnd_wi;
  logic [384*LANES-1:0] s_opnd_data;
  logic [LANES-1:0]     p_opnd_valid = '0;
  logic [2*LANES-1:0]   p_opnd_wi = '0;
  logic [384*LANES-1:0] p_opnd_data = '0;

  // ALU MODELS
  typedef enum int {HOOK_NONE, HOOK_LATE, HOOK_EARLY, HOOK_MISSING, HOOK_EXTRA} hook_e;

  typedef struct {
    longint       due;
    logic [127:0] data;
  } pending_result_t;

  pending_result_t alu_queue [LANES][$];
  hook_e   hook_kind = HOOK_NONE;
  int      hook_lane = 0;
  int      hook_item = -1;
  int      hook_parity = -1;
  bit      hook_fired = 0;
  longint  hook_error_edge = 0;

  task automatic arm_hook(hook_e kind, int lane, int item = -1, int parity = -1);
    hook_kind = kind;
    hook_lane = lane;
    hook_item = item;
    hook_parity = parity;
    hook_fired = 0;
  endtask

  function automatic logic [127:0] alu_word(int lane, int item, logic [383:0] operands);
    logic [127:0] word;
    for (int s = 0; s < 4; s++)
      word[32*s +: 32] = alu_function(lane, item, s, operands[32*(3*s) +: 32],
                                      operands[32*(3*s+1) +: 32], operands[32*(3*s+2) +: 32]);
    return word;
  endfunction

  // Each lane's ALU samples the operands at launch edge + 1 and answers at launch edge + L.
  function automatic void alu_capture();
    pending_result_t entry;
    longint launch;
    bit take;
    for (int l = 0; l < LANES; l++) begin
      launch = cycle - 1;
      take = 1;
      if (s_opnd_valid[l]) begin
        entry.due = launch + ALU_LATENCY;
        entry.data = alu_word(l, int'(s_opnd_wi[2*l +: 2]), s_opnd_data[384*l +: 384]);
        if (!hook_fired && l == hook_lane) begin
          if (hook_kind == HOOK_MISSING && (hook_item < 0 || hook_item == int'(s_opnd_wi[2*l +: 2]))
              && (hook_parity < 0 || entry.due % 2 == hook_parity)) begin
            take = 0;
            hook_fired = 1;
            hook_error_edge = entry.due;
          end
          // A late work-item 3 is moved when the ALU takes it, since with a short
          // latency its result is already on rslt_ one cycle later.
          if (hook_kind == HOOK_LATE && s_opnd_wi[2*l +: 2] == 2'd3) begin
            hook_fired = 1;
            hook_error_edge = entry.due;
            entry.due = entry.due + 1;
          end
          if (hook_kind == HOOK_EARLY && s_opnd_wi[2*l +: 2] == 2'd0 && !p_opnd_valid[l]) begin
            entry.due = entry.due - 1;
            hook_fired = 1;
            hook_error_edge = entry.due;
          end
        end
        if (take)
          alu_queue[l].push_back(entry);
      end else if (!hook_fired && l == hook_lane && p_opnd_valid[l] && p_opnd_wi[2*l +: 2] == 2'd3) begin
        // no launch after a work-item 3, so the slot after its result is free
        if (hook_kind == HOOK_EXTRA) begin
          entry.due = launch + ALU_LATENCY;
          entry.data = {junk_word(), junk_word(), junk_word(), junk_word()};
          alu_queue[l].push_back(entry);
          hook_fired = 1;
          hook_error_edge = entry.due;
        end
      end
    end
  endfunction

  // Results forced onto rslt_ at given edges, whatever is due
  longint injections [LANES][$];

  task automatic inject_result(int lane, longint at_edge);
    injections[lane].push_back(at_edge);
  endtask

  always @(negedge core_clk) begin
    bit found;
    logic [127:0] word;
    for (int l = 0; l < LANES; l++) begin
      found = 0;
      foreach (injections[l][k])
        if (injections[l][k] == cycle + 1)
          found = 1;
      word = {junk_word(), junk_word(), junk_word(), junk_word()};
      for (int k = alu_queue[l].size() - 1; k >= 0; k--) begin
        if (alu_queue[l][k].due == cycle + 1 && !found) begin
          found = 1;
          word = alu_queue[l][k].data;
          alu_queue[l].delete(k);
        end else if (alu_queue[l][k].due <= cycle + 1)
          alu_queue[l].delete(k);
      end
      rslt_valid[l] = found;
      rslt_data[128*l +: 128] = word;
    end
  end

  // MONITOR
  longint latency_fifo [$];
  longint last_read_checked = -1;
  longint ctrl_parity = 0;
  int     max_latency = 0;
  longint launch_count = 0;
  bit     judging = 0;

  bit      measuring = 0;
  longint  measured_operands = 0;
  longint  measured_cycles = 0;

  function automatic void fail(string text);
    if (finished)
      return;
    error_count++;
    $display("BENCH ERROR edge %0d (%0.3f ns): %s", cycle, $realtime, text);
    if (error_count >= MAX_ERRORS) begin
      finished = 1;
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $finish;
    end
  endfunction

  function automatic edge_inputs_t gather_inputs();
    edge_inputs_t in;
    in.core_rst_n = core_rst_n;
    in.ctrl_rst_n = ctrl_rst_n;
    in.ctrl_edge = ctrl_clk;
    in.issue_valid = issue_valid;
    in.issue_bundle = issue_bundle;
    in.rslt_valid = rslt_valid;
    in.awvalid = ctl_awvalid;
    in.awaddr = ctl_awaddr;
    in.wvalid = ctl_wvalid;
    in.wdata = ctl_wdata;
    in.wstrb = ctl_wstrb;
    in.bready = ctl_bready;
    in.arvalid = ctl_arvalid;
    in.araddr = ctl_araddr;
    in.rready = ctl_rready;
    return in;
  endfunction

  function automatic void check_core_outputs();
    bit expected_ready;
    logic [31:0] got;
    expected_ready = model.issue_ready_reg && core_rst_n;
    if (s_issue_ready !== expected_ready)
      fail($sformatf("issue_ready expected %0b got %0b", expected_ready, s_issue_ready));
    for (int l = 0; l < LANES; l++) begin
      if (s_opnd_valid[l] !== model.opnd_valid) begin
        fail($sformatf("lane %0d opnd_valid expected %0b got %0b", l, model.opnd_valid, s_opnd_valid[l]));
        continue;
      end
      if (model.opnd_launch) begin
        if (s_opnd_wi[2*l +: 2] !== 2'(model.opnd_item))
          fail($sformatf("lane %0d opnd_wi expected %0d got %0d", l, model.opnd_item, s_opnd_wi[2*l +: 2]));
        for (int o = 0; o < 12; o++) begin
          got = s_opnd_data[384*l + 32*o +: 32];
          if (model.opnd_known[l][o] && got !== model.opnd_value[l][o])
            fail($sformatf("lane %0d work-item %0d operand %0d expected %08h got %08h",
                           l, model.opnd_item, o, model.opnd_value[l][o], got));
        end
      end else if (!model.opnd_unspecified) begin
        if (s_opnd_wi[2*l +: 2] !== p_opnd_wi[2*l +: 2] || s_opnd_data[384*l +: 384] !== p_opnd_data[384*l +: 384])
          fail($sformatf("lane %0d opnd_wi or opnd_data changed while opnd_valid is 0", l));
      end
    end
  endfunction

  function automatic void check_ctrl_outputs();
    bit expected;
    if (model.soft_active) begin
      if (ctl_irq !== model.ctl_irq() && ctl_irq !== 1'b0)
        fail($sformatf("ctl_irq %0b during soft reset", ctl_irq));
    end else if (ctl_irq !== model.ctl_irq())
      fail($sformatf("ctl_irq expected %0b got %0b", model.ctl_irq(), ctl_irq));
    expected = model.awready_reg && ctrl_rst_n;
    if (ctl_awready !== expected)
      fail($sformatf("ctl_awready expected %0b got %0b", expected, ctl_awready));
    expected = model.wready_reg && ctrl_rst_n;
    if (ctl_wready !== expected)
      fail($sformatf("ctl_wready expected %0b got %0b", expected, ctl_wready));
    expected = model.arready_reg && ctrl_rst_n;
    if (ctl_arready !== expected)
      fail($sformatf("ctl_arready expected %0b got %0b", expected, ctl_arready));
    expected = model.bvalid && ctrl_rst_n;
    if (ctl_bvalid !== expected)
      fail($sformatf("ctl_bvalid expected %0b got %0b", expected, ctl_bvalid));
    else if (expected && ctl_bresp !== model.bresp)
      fail($sformatf("ctl_bresp expected %0b got %0b", model.bresp, ctl_bresp));
    expected = model.rvalid && ctrl_rst_n;
    if (ctl_rvalid !== expected)
      fail($sformatf("ctl_rvalid expected %0b got %0b", expected, ctl_rvalid));
    else if (expected) begin
      if (ctl_rresp !== model.rresp)
        fail($sformatf("ctl_rresp expected %0b got %0b", model.rresp, ctl_rresp));
      if (model.rmode == READ_EXACT && ctl_rdata !== model.rdata)
        fail($sformatf("ctl_rdata for a read at edge %0d expected %08h got %08h", model.read_edge, model.rdata, ctl_rdata));
      if (model.rmode == READ_SOFT && last_read_checked != model.read_edge) begin
        last_read_checked = model.read_edge;
        if (!model.soft_read(ctl_rdata))
          fail($sformatf("CTRL read during soft reset expected %08h or 0 got %08h", model.rdata, ctl_rdata));
      end
    end
  endfunction

  function automatic void check_latency();
    longint h;
    if (s_opnd_valid[0] && s_opnd_wi[1:0] == 2'd0) begin
      launch_count++;
      if (latency_fifo.size() == 0) begin
        fail("operands launched with no accepted bundle waiting");
        return;
      end
      h = latency_fifo.pop_front();
      if (cycle - 1 - h > max_latency)
        max_latency = int'(cycle - 1 - h);
      assert (cycle - 1 - h <= 12)
      else fail($sformatf("bundle accepted at edge %0d launched at edge %0d, latency %0d", h, cycle - 1, cycle - 1 - h));
    end
  endfunction

  always @(posedge core_clk) begin
    edge_inputs_t in;
    cycle = cycle + 1;
    if (ctrl_clk)
      ctrl_parity = cycle % 2;
    s_issue_ready = issue_ready;
    s_opnd_valid = opnd_valid;
    s_opnd_wi = opnd_wi;
    s_opnd_data = opnd_data;
    in = gather_inputs();

    alu_capture();
    // Netlist runs start from random state, so nothing is judged before both
    // domains have come through their first reset.
    if (!judging && model.grid_valid && !model.core_resetting && model.ctrl_known && !model.ctrl_resetting)
      judging = 1;
    if (judging && model.core_known && !model.core_resetting)
      check_latency();
    if (judging && model.core_known)
      check_core_outputs();
    if (judging && model.ctrl_known)
      check_ctrl_outputs();

    model.step(in);
    if (verbose)
      $display("TRACE %0d ctrl=%0b rst=%0b%0b valid=%0b ready dut=%0b model_next=%0b acc=%0b opnd dut=%0b/%0d model=%0b/%0d rslt=%0b irq=%0b err=%0b top=%0b",
               cycle, ctrl_clk, core_rst_n, ctrl_rst_n, issue_valid, s_issue_ready, model.issue_ready_reg,
               model.accepted_now, s_opnd_valid[0], s_opnd_wi[1:0], model.opnd_valid, model.opnd_item,
               rslt_valid[0], ctl_irq, model.error_stop, model.has_top());
    if (verbose && model.accepted_now)
      $display("TRACE accepted id %0d at %0d rejected %0b window %0d command %0d launch %0d write %0d waited %0b",
               model.last_accepted.id, model.last_accepted.accept_edge, model.last_accepted.rejected,
               model.last_accepted.window, model.last_accepted.command_edge, model.last_accepted.launch_edge,
               model.last_accepted.write_edge, model.last_accepted.waited);

    if (model.accepted_now && !model.last_accepted.rejected)
      latency_fifo.push_back(model.edge_count);
    if (model.core_resetting)
      latency_fifo.delete();
    while (model.problems.size() > 0)
      fail(model.problems.pop_front());

    if (measuring) begin
      measured_cycles++;
      measured_operands += 12 * $countones(s_opnd_valid);
    end
    p_opnd_valid = s_opnd_valid;
    p_opnd_wi = s_opnd_wi;
    p_opnd_data = s_opnd_data;
  end

  // CONTROL PORT MASTER
  // Inputs change at the core falling edge before a control edge, where the readies
  // seen are the ones that edge samples.
  task automatic ctrl_drive_point();
    do
      @(negedge core_clk);
    while (ctrl_clk !== 1'b0);
  endtask

  task automatic engine_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                              int order, output logic [1:0] response);
    bit aw_left;
    bit w_left;
    bit aw_go;
    bit w_go;
    bit b_go;
    aw_left = 1;
    w_left = 1;
    ctrl_drive_point();
    while (aw_left || w_left) begin
      if (aw_left && (order != 2 || !w_left)) begin
        ctl_awvalid = 1'b1;
        ctl_awaddr = address;
      end
      if (w_left && (order != 1 || !aw_left)) begin
        ctl_wvalid = 1'b1;
        ctl_wdata = data;
        ctl_wstrb = strobe;
      end
      aw_go = ctl_awvalid && ctl_awready === 1'b1;
      w_go = ctl_wvalid && ctl_wready === 1'b1;
      ctrl_drive_point();
      if (aw_go) begin
        aw_left = 0;
        ctl_awvalid = 1'b0;
        ctl_awaddr = 8'(junk_word());
      end
      if (w_go) begin
        w_left = 0;
        ctl_wvalid = 1'b0;
        ctl_wdata = junk_word();
      end
    end
    repeat (response_delay()) ctrl_drive_point();
    ctl_bready = 1'b1;
    b_go = 0;
    while (!b_go) begin
      b_go = ctl_bvalid === 1'b1;
      response = ctl_bresp;
      ctrl_drive_point();
    end
    ctl_bready = 1'b0;
  endtask

  task automatic engine_read(logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    bit ar_go;
    bit r_go;
    ctrl_drive_point();
    ctl_arvalid = 1'b1;
    ctl_araddr = address;
    ar_go = 0;
    while (!ar_go) begin
      ar_go = ctl_arready === 1'b1;
      ctrl_drive_point();
    end
    ctl_arvalid = 1'b0;
    ctl_araddr = 8'(junk_word());
    repeat (response_delay()) ctrl_drive_point();
    ctl_rready = 1'b1;
    r_go = 0;
    while (!r_go) begin
      r_go = ctl_rvalid === 1'b1;
      data = ctl_rdata;
      response = ctl_rresp;
      ctrl_drive_point();
    end
    ctl_rready = 1'b0;
  endtask

  // Responses are taken at once or up to two control cycles late.
  function automatic int response_delay();
    logic [31:0] word;
    word = junk_word();
    return word[1:0] == 2'd3 ? 2 : int'(word[0]);
  endfunction

  task automatic engine_write_at(longint target, logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                                 output logic [1:0] response);
    bit b_go;
    while (cycle < target - 1)
      @(negedge core_clk);
    if (cycle != target - 1 || ctrl_clk !== 1'b0)
      fail($sformatf("timed write for edge %0d could not be placed", target));
    if (ctl_awready !== 1'b1 || ctl_wready !== 1'b1)
      fail($sformatf("timed write for edge %0d finds the write channels busy", target));
    ctl_awvalid = 1'b1;
    ctl_awaddr = address;
    ctl_wvalid = 1'b1;
    ctl_wdata = data;
    ctl_wstrb = strobe;
    ctrl_drive_point();
    ctl_awvalid = 1'b0;
    ctl_wvalid = 1'b0;
    ctl_bready = 1'b1;
    b_go = 0;
    while (!b_go) begin
      b_go = ctl_bvalid === 1'b1;
      response = ctl_bresp;
      ctrl_drive_point();
    end
    ctl_bready = 1'b0;
  endtask

  // One process owns the AXI master signals and serves requests in order.
  typedef struct {
    bit          write;
    bit          read_too;
    logic [7:0]  address;
    logic [7:0]  read_address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          order;
    longint      at_edge;
  } axi_request_t;

  axi_request_t axi_requests [$];
  int           axi_posted = 0;
  int           axi_served = 0;
  logic [31:0]  axi_read_data [int];
  logic [1:0]   axi_response [int];

  initial begin
    axi_request_t request;
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] read_response;
    forever begin
      while (axi_requests.size() == 0)
        @(negedge core_clk);
      request = axi_requests.pop_front();
      data = '0;
      if (request.at_edge > 0)
        engine_write_at(request.at_edge, request.address, request.data, request.strobe, response);
      else if (request.read_too)
        fork
          engine_write(request.address, request.data, request.strobe, 0, response);
          engine_read(request.read_address, data, read_response);
        join
      else if (request.write)
        engine_write(request.address, request.data, request.strobe, request.order, response);
      else
        engine_read(request.address, data, response);
      axi_read_data[axi_served] = data;
      axi_response[axi_served] = response;
      axi_served++;
    end
  end

  task automatic axi_access(bit write, logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                            int order, longint at_edge, output logic [31:0] read_data,
                            output logic [1:0] response);
    axi_request_t request;
    int id;
    request.write = write;
    request.read_too = 0;
    request.read_address = '0;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.order = order;
    request.at_edge = at_edge;
    id = axi_posted;
    axi_posted++;
    axi_requests.push_back(request);
    while (axi_served <= id)
      @(negedge core_clk);
    read_data = axi_read_data[id];
    response = axi_response[id];
    axi_read_data.delete(id);
    axi_response.delete(id);
  endtask

  // A write and a read whose address handshakes share one control edge.
  task automatic write_and_read(logic [7:0] write_address, logic [31:0] data, logic [7:0] read_address,
                                output logic [31:0] read_data);
    axi_request_t request;
    int id;
    request.write = 1;
    request.read_too = 1;
    request.address = write_address;
    request.read_address = read_address;
    request.data = data;
    request.strobe = 4'hF;
    request.order = 0;
    request.at_edge = 0;
    id = axi_posted;
    axi_posted++;
    axi_requests.push_back(request);
    while (axi_served <= id)
      @(negedge core_clk);
    read_data = axi_read_data[id];
    axi_read_data.delete(id);
    axi_response.delete(id);
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_access(0, address, '0, '0, 0, 0, data, response);
  endtask

  task automatic write_reg(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, int order = 0);
    logic [31:0] unused;
    logic [1:0] response;
    axi_access(1, address, data, strobe, order, 0, unused, response);
  endtask

  // Write timed so that both handshakes complete at control edge target.
  task automatic axi_write_at(longint target, logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] unused;
    logic [1:0] response;
    axi_access(1, address, data, strobe, 0, target, unused, response);
  endtask

  // Read a register and hold it to a value written into the test.
  task automatic expect_reg(logic [7:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %02h reads %08h, test expects %08h under mask %08h", address, data, value, mask));
  endtask

  // RESETS
  // Pins change a quarter period after a core rising edge, away from every clock edge.
  task automatic drive_core_reset(bit value);
    @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = value;
    if (!value) begin
      #(period_ns / 20.0);
      if (issue_ready !== 1'b0)
        fail("issue_ready did not fall at once with core_rst_n");
    end
  endtask

  task automatic drive_ctrl_reset(bit value);
    @(posedge core_clk);
    #(period_ns / 4.0);
    ctrl_rst_n = value;
    if (!value) begin
      #(period_ns / 20.0);
      if (ctl_awready !== 1'b0 || ctl_wready !== 1'b0 || ctl_arready !== 1'b0)
        fail("AXI readies did not fall at once with ctrl_rst_n");
      if (ctl_bvalid !== 1'b0 || ctl_rvalid !== 1'b0)
        fail($sformatf("ctl_bvalid %0b and ctl_rvalid %0b did not fall at once with ctrl_rst_n",
                       ctl_bvalid, ctl_rvalid));
    end
  endtask

  task automatic core_reset_pulse(int low_cycles);
    drive_core_reset(0);
    repeat (low_cycles - 1) @(posedge core_clk);
    drive_core_reset(1);
    while (model.core_resetting || model.core_low > 0)
      @(negedge core_clk);
  endtask

  task automatic ctrl_reset_pulse(int low_cycles);
    drive_ctrl_reset(0);
    repeat (low_cycles - 1) @(posedge core_clk);
    drive_ctrl_reset(1);
    while (model.ctrl_resetting || model.ctrl_low > 0)
      @(negedge core_clk);
  endtask

  // COMMON SEQUENCES
  task automatic start_up(int registers);
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    repeat (12) @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    while (!model.core_known || model.core_resetting || !model.ctrl_known || model.ctrl_resetting)
      @(negedge core_clk);
    repeat (2) @(negedge core_clk);
    expect_reg(ADDR_CTRL, 32'h0);
    expect_reg(ADDR_STATUS, 32'h2);
    expect_reg(ADDR_EXEC, 32'h0);
    expect_reg(ADDR_REJECT, 32'h0);
    expect_reg(ADDR_CONFIG, 32'(LANES) | (32'(ALU_LATENCY) << 8));
    write_reg(ADDR_CTRL, 32'h4001);
    init_registers(0, registers);
    wait_idle();
  endtask

  task automatic init_registers(int base, int count);
    for (int r = base; r < base + count; r++)
      issue(stim.init_spec(r));
  endtask

  task automatic readback(int base, int count);
    for (int r = base; r < base + count; r += 3)
      issue(stim.readback_spec(r), stim.random_range(0, 1));
    wait_idle();
  endtask

  task automatic soft_reset(logic [31:0] ctrl_word = 32'h4);
    logic [31:0] data;
    logic [1:0] response;
    int polls;
    write_reg(ADDR_CTRL, ctrl_word);
    polls = 0;
    do begin
      axi_read(ADDR_CTRL, data, response);
      polls++;
      if (polls > 40) begin
        fail("soft reset never completes");
        break;
      end
    end while (data[2]);
  endtask

  task automatic restart(int registers);
    write_reg(ADDR_CTRL, 32'h4001);
    if (registers > 0)
      init_registers(0, registers);
    wait_idle();
  endtask

  task automatic require(string name, int minimum);
    if (model.count_of(name) < minimum)
      fail($sformatf("coverage %s is %0d, the test needs at least %0d", name, model.count_of(name), minimum));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // TESTS

  // Sustained independent bundles after filling the whole register file.
  task automatic test_workload();
    bundle_spec previous;
    bundle_spec older [2];
    bundle_spec b;
    real start_ns;
    real end_ns;
    real per_cycle;
    start_up(0);
    init_registers(0, 256);
    wait_idle();
    previous = null;
    older[0] = null;
    older[1] = null;
    for (int k = 0; k < 760; k++) begin
      b = stim.random_spec(0, 256, 0, 256, 0, 8, 75, k % 2 == 0, previous);
      // some reads take results two and three bundles back, which forward without a wait
      if (k >= 3)
        for (int back = 0; back < 2; back++)
          for (int s = 0; s < 4; s++)
            if (older[back].we[s] && !previous.writes(older[back].dest[s], s) && stim.chance(40)) begin
              b.set_gpr(stim.random_range(0, 11), older[back].dest[s], s);
              break;
            end
      b.fit_banks();
      issue(b);
      older[1] = older[0];
      older[0] = previous;
      previous = b;
    end
    wait_cycles(120);
    start_ns = $realtime;
    measuring = 1;
    wait_cycles(2000);
    measuring = 0;
    end_ns = $realtime;
    wait_idle();
    readback(0, 30);
    per_cycle = real'(measured_operands) / real'(measured_cycles);
    $display("FIGURE operands_per_cycle %0.2f", per_cycle);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE measure_start_ns %0.1f", start_ns);
    $display("FIGURE measure_end_ns %0.1f", end_ns);
    if (per_cycle < 11.9 * LANES)
      fail($sformatf("throughput %0.2f operands per cycle, below %0.1f", per_cycle, 11.9 * LANES));
    require("three_reads_in_bank", 300);
    require("forward_distance_2", 50);
    if (rrx_pkg::WDELAY >= 3)
      require("forward_distance_3", 50);
  endtask

  // Read after write at every window distance and handshake phase, and the other meetings on one register.
  task automatic test_hazards();
    bundle_spec writer;
    bundle_spec reader;
    bundle_spec filler;
    int r;
    int c;
    start_up(16);
    for (int gap = 0; gap < 4; gap++)
      for (int distance = 1; distance <= 4; distance++) begin
        writer = stim.random_spec(8, 8, 0, 8, 0, 20, 100, 0, null);
        issue(writer, gap);
        for (int k = 1; k < distance; k++) begin
          filler = stim.random_spec(8, 8, 8, 8, 0, 20, 80, 0, null);
          issue(filler, gap);
        end
        reader = stim.random_spec(0, 8, 8, 8, 0, 10, 60, 0, null);
        for (int s = 0; s < 4; s++)
          reader.set_gpr(3 * s, writer.dest[s], s);
        reader.fit_banks();
        issue(reader, gap);
      end
    wait_idle();

    // write after write, read at distances 1 to 4
    for (int distance = 1; distance <= 4; distance++) begin
      r = stim.random_range(0, 7);
      c = stim.random_range(0, 3);
      writer = stim.random_spec(8, 8, 8, 8, 0, 20, 50, 0, null);
      writer.dest[c] = 8'(r);
      writer.we[c] = 1;
      issue(writer);
      writer = stim.random_spec(8, 8, 8, 8, 0, 20, 50, 0, null);
      writer.dest[c] = 8'(r);
      writer.we[c] = 1;
      issue(writer, distance % 2);
      for (int k = 1; k < distance; k++)
        issue(stim.random_spec(8, 8, 8, 8, 0, 20, 80, 0, null));
      reader = stim.random_spec(8, 8, 8, 8, 0, 20, 50, 0, null);
      reader.set_gpr(0, r, c);
      reader.set_gpr(5, r, c);
      reader.fit_banks();
      issue(reader);
    end
    wait_idle();

    // newest writer wins among several, same register read twice, a bundle reading its own destination
    for (int round = 0; round < 6; round++) begin
      r = stim.random_range(0, 7);
      c = stim.random_range(0, 3);
      for (int k = 0; k < 3; k++) begin
        writer = stim.random_spec(8, 8, 8, 8, 0, 20, 50, 0, null);
        writer.dest[c] = 8'(r);
        writer.we[c] = 1;
        issue(writer, round % 4 == 3 ? 1 : 0);
      end
      reader = stim.random_spec(0, 16, 0, 16, 0, 10, 50, 0, null);
      reader.set_gpr(1, r, c);
      reader.set_gpr(7, r, c);
      reader.set_gpr(10, r, c);
      reader.dest[c] = 8'(r);
      reader.we[c] = 1;
      reader.fit_banks();
      issue(reader, round % 3);
      reader = stim.random_spec(0, 16, 0, 16, 0, 10, 50, 0, null);
      reader.set_gpr(2, r, c);
      reader.set_gpr(11, r, c);
      reader.fit_banks();
      issue(reader, round % 2);
    end
    wait_idle();

    // each operand position alone as the only dependent or PV operand, back to back
    for (int o = 0; o < 12; o++) begin
      for (int use_pv = 0; use_pv < 2; use_pv++) begin
        r = stim.random_range(0, 7);
        c = stim.random_range(0, 3);
        writer = stim.random_spec(8, 8, 8, 8, 0, 20, 50, 0, null);
        writer.dest[c] = 8'(r);
        writer.we[c] = 1;
        issue(writer);
        reader = new();
        for (int s = 0; s < 4; s++)
          reader.literal[s] = stim.random_word();
        if (use_pv == 1)
          reader.set_pv(o, c);
        else
          reader.set_gpr(o, r, c);
        issue(reader);
      end
    end
    wait_idle();

    // dense soup over four registers
    for (int k = 0; k < 80; k++)
      issue(stim.random_spec(0, 4, 0, 4, 0, 10, 70, k % 5 == 0, null), stim.random_range(0, 3) == 0 ? stim.random_range(1, 3) : 0);
    wait_idle();
    readback(0, 16);
    if (rrx_pkg::NEAR == 2)
      require("wait_forward", 20);
    require("forward_distance_2", 20);
    if (rrx_pkg::WDELAY >= 3)
      require("forward_distance_3", 20);
    require("bank_read_after_write", 10);
    require("forward_newest_of_several", 5);
    require("shared_read", 20);
    require("read_own_destination", 10);
  endtask

  // Chains of previous-result users, with forwarding, and after gaps.
  task automatic test_pv_chain();
    bundle_spec b;
    bundle_spec previous;
    previous = null;
    start_up(16);
    for (int k = 0; k < 12; k++) begin
      b = stim.random_spec(0, 16, 0, 16, 40, 10, 60, 0, null);
      b.set_pv(stim.random_range(0, 11), k % 4);
      issue(b);
    end
    wait_idle();

    for (int k = 0; k < 12; k++) begin
      b = stim.random_spec(0, 16, 0, 16, 30, 10, 80, 0, null);
      b.set_pv(3, stim.random_range(0, 3));
      if (previous != null) begin
        for (int s = 0; s < 4; s++)
          if (previous.we[s]) begin
            b.set_gpr(4 + s, previous.dest[s], s);
            break;
          end
        b.fit_banks();
      end
      issue(b, k % 3 == 2 ? 1 : 0);
      previous = b;
    end
    wait_idle();

    for (int g = 0; g < 7; g++) begin
      b = stim.random_spec(0, 16, 0, 16, 0, 10, g % 2 == 0 ? 0 : 100, 0, null);
      issue(b);
      b = stim.random_spec(0, 16, 0, 16, 60, 10, 60, 0, null);
      b.set_pv(0, 0);
      b.set_pv(4, 1);
      b.set_pv(8, 2);
      b.set_pv(11, 3);
      issue(b, g == 0 ? 1 : g == 1 ? 2 : g == 2 ? 3 : g == 3 ? 5 : g == 4 ? 12 : g == 5 ? 30 : 0);
    end
    wait_idle();
    readback(0, 16);
    if (rrx_pkg::NEAR == 2)
      require("wait_pv", 15);
    require("pv_operands", 60);
  endtask

  // Random bundles in bursts and gaps, with a sequencer that drops valid at random.
  task automatic test_bursts();
    int length;
    start_up(32);
    for (int burst = 0; burst < 40; burst++) begin
      length = stim.random_range(1, 8);
      for (int k = 0; k < length; k++)
        issue(stim.random_spec(0, 32, 0, 32, 15, 15, 70, stim.chance(25), null), k == 0 ? stim.random_range(0, 20) : 0, 1);
    end
    wait_idle();
    readback(0, 32);
    if (rrx_pkg::NEAR == 2) begin
      require("wait_pv", 5);
      require("wait_forward", 3);
    end
  endtask

  // A rejected bundle in mid-traffic stops everything behind it.
  task automatic reject_segment(bit reserved_kind, int count_before, int expected_exec);
    bundle_spec b;
    for (int k = 0; k < count_before; k++)
      issue(stim.random_spec(0, 16, 0, 16, 10, 10, 70, 0, null));
    b = stim.over_bank_spec(0);
    if (reserved_kind) begin
      b = stim.random_spec(0, 16, 0, 16, 0, 10, 70, 0, null);
      b.kind[stim.random_range(0, 11)] = KIND_RESERVED;
    end
    issue(b);
    for (int k = 0; k < 4; k++)
      issue(stim.random_spec(0, 16, 0, 16, 0, 10, 70, 0, null));
    while (!model.error_stop)
      @(negedge core_clk);
    while (!model.idle())
      @(negedge core_clk);
    wait_cycles(40);
    if (issue_ready !== 1'b0)
      fail("issue_ready is 1 after a reject");
    if (issued_count == 0 || !item_active)
      fail("the bundles behind the rejected one are no longer offered");
    flush_issue();
    expect_reg(ADDR_STATUS, 32'h4012);
    expect_reg(ADDR_REJECT, 32'h1);
    expect_reg(ADDR_EXEC, 32'(expected_exec));
    if (ctl_irq !== 1'b1)
      fail("ctl_irq is 0 after a reject with Err_IrqEn set");
  endtask

  task automatic test_reject();
    start_up(16);
    reject_segment(0, 6, 16 + 6);
    write_reg(ADDR_STATUS, 32'h4000);
    expect_reg(ADDR_STATUS, 32'h0012);
    if (ctl_irq !== 1'b0)
      fail("ctl_irq is 1 after Err_Irq was cleared");
    soft_reset();
    expect_reg(ADDR_STATUS, 32'h2);
    expect_reg(ADDR_REJECT, 32'h0);
    restart(0);
    reject_segment(1, 5, 5);
    soft_reset();
    restart(0);

    // with the interrupt disabled the bit still sets
    write_reg(ADDR_CTRL, 32'h0001);
    issue(stim.random_spec(0, 16, 0, 16, 0, 10, 70, 0, null));
    issue(stim.over_bank_spec(0));
    while (!model.idle() || !model.error_stop)
      @(negedge core_clk);
    wait_cycles(10);
    flush_issue();
    if (ctl_irq !== 1'b0)
      fail("ctl_irq is 1 with Err_IrqEn clear");
    expect_reg(ADDR_STATUS, 32'h4012);
    write_reg(ADDR_CTRL, 32'h4000, 4'b0010);
    if (ctl_irq !== 1'b1)
      fail("ctl_irq is 0 after Err_IrqEn was set with Err_Irq pending");
    soft_reset();
    restart(16);
    readback(0, 16);
    require("rejects", 3);
  endtask

  // Late, early, missing and extra results, one at a time.
  task automatic result_error_segment(hook_e kind);
    int lane;
    lane = stim.random_range(0, LANES - 1);
    for (int k = 0; k < 5; k++)
      issue(stim.random_spec(0, 16, 0, 16, 10, 10, 70, 0, null));
    wait_issued();
    arm_hook(kind, lane, kind == HOOK_MISSING ? stim.random_range(0, 3) : -1);
    for (int k = 0; k < 3; k++)
      issue(stim.random_spec(0, 16, 0, 16, 10, 10, 70, 0, null), k == 0 ? 10 : 0);
    for (int k = 0; k < 6; k++)
      issue(stim.random_spec(0, 16, 0, 16, 10, 10, 70, 0, null), k == 0 ? 12 : 0);
    while (!hook_fired)
      @(negedge core_clk);
    while (cycle < hook_error_edge + 2)
      @(negedge core_clk);
    if (!model.error_stop)
      fail($sformatf("%s result at edge %0d left no error stop", kind.name(), hook_error_edge));
    while (!model.idle())
      @(negedge core_clk);
    wait_cycles(20);
    flush_issue();
    expect_reg(ADDR_STATUS, 32'h4022);
    if (ctl_irq !== 1'b1)
      fail("ctl_irq is 0 after a result error");
    soft_reset();
    expect_reg(ADDR_STATUS, 32'h2);
    if (ctl_irq !== 1'b0)
      fail("ctl_irq is 1 after the soft reset");
    restart(16);
  endtask

  task automatic test_result_errors();
    start_up(16);
    result_error_segment(HOOK_LATE);
    result_error_segment(HOOK_EARLY);
    result_error_segment(HOOK_MISSING);
    result_error_segment(HOOK_EXTRA);
    for (int k = 0; k < 8; k++)
      issue(stim.random_spec(0, 16, 0, 16, 10, 10, 70, 0, null));
    wait_idle();
    readback(0, 16);
    require("result_errors", 4);
  endtask

  // Core reset alone in mid-traffic, at three phases.
  task automatic test_core_reset();
    bundle_spec b;
    bundle_spec previous;
    longint exec_before;
    start_up(16);
    for (int round = 0; round < 4; round++) begin
      // even rounds are independent bundles, so every window carries a bank write
      previous = null;
      for (int k = 0; k < 14; k++) begin
        if (round % 2 == 0)
          b = stim.random_spec(0, 16, 0, 16, 0, 10, 70, 0, previous);
        else
          b = stim.random_spec(0, 16, 0, 16, 10, 10, 70, 0, null);
        issue(b);
        previous = b;
      end
      // The first reset edge comes four edges after the pin falls; round 0 puts it on a write edge.
      wait_cycles(37 + round);
      while ((cycle + 5 - model.grid_base) % 4 != round % 4)
        @(negedge core_clk);
      core_reset_pulse(5 + 2 * round);
      // results forced inside the window after R that the lanes ignore
      inject_result(stim.random_range(0, LANES - 1), model.grid_base + 1 + round);
      inject_result(stim.random_range(0, LANES - 1), model.grid_base + ALU_LATENCY + 4 - round);
      inject_result(stim.random_range(0, LANES - 1), model.grid_base + ALU_LATENCY / 2 + 2);
      // the item being offered is taken at the first edge issue_ready allows
      while (!model.accepted_now && cycle < model.grid_base + 40)
        @(negedge core_clk);
      if (!model.accepted_now || model.last_accepted.accept_edge != model.grid_base + 2)
        fail($sformatf("first bundle after the core reset (R at edge %0d) accepted at edge %0d",
                       model.grid_base, model.last_accepted.accept_edge));
      flush_issue();
      wait_idle();
      wait_cycles(ALU_LATENCY + 10);
      expect_reg(ADDR_STATUS, 32'h3);
      expect_reg(ADDR_CTRL, 32'h4001);
      expect_reg(ADDR_REJECT, 32'h0);
      exec_before = model.exec_count;
      b = stim.random_spec(0, 16, 0, 16, 0, 10, 70, 0, null);
      b.set_pv(0, 1);
      issue(b);
      wait_idle();
      expect_reg(ADDR_EXEC, 32'(exec_before + 1));
    end
    readback(0, 16);
    require("bundles_dropped", 4);
    require("results_ignored", 16);
    require("write_at_reset_edge", 1);
  endtask

  // Control reset alone in mid-traffic.
  task automatic test_ctrl_reset();
    logic [31:0] data;
    logic [1:0] response;
    bundle_spec b;
    start_up(16);
    for (int k = 0; k < 16; k++)
      issue(stim.random_spec(0, 16, 0, 16, 10, 10, 70, 0, null));
    wait_cycles(29);
    fork
      ctrl_reset_pulse(9);
      begin
        // address held from before the reset, taken at the second control edge after R
        wait (ctrl_rst_n === 1'b0);
        axi_read(ADDR_STATUS, data, response);
      end
    join
    while (ctl_rvalid !== 1'b0 || ctl_arvalid !== 1'b0)
      @(negedge core_clk);
    if (model.read_edge != model.ctrl_base + 4)
      fail($sformatf("first read after the control reset (R at edge %0d) handled at edge %0d",
                     model.ctrl_base, model.read_edge));
    while (!model.idle())
      @(negedge core_clk);
    wait_cycles(20);
    if (issue_ready !== 1'b0)
      fail("issue_ready is 1 after the control reset cleared RS");
    flush_issue();
    expect_reg(ADDR_STATUS, 32'h2);
    expect_reg(ADDR_CTRL, 32'h0);
    expect_reg(ADDR_EXEC, 32'(model.exec_count));

    // core state is kept, so PV still refers to the last bundle before the reset
    write_reg(ADDR_CTRL, 32'h4001);
    b = stim.random_spec(0, 16, 0, 16, 50, 10, 70, 0, null);
    b.set_pv(0, 2);
    issue(b);
    for (int k = 0; k < 4; k++)
      issue(stim.random_spec(0, 16, 0, 16, 10, 10, 70, 0, null));
    issue(stim.over_bank_spec(0));
    while (!model.idle() || !model.error_stop)
      @(negedge core_clk);
    wait_cycles(10);
    flush_issue();
    expect_reg(ADDR_STATUS, 32'h4012);
    if (ctl_irq !== 1'b1)
      fail("ctl_irq is 0 after a reject");

    // cause bits survive, Err_Irq does not come back
    fork
      ctrl_reset_pulse(11);
      begin
        wait (ctrl_rst_n === 1'b0);
        write_reg(ADDR_CTRL, 32'h4000);
      end
    join
    if (ctl_irq !== 1'b0)
      fail("ctl_irq is 1 after the control reset");
    wait_cycles(30);
    expect_reg(ADDR_STATUS, 32'h0012);
    expect_reg(ADDR_REJECT, 32'h1);
    expect_reg(ADDR_CTRL, 32'h4000);
    if (ctl_irq !== 1'b0)
      fail("ctl_irq set again by a cause that was already 1");
    soft_reset();
    expect_reg(ADDR_STATUS, 32'h2);
    restart(0);
    readback(0, 16);
  endtask

  // Control reset with a write response and a read response both held by the master.
  task automatic test_ctrl_reset_responses();
    logic [31:0] config_word;
    logic [31:0] data;
    int low_edges;
    int hold_edges;
    config_word = 32'(LANES) | (32'(ALU_LATENCY) << 8);
    start_up(6);
    // The master process has no request here, so the test drives the channels
    // itself to keep both responses pending across the reset.
    for (int round = 0; round < 2; round++) begin
      wait_cycles(10);
      ctl_bready = 1'b0;
      ctl_rready = 1'b0;

      // write of CTRL, response held
      ctrl_drive_point();
      if (ctl_awready !== 1'b1 || ctl_wready !== 1'b1)
        fail("write channels not ready for the held write");
      ctl_awvalid = 1'b1;
      ctl_awaddr = ADDR_CTRL;
      ctl_wvalid = 1'b1;
      ctl_wdata = 32'h0;
      ctl_wstrb = 4'hF;
      ctrl_drive_point();
      ctl_awvalid = 1'b0;
      ctl_awaddr = 8'(junk_word());
      ctl_wvalid = 1'b0;
      ctl_wdata = junk_word();
      if (ctl_bvalid !== 1'b1 || ctl_bresp !== RESP_OKAY)
        fail($sformatf("held write of CTRL gives ctl_bvalid %0b ctl_bresp %0b", ctl_bvalid, ctl_bresp));

      // read of CONFIG, response held
      if (ctl_arready !== 1'b1)
        fail("read channel not ready for the held read");
      ctl_arvalid = 1'b1;
      ctl_araddr = ADDR_CONFIG;
      ctrl_drive_point();
      ctl_arvalid = 1'b0;
      ctl_araddr = 8'(junk_word());
      if (ctl_rvalid !== 1'b1 || ctl_rresp !== RESP_OKAY || ctl_rdata !== config_word)
        fail($sformatf("held read of CONFIG gives ctl_rvalid %0b ctl_rresp %0b ctl_rdata %08h",
                       ctl_rvalid, ctl_rresp, ctl_rdata));

      // Round 0 drops the pin just after a control edge, round 1 just after the
      // core edge between two, three quarters of a core period before the next one.
      if (round == 1)
        @(negedge core_clk);
      if (ctl_bvalid !== 1'b1 || ctl_rvalid !== 1'b1)
        fail($sformatf("responses not pending before the control reset: ctl_bvalid %0b ctl_rvalid %0b",
                       ctl_bvalid, ctl_rvalid));
      drive_ctrl_reset(0);

      // pin low across hold_edges control edges
      hold_edges = 4 + round;
      low_edges = 0;
      while (low_edges < hold_edges) begin
        @(negedge core_clk);
        if (ctl_bvalid !== 1'b0 || ctl_rvalid !== 1'b0)
          fail($sformatf("ctl_bvalid %0b ctl_rvalid %0b with ctrl_rst_n low, %0d control edges after its fall",
                         ctl_bvalid, ctl_rvalid, low_edges));
        if (ctrl_clk === 1'b0)
          low_edges++;
      end
      drive_ctrl_reset(1);

      // release through R
      while (model.ctrl_resetting || model.ctrl_low > 0) begin
        @(negedge core_clk);
        if (ctl_bvalid !== 1'b0 || ctl_rvalid !== 1'b0)
          fail($sformatf("ctl_bvalid %0b ctl_rvalid %0b after ctrl_rst_n rose, before R",
                         ctl_bvalid, ctl_rvalid));
      end

      // first access after R, write and read back
      write_and_read(ADDR_CTRL, 32'h4001, ADDR_CTRL, data);
      if (model.read_edge != model.ctrl_base + 4)
        fail($sformatf("first read after the control reset (R at edge %0d) handled at edge %0d",
                       model.ctrl_base, model.read_edge));
      if (data !== 32'h0)
        fail($sformatf("CTRL read beside the first write after the control reset gives %08h", data));
      expect_reg(ADDR_CTRL, 32'h4001);
      expect_reg(ADDR_CONFIG, config_word);
    end
    readback(0, 6);
  endtask

  // Soft reset with bundles in flight, after an error, and with nothing in flight.
  task automatic test_soft_reset();
    logic [31:0] data;
    logic [1:0] response;
    bundle_spec b;
    start_up(16);

    for (int k = 0; k < 12; k++)
      issue(stim.random_spec(0, 16, 0, 16, 10, 10, 70, 0, null));
    wait_cycles(24);
    soft_reset(32'h4005);
    if (!model.idle())
      fail("bundles still in flight after the soft reset completed");
    flush_issue();
    axi_read(ADDR_STATUS, data, response);
    if (data !== 32'h2)
      fail($sformatf("STATUS after soft reset %08h", data));
    expect_reg(ADDR_CTRL, 32'h0);
    expect_reg(ADDR_EXEC, 32'h0);
    expect_reg(ADDR_REJECT, 32'h0);
    expect_reg(ADDR_CONFIG, 32'(LANES) | (32'(ALU_LATENCY) << 8));
    write_reg(ADDR_CTRL, 32'h4001);
    b = stim.random_spec(0, 16, 0, 16, 0, 10, 70, 0, null);
    b.set_pv(6, 3);
    issue(b);
    for (int k = 0; k < 6; k++)
      issue(stim.random_spec(0, 16, 0, 16, 10, 10, 70, 0, null));
    wait_idle();

    // after a reject
    issue(stim.random_spec(0, 16, 0, 16, 0, 10, 70, 0, null));
    issue(stim.over_bank_spec(0));
    while (!model.idle() || !model.error_stop)
      @(negedge core_clk);
    wait_cycles(8);
    flush_issue();
    if (ctl_irq !== 1'b1)
      fail("ctl_irq is 0 after a reject");
    soft_reset();
    if (ctl_irq !== 1'b0)
      fail("ctl_irq is 1 after the soft reset");
    expect_reg(ADDR_STATUS, 32'h2);
    expect_reg(ADDR_REJECT, 32'h0);

    // after a result error, with bundles still in flight
    restart(16);
    arm_hook(HOOK_MISSING, stim.random_range(0, LANES - 1), 1);
    for (int k = 0; k < 10; k++)
      issue(stim.random_spec(0, 16, 0, 16, 10, 10, 70, 0, null));
    while (!model.error_stop)
      @(negedge core_clk);
    soft_reset(32'h0004);
    flush_issue();
    expect_reg(ADDR_STATUS, 32'h2);

    // with nothing in flight and issue running
    restart(16);
    soft_reset(32'h4005);
    expect_reg(ADDR_CTRL, 32'h0);

    // a core reset during a soft reset completes it
    restart(16);
    for (int k = 0; k < 12; k++)
      issue(stim.random_spec(0, 16, 0, 16, 10, 10, 70, 0, null));
    wait_cycles(22);
    fork
      soft_reset(32'h4005);
      begin
        wait_cycles(9);
        core_reset_pulse(6);
      end
    join
    flush_issue();
    expect_reg(ADDR_STATUS, 32'h2);
    expect_reg(ADDR_CTRL, 32'h0);
    expect_reg(ADDR_EXEC, 32'h0);

    // a control reset during a soft reset clears the bit, and the core still completes
    restart(16);
    for (int k = 0; k < 12; k++)
      issue(stim.random_spec(0, 16, 0, 16, 10, 10, 70, 0, null));
    wait_cycles(22);
    write_reg(ADDR_CTRL, 32'h4005);
    wait_cycles(6);
    ctrl_reset_pulse(8);
    expect_reg(ADDR_CTRL, 32'h0);
    while (cycle <= model.soft_deadline() + 2)
      @(negedge core_clk);
    model.soft_complete();
    flush_issue();
    expect_reg(ADDR_STATUS, 32'h2);
    expect_reg(ADDR_EXEC, 32'h0);
    expect_reg(ADDR_REJECT, 32'h0);
    restart(16);
    readback(0, 16);
    require("soft_resets", 6);
  endtask

  // Run/stop with bundles in flight, polling STATUS throughout.
  task automatic test_run_stop();
    logic [31:0] data;
    logic [1:0] response;
    bundle_spec b;
    start_up(16);
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 12; k++)
        issue(stim.random_spec(0, 16, 0, 16, 15, 10, 70, 0, null));
      wait_cycles(20 + 3 * round);
      write_reg(ADDR_CTRL, 32'h0, 4'b0001, round % 3);
      do
        axi_read(ADDR_STATUS, data, response);
      while (data[1] !== 1'b1 && cycle < 100000);
      axi_read(ADDR_STATUS, data, response);
      if (data !== 32'h2)
        fail($sformatf("STATUS after a stop %08h", data));
      if (issue_ready !== 1'b0)
        fail("issue_ready is 1 with RS at 0");
      expect_reg(ADDR_CTRL, 32'h4000);
      write_reg(ADDR_CTRL, 32'h1, 4'b0001, (round + 1) % 3);
      b = stim.random_spec(0, 16, 0, 16, 0, 10, 70, 0, null);
      b.set_pv(2, 0);
      issue(b);
      wait_idle();
      expect_reg(ADDR_STATUS, 32'h3);
    end
    // stop and start with nothing in flight, the read beside each write sees the old state
    write_and_read(ADDR_CTRL, 32'h4000, ADDR_CTRL, data);
    if (data !== 32'h4001)
      fail($sformatf("CTRL read beside the write of RS=0 gives %08h", data));
    expect_reg(ADDR_STATUS, 32'h2);
    write_and_read(ADDR_CTRL, 32'h4001, ADDR_STATUS, data);
    if (data !== 32'h2)
      fail($sformatf("STATUS read beside the write of RS=1 gives %08h", data));
    expect_reg(ADDR_STATUS, 32'h3);

    // read-only bits, read-only registers and unmapped addresses change nothing
    write_reg(ADDR_CTRL, 32'hFFFF_BFFB & ~32'h4);
    expect_reg(ADDR_CTRL, 32'h1);
    write_reg(ADDR_CTRL, 32'h4001, 4'b0011);
    write_reg(ADDR_CTRL, 32'h0000_0000, 4'b0000);
    expect_reg(ADDR_CTRL, 32'h4001);
    write_reg(ADDR_STATUS, 32'hFFFF_BFFF);
    for (int a = 8; a <= 8'h14; a += 4)
      write_reg(8'(a), 32'hFFFF_FFFF);
    write_reg(8'h02, 32'hFFFF_FFFF);
    write_reg(8'h81, 32'hFFFF_FFFF);
    expect_reg(ADDR_STATUS, 32'h3);
    expect_reg(ADDR_CONFIG, 32'(LANES) | (32'(ALU_LATENCY) << 8));
    expect_reg(8'h14, 32'h0);
    expect_reg(8'h03, 32'h0);
    expect_reg(8'hFC, 32'h0);

    // reads beside writes while bundles run
    for (int k = 0; k < 10; k++)
      issue(stim.random_spec(0, 16, 0, 16, 15, 10, 70, 0, null));
    for (int k = 0; k < 6; k++)
      write_and_read(ADDR_STATUS, 32'h4000, k % 2 == 0 ? ADDR_EXEC : ADDR_STATUS, data);
    wait_idle();
    readback(0, 16);
  endtask

  // Errors on both core-edge parities and write-one-to-clear meeting a rising cause.
  task automatic test_error_parity();
    longint rise_edge;
    longint h;
    start_up(16);
    for (int parity = 0; parity < 2; parity++) begin
      // reject whose stage 2 edge has this parity relative to the control edges
      for (int k = 0; k < 3; k++)
        issue(stim.random_spec(0, 16, 0, 16, 10, 10, 70, 0, null));
      issue(stim.over_bank_spec(0), 0, 0, int'((ctrl_parity + parity) % 2));
      while (!model.idle() || !model.error_stop)
        @(negedge core_clk);
      if ((model.last_accepted.accept_edge + 2 - ctrl_parity) % 2 != parity)
        fail("reject did not land on the intended parity");
      wait_cycles(6);
      flush_issue();
      expect_reg(ADDR_STATUS, 32'h4012);
      expect_reg(ADDR_REJECT, 32'h1);
      write_reg(ADDR_STATUS, 32'h4000, 4'b0010);
      expect_reg(ADDR_STATUS, 32'h0012);
      soft_reset();
      restart(16);

      // result error registered on this parity
      arm_hook(HOOK_MISSING, stim.random_range(0, LANES - 1), -1, int'((ctrl_parity + parity) % 2));
      for (int k = 0; k < 6; k++)
        issue(stim.random_spec(0, 16, 0, 16, 10, 10, 70, 0, null));
      while (!hook_fired)
        @(negedge core_clk);
      while (!model.idle() || cycle < hook_error_edge + 4)
        @(negedge core_clk);
      wait_cycles(6);
      flush_issue();
      expect_reg(ADDR_STATUS, 32'h4022);
      write_reg(ADDR_STATUS, 32'h4000, 4'b0010);
      expect_reg(ADDR_STATUS, 32'h0022);
      soft_reset();
      restart(16);
    end

    // clear meeting the first rise of a cause
    issue(stim.random_spec(0, 16, 0, 16, 10, 10, 70, 0, null));
    issue(stim.over_bank_spec(0));
    while (!(model.accepted_now && model.last_accepted.rejected))
      @(negedge core_clk);
    h = model.last_accepted.accept_edge;
    rise_edge = h + 3;
    if ((rise_edge - ctrl_parity) % 2 != 0)
      rise_edge++;
    axi_write_at(rise_edge, ADDR_STATUS, 32'h4000, 4'b0010);
    while (!model.idle())
      @(negedge core_clk);
    flush_issue();
    expect_reg(ADDR_STATUS, 32'h4012);

    // clear meeting the rise of a second cause while Err_Irq is already 1
    soft_reset();
    restart(16);
    for (int k = 0; k < 4; k++)
      issue(stim.random_spec(0, 16, 0, 16, 10, 10, 70, 0, null));
    issue(stim.over_bank_spec(0));
    while (!(model.accepted_now && model.last_accepted.rejected))
      @(negedge core_clk);
    arm_hook(HOOK_MISSING, stim.random_range(0, LANES - 1), 3);
    while (!hook_fired)
      @(negedge core_clk);
    rise_edge = hook_error_edge + 2;
    if ((rise_edge - ctrl_parity) % 2 != 0)
      rise_edge++;
    axi_write_at(rise_edge, ADDR_STATUS, 32'h4000, 4'b0010);
    while (!model.idle())
      @(negedge core_clk);
    flush_issue();
    expect_reg(ADDR_STATUS, 32'h4032);
    write_reg(ADDR_STATUS, 32'h4000, 4'b0010);
    expect_reg(ADDR_STATUS, 32'h0032);
    soft_reset();
    restart(16);
    readback(0, 16);
    require("w1c_meets_rise", 2);
    require("w1c_clears", 5);
  endtask

  // Long random mix without pin resets.
  task automatic control_action();
    logic [31:0] data;
    logic [1:0] response;
    logic [7:0] address;
    case (stim.random_range(0, 5))
      0, 1: begin
        address = stim.chance(70) ? 8'(4 * stim.random_range(0, 4)) : 8'(stim.random_range(0, 255));
        axi_read(address, data, response);
      end
      2: write_reg(ADDR_CTRL, stim.chance(50) ? 32'h4000 : 32'h0, 4'b0010, stim.random_range(0, 2));
      3: begin
        address = 8'(stim.random_range(1, 255));
        write_reg(address, stim.random_word(), 4'(stim.random_range(0, 15)), stim.random_range(0, 2));
      end
      4: write_reg(ADDR_STATUS, 32'h4000, 4'(stim.random_range(0, 15)), stim.random_range(0, 2));
      default: begin
        write_reg(ADDR_CTRL, 32'h0, 4'b0001, stim.random_range(0, 2));
        wait_cycles(stim.random_range(0, 30));
        write_reg(ADDR_CTRL, 32'h1, 4'b0001, stim.random_range(0, 2));
      end
    endcase
  endtask

  task automatic test_random();
    int length;
    int choice;
    start_up(32);
    for (int round = 0; round < 70; round++) begin
      choice = stim.random_range(0, 99);
      if (choice < 60) begin
        length = stim.random_range(1, 12);
        for (int k = 0; k < length; k++)
          issue(stim.random_spec(0, 32, 0, 32, 15, 15, 70, stim.chance(30), null),
                stim.chance(30) ? stim.random_range(0, 6) : 0, stim.chance(20));
        if (stim.chance(50))
          wait_issued();
      end else if (choice < 90) begin
        control_action();
      end else if (choice < 95) begin
        issue(stim.random_spec(0, 32, 0, 32, 15, 15, 70, 0, null));
        issue(stim.over_bank_spec(stim.random_range(0, 24)));
        issue(stim.random_spec(0, 32, 0, 32, 15, 15, 70, 0, null));
        while (!model.idle() || !model.error_stop)
          @(negedge core_clk);
        wait_cycles(stim.random_range(2, 20));
        flush_issue();
        write_reg(ADDR_STATUS, 32'h4000);
        soft_reset();
        restart(0);
      end else begin
        arm_hook(hook_e'(stim.random_range(1, 4)), stim.random_range(0, LANES - 1));
        for (int k = 0; k < 8; k++)
          issue(stim.random_spec(0, 32, 0, 32, 15, 15, 70, 0, null), k == 3 ? 9 : 0);
        while (!hook_fired && !model.error_stop && (issue_queue.size() > 0 || item_active))
          @(negedge core_clk);
        wait_cycles(ALU_LATENCY + 20);
        while (!model.idle())
          @(negedge core_clk);
        flush_issue();
        arm_hook(HOOK_NONE, 0);
        if (model.error_stop) begin
          soft_reset();
          restart(32);
        end
      end
    end
    wait_idle();
    write_reg(ADDR_CTRL, 32'h4001);
    wait_idle();
    readback(0, 32);
  endtask

  // RUN CONTROL
  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    foreach (model.coverage[name])
      $display("COVER %s %0d", name, model.coverage[name]);
    $display("INFO launches %0d, longest latency %0d", launch_count, max_latency);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0 && launch_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  initial begin
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    issue_valid = 1'b0;
    issue_bundle = '0;
    rslt_valid = '0;
    rslt_data = '0;
    ctl_awvalid = 1'b0;
    ctl_awaddr = '0;
    ctl_wvalid = 1'b0;
    ctl_wdata = '0;
    ctl_wstrb = '0;
    ctl_bready = 1'b0;
    ctl_arvalid = 1'b0;
    ctl_araddr = '0;
    ctl_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    stim = new();
    stim.rng_state = stim.rng_state ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    model = new(LANES, ALU_LATENCY);
    if (model.near != rrx_pkg::NEAR || model.wdelay != rrx_pkg::WDELAY)
      fail($sformatf("NEAR %0d and WDELAY %0d of the design differ from the specification's %0d and %0d",
                     rrx_pkg::NEAR, rrx_pkg::WDELAY, model.near, model.wdelay));
    $display("INFO test %s seed %0d period %0.3f ns ALU_LATENCY %0d", test_name, seed, period_ns, ALU_LATENCY);
    case (test_name)
      "workload":      test_workload();
      "hazards":       test_hazards();
      "pv_chain":      test_pv_chain();
      "bursts":        test_bursts();
      "reject":        test_reject();
      "result_errors": test_result_errors();
      "core_reset":    test_core_reset();
      "ctrl_reset": begin
        test_ctrl_reset();
        test_ctrl_reset_responses();
      end
      "soft_reset":    test_soft_reset();
      "run_stop":      test_run_stop();
      "error_parity":  test_error_parity();
      "random":        test_random();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(10);
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(period_ns * 60000.0);
    fail("watchdog: the run did not finish within 60000 core cycles");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
