package rrx_model;

  localparam int MAX_LANES    = 8;
  localparam int OPERANDS     = 12;
  localparam int SLOTS        = 4;
  localparam int ITEMS        = 4;
  localparam int REGISTERS    = 256;
  localparam int BUNDLE_WIDTH = 332;
  localparam int HISTORY      = 8;

  localparam logic [7:0] ADDR_CTRL   = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_EXEC   = 8'h08;
  localparam logic [7:0] ADDR_REJECT = 8'h0C;
  localparam logic [7:0] ADDR_CONFIG = 8'h10;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [1:0] KIND_GPR      = 2'd0;
  localparam logic [1:0] KIND_PV       = 2'd1;
  localparam logic [1:0] KIND_LITERAL  = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // Producer of a value that no bundle since the start has written.
  localparam int NO_PRODUCER = -1;

  // How a read response is judged
  typedef enum int {READ_EXACT, READ_ANY, READ_SOFT} read_mode_e;

  // PORT SAMPLES AT ONE CORE EDGE
  typedef struct {
    bit                      core_rst_n;
    bit                      ctrl_rst_n;
    bit                      ctrl_edge;
    bit                      issue_valid;
    logic [BUNDLE_WIDTH-1:0] issue_bundle;
    logic [MAX_LANES-1:0]    rslt_valid;
    bit                      awvalid;
    logic [7:0]              awaddr;
    bit                      wvalid;
    logic [31:0]             wdata;
    logic [3:0]              wstrb;
    bit                      bready;
    bit                      arvalid;
    logic [7:0]              araddr;
    bit                      rready;
  } edge_inputs_t;

  // Core-domain state as the control domain samples it
  typedef struct {
    bit          valid;
    bit          running;
    bit          idle;
    bit          reject_error;
    bit          result_error;
    logic [31:0] exec_count;
    logic [31:0] reject_count;
  } core_status_t;

  // ALU STAND-IN
  function automatic logic [31:0] rotate_left(logic [31:0] value, int amount);
    int k;
    k = amount % 32;
    if (k == 0)
      return value;
    return (value << k) | (value >> (32 - k));
  endfunction

  // The bench's ALUs return this per slot; lane and work-item are mixed in so that a
  // value delivered to the wrong lane or work-item changes every later result.
  function automatic logic [31:0] alu_function(int lane, int item, int slot,
                                               logic [31:0] a, logic [31:0] b, logic [31:0] c);
    logic [31:0] salt;
    logic [31:0] mixed;
    salt  = 32'h9E3779B9 * (32'(lane) * 16 + 32'(item) * 4 + 32'(slot) + 1);
    mixed = (a + rotate_left(b, 7)) ^ (c * 32'h85EBCA6B) ^ salt;
    return rotate_left(mixed, 5 * slot + 3);
  endfunction

  function automatic logic [31:0] apply_modifiers(logic [31:0] value, bit absolute, bit negate);
    logic [31:0] result;
    result = value;
    if (absolute)
      result[31] = 1'b0;
    if (negate)
      result[31] = ~result[31];
    return result;
  endfunction

  // ONE ACCEPTED BUNDLE
  class bundle;
    int                      id;
    longint                  accept_edge;
    logic [BUNDLE_WIDTH-1:0] bits;

    logic [1:0]  kind [OPERANDS];
    logic [7:0]  reg_num [OPERANDS];
    logic [1:0]  comp [OPERANDS];
    bit          negate [OPERANDS];
    bit          absolute [OPERANDS];
    logic [7:0]  dest_reg [SLOTS];
    bit          dest_we [SLOTS];
    logic [31:0] literal [SLOTS];

    bit     rejected;
    bit     waited;
    int     window;
    longint command_edge;
    longint launch_edge;
    longint write_edge;
    longint end_edge;

    logic [31:0] operand [MAX_LANES][ITEMS][OPERANDS];
    bit          operand_known [MAX_LANES][ITEMS][OPERANDS];
    int          producer [OPERANDS];
    logic [31:0] result [MAX_LANES][ITEMS][SLOTS];
    bit          result_known [MAX_LANES][ITEMS][SLOTS];

    function new(int id, longint accept_edge, logic [BUNDLE_WIDTH-1:0] bits);
      this.id          = id;
      this.accept_edge = accept_edge;
      this.bits        = bits;
      for (int o = 0; o < OPERANDS; o++) begin
        kind[o]     = bits[14*o +: 2];
        reg_num[o]  = bits[14*o + 2 +: 8];
        comp[o]     = bits[14*o + 10 +: 2];
        negate[o]   = bits[14*o + 12];
        absolute[o] = bits[14*o + 13];
      end
      for (int s = 0; s < SLOTS; s++) begin
        dest_reg[s] = bits[168 + 9*s +: 8];
        dest_we[s]  = bits[168 + 9*s + 8];
        literal[s]  = bits[204 + 32*s +: 32];
      end
      rejected = 0;
      waited   = 0;
      window   = 0;
    endfunction

    function int distinct_reads(int bank);
      int count;
      bit seen [REGISTERS];
      count = 0;
      foreach (seen[r])
        seen[r] = 0;
      for (int o = 0; o < OPERANDS; o++)
        if (kind[o] == KIND_GPR && comp[o] == bank[1:0] && !seen[reg_num[o]]) begin
          seen[reg_num[o]] = 1;
          count++;
        end
      return count;
    endfunction

    function bit needs_reject();
      for (int o = 0; o < OPERANDS; o++)
        if (kind[o] == KIND_RESERVED)
          return 1;
      for (int c = 0; c < SLOTS; c++)
        if (distinct_reads(c) > 3)
          return 1;
      return 0;
    endfunction

    function bit writes(logic [7:0] r, logic [1:0] c);
      return dest_we[c] && dest_reg[c] == r;
    endfunction

    function bit uses_pv();
      for (int o = 0; o < OPERANDS; o++)
        if (kind[o] == KIND_PV)
          return 1;
      return 0;
    endfunction

    function bit reads_result_of(bundle writer);
      for (int o = 0; o < OPERANDS; o++)
        if (kind[o] == KIND_GPR && writer.writes(reg_num[o], comp[o]))
          return 1;
      return 0;
    endfunction
  endclass

  // CYCLE-LEVEL PREDICTOR
  class predictor;
    int lanes;
    int latency;
    int near;
    int wdelay;

    longint edge_count;

    // core domain
    bit     core_known;
    bit     core_resetting;
    int     core_low;
    int     core_high;
    longint grid_base;
    bit     grid_valid;
    bit     error_stop;
    bit     reject_error;
    bit     result_error;
    logic [31:0] exec_count;
    logic [31:0] reject_count;
    bit     lane_error [MAX_LANES];
    bit     stop_next;
    longint ignore_until;
    longint first_error_edge;
    bundle  in_top;
    bundle  active [$];
    bundle  history [$];
    bundle  previous_executed;
    bundle  last_accepted;
    bit     accepted_now;
    longint last_end_edge;
    int     next_id;
    longint due_edges [$];

    // register file, one value per lane, register, component and work-item
    logic [31:0] rf_value [MAX_LANES][REGISTERS][SLOTS][ITEMS];
    bit          rf_known [MAX_LANES][REGISTERS][SLOTS][ITEMS];
    int          rf_producer [REGISTERS][SLOTS];

    // predicted core outputs after the last edge
    bit          issue_ready_reg;
    bit          opnd_launch;
    bit          opnd_valid;
    bit          opnd_unspecified;
    int          opnd_item;
    logic [31:0] opnd_value [MAX_LANES][OPERANDS];
    bit          opnd_known [MAX_LANES][OPERANDS];
    core_status_t status_now;

    // control domain
    bit     ctrl_known;
    bit     ctrl_resetting;
    int     ctrl_low;
    int     ctrl_high;
    longint ctrl_base;
    bit     run_stop;
    bit     reset_bit;
    bit     irq_enable;
    bit     err_irq;
    bit [1:0] cause_seen;
    bit     aw_held;
    logic [7:0]  aw_addr;
    bit     w_held;
    logic [31:0] w_data;
    logic [3:0]  w_strb;
    bit     bvalid;
    logic [1:0]  bresp;
    bit     rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    read_mode_e  rmode;
    longint read_edge;
    bit     awready_reg;
    bit     wready_reg;
    bit     arready_reg;
    bit     irq_rise_now;

    // soft reset
    bit     soft_active;
    bit     soft_ctrl_cleared;
    longint soft_start_edge;
    int     soft_done_count;

    // findings of the model itself, printed by the bench
    string  problems [$];
    int     coverage [string];

    function new(int lanes, int latency);
      this.lanes   = lanes;
      this.latency = latency;
      near   = (latency + 1 + 3) / 4;
      wdelay = (latency + 5 + 3) / 4;
      edge_count = 0;
      core_known = 0;
      core_resetting = 0;
      core_low = 0;
      core_high = 0;
      grid_base = 0;
      grid_valid = 0;
      ctrl_known = 0;
      ctrl_resetting = 0;
      ctrl_low = 0;
      ctrl_high = 0;
      ctrl_base = 0;
      next_id = 0;
      last_end_edge = 0;
      first_error_edge = -1;
      soft_active = 0;
      soft_ctrl_cleared = 0;
      soft_start_edge = 0;
      soft_done_count = 0;
      accepted_now = 0;
      for (int l = 0; l < MAX_LANES; l++)
        for (int r = 0; r < REGISTERS; r++)
          for (int c = 0; c < SLOTS; c++)
            for (int i = 0; i < ITEMS; i++) begin
              rf_value[l][r][c][i] = '0;
              rf_known[l][r][c][i] = 0;
            end
      for (int r = 0; r < REGISTERS; r++)
        for (int c = 0; c < SLOTS; c++)
          rf_producer[r][c] = NO_PRODUCER;
      core_reset_values();
      ctrl_reset_values();
      cause_seen = 0;
      status_now = core_status(0, 0);
    endfunction

    function void note(string name, int amount = 1);
      if (coverage.exists(name))
        coverage[name] += amount;
      else
        coverage[name] = amount;
    endfunction

    function int count_of(string name);
      return coverage.exists(name) ? coverage[name] : 0;
    endfunction

    function longint command_edge_of(int w);
      return grid_base + 4 * longint'(w);
    endfunction

    // ONE CORE EDGE
    // Call once per core edge with the inputs just before it; the predicted outputs
    // then hold for the cycle that follows.
    function void step(edge_inputs_t in);
      core_status_t seen;
      bit rs_before;
      bit reset_before;
      edge_count++;
      seen = status_now;
      rs_before = run_stop;
      reset_before = reset_bit;
      irq_rise_now = 0;
      core_step(in, rs_before, reset_before);
      if (in.ctrl_edge)
        ctrl_step(in, seen);
      status_now = core_status(rs_before, reset_before);
    endfunction

    // CORE DOMAIN
    // Handles are tested only in plain if statements, because Verilator 5.046
    // evaluates a handle comparison inside && or || wrongly.
    function bit has_top();
      if (in_top == null)
        return 0;
      return 1;
    endfunction

    function bit has_previous();
      if (previous_executed == null)
        return 0;
      return 1;
    endfunction

    function void core_reset_values();
      error_stop = 0;
      reject_error = 0;
      result_error = 0;
      exec_count = 0;
      reject_count = 0;
      for (int l = 0; l < MAX_LANES; l++)
        lane_error[l] = 0;
      stop_next = 0;
      in_top = null;
      active.delete();
      history.delete();
      previous_executed = null;
      due_edges.delete();
      opnd_launch = 0;
      opnd_valid = 0;
      opnd_unspecified = 1;
      opnd_item = 0;
      issue_ready_reg = 0;
    endfunction

    function core_status_t core_status(bit rs_before, bit reset_before);
      core_status_t st;
      st.valid = core_known && !core_resetting;
      st.running = st.valid && grid_valid && rs_before && !error_stop && !reset_before;
      st.idle = !has_top() && active.size() == 0;
      st.reject_error = reject_error;
      st.result_error = result_error;
      st.exec_count = exec_count;
      st.reject_count = reject_count;
      return st;
    endfunction

    function void core_step(edge_inputs_t in, bit rs_before, bit reset_before);
      bit reset_edge;
      bit release_edge;
      reset_edge = 0;
      release_edge = 0;
      accepted_now = 0;
      if (!in.core_rst_n) begin
        core_low++;
        core_high = 0;
        reset_edge = core_resetting || core_low >= 4;
      end else begin
        core_low = 0;
        if (core_resetting) begin
          core_high++;
          reset_edge = 1;
          release_edge = core_high == 5;
        end
      end

      if (reset_edge) begin
        for (int l = 0; l < lanes; l++)
          if (in.rslt_valid[l]) begin
            note("results_ignored");
            break;
          end
        // The bank write due at the first reset edge still takes place.
        if (core_known && !core_resetting) begin
          foreach (active[k])
            if (active[k].write_edge == edge_count)
              note("write_at_reset_edge");
          commit_writes(edge_count);
        end
        if (last_end_edge > edge_count)
          last_end_edge = edge_count;
        if (core_known && !core_resetting && active.size() > 0)
          note("bundles_dropped", active.size());
        core_reset_values();
        core_known = 1;
        core_resetting = 1;
        if (release_edge) begin
          core_resetting = 0;
          grid_base = edge_count;
          grid_valid = 1;
          ignore_until = edge_count + latency + 4;
          // A core reset during a soft reset completes it, and Reset clears after R.
          if (soft_active)
            last_end_edge = edge_count;
        end
        return;
      end

      if (!core_known)
        return;
      core_run(in, rs_before, reset_before);
    endfunction

    function void core_run(edge_inputs_t in, bit rs_before, bit reset_before);
      longint n;
      bit running;
      n = edge_count;

      commit_writes(n);

      // error stop one edge after a lane registers a result error
      if (stop_next) begin
        error_stop = 1;
        result_error = 1;
        stop_next = 0;
      end

      // stage 2 of the bundle in the top
      if (has_top() && in_top.accept_edge + 2 == n) begin
        if (in_top.rejected) begin
          reject_count++;
          error_stop = 1;
          reject_error = 1;
          note("rejects");
        end else
          exec_count++;
      end

      if (has_top()) begin
        if (in_top.rejected && n == in_top.accept_edge + 2)
          in_top = null;
        else if (!in_top.rejected && n == in_top.command_edge)
          in_top = null;
      end

      if (in.issue_valid && issue_ready_reg && in.core_rst_n)
        accept(n, in.issue_bundle);

      result_check(in, n);

      opnd_launch = 0;
      opnd_valid = 0;
      foreach (active[k])
        if (n >= active[k].launch_edge && n <= active[k].launch_edge + 3)
          launch(active[k], int'(n - active[k].launch_edge), n);

      while (active.size() > 0 && active[0].write_edge <= n)
        void'(active.pop_front());

      if (soft_active && !opnd_launch && n > last_end_edge)
        opnd_unspecified = 1;

      running = grid_valid && rs_before && !error_stop && !reset_before;
      issue_ready_reg = running && !has_top();
    endfunction

    function void commit_writes(longint n);
      foreach (active[k])
        if (active[k].write_edge == n)
          for (int s = 0; s < SLOTS; s++)
            if (active[k].dest_we[s])
              for (int l = 0; l < lanes; l++)
                for (int i = 0; i < ITEMS; i++) begin
                  rf_value[l][active[k].dest_reg[s]][s][i] = active[k].result[l][i][s];
                  rf_known[l][active[k].dest_reg[s]][s][i] = active[k].result_known[l][i][s];
                  rf_producer[active[k].dest_reg[s]][s] = active[k].id;
                end
    endfunction

    function void launch(bundle b, int item, longint n);
      opnd_launch = 1;
      opnd_valid = 1;
      opnd_unspecified = 0;
      opnd_item = item;
      for (int l = 0; l < lanes; l++)
        for (int o = 0; o < OPERANDS; o++) begin
          opnd_value[l][o] = b.operand[l][item][o];
          opnd_known[l][o] = b.operand_known[l][item][o];
        end
      due_edges.push_back(n + latency);
    endfunction

    function void result_check(edge_inputs_t in, longint n);
      bit expected;
      bit mismatch;
      expected = 0;
      while (due_edges.size() > 0 && due_edges[0] < n)
        void'(due_edges.pop_front());
      if (due_edges.size() > 0 && due_edges[0] == n) begin
        expected = 1;
        void'(due_edges.pop_front());
      end
      if (n <= ignore_until) begin
        for (int l = 0; l < lanes; l++)
          if (in.rslt_valid[l]) begin
            note("results_ignored");
            break;
          end
        return;
      end
      mismatch = 0;
      for (int l = 0; l < lanes; l++)
        if (in.rslt_valid[l] != expected) begin
          lane_error[l] = 1;
          mismatch = 1;
        end
      if (mismatch) begin
        stop_next = 1;
        if (first_error_edge < 0)
          first_error_edge = n;
        note("result_errors");
        mark_unspecified(n);
      end
    endfunction

    // Results of every bundle in flight at a result error are not specified, nor is
    // anything taken from them.
    function void mark_unspecified(longint n);
      int first;
      first = next_id;
      foreach (active[k])
        if (active[k].accept_edge <= n && active[k].end_edge >= n && active[k].id < first)
          first = active[k].id;
      if (first == next_id)
        return;
      foreach (active[k]) begin
        if (active[k].id >= first)
          for (int l = 0; l < MAX_LANES; l++)
            for (int i = 0; i < ITEMS; i++)
              for (int s = 0; s < SLOTS; s++)
                active[k].result_known[l][i][s] = 0;
        for (int o = 0; o < OPERANDS; o++)
          if (active[k].producer[o] >= first)
            for (int l = 0; l < MAX_LANES; l++)
              for (int i = 0; i < ITEMS; i++)
                active[k].operand_known[l][i][o] = 0;
      end
      for (int r = 0; r < REGISTERS; r++)
        for (int c = 0; c < SLOTS; c++)
          if (rf_producer[r][c] >= first)
            for (int l = 0; l < MAX_LANES; l++)
              for (int i = 0; i < ITEMS; i++)
                rf_known[l][r][c][i] = 0;
    endfunction

    // ACCEPTANCE, WINDOW AND VALUES
    function void accept(longint n, logic [BUNDLE_WIDTH-1:0] bits);
      bundle b;
      int w0;
      int w;
      b = new(next_id, n, bits);
      next_id++;
      last_accepted = b;
      accepted_now = 1;
      b.rejected = b.needs_reject();
      in_top = b;
      if (b.rejected) begin
        b.end_edge = n + 2;
        if (b.end_edge > last_end_edge)
          last_end_edge = b.end_edge;
        return;
      end

      w0 = int'((n + 3 - grid_base + 3) / 4);
      w = w0;
      if (near == 2 && has_previous() && previous_executed.window == w0 - 1) begin
        if (b.uses_pv()) begin
          w = w0 + 1;
          note("wait_pv");
        end else if (b.reads_result_of(previous_executed)) begin
          w = w0 + 1;
          note("wait_forward");
        end
      end
      b.waited = w != w0;
      b.window = w;
      b.command_edge = command_edge_of(w);
      b.launch_edge = b.command_edge + 5;
      b.write_edge = command_edge_of(w + wdelay + 1);
      b.end_edge = b.write_edge;
      if (b.end_edge > last_end_edge)
        last_end_edge = b.end_edge;
      note($sformatf("latency_%0d", b.launch_edge - n));

      compute_operands(b);
      compute_results(b);
      analyse(b);

      previous_executed = b;
      active.push_back(b);
      history.push_back(b);
      if (history.size() > HISTORY)
        void'(history.pop_front());
    endfunction

    function void compute_operands(bundle b);
      bundle source;
      logic [7:0] r;
      logic [1:0] c;
      for (int o = 0; o < OPERANDS; o++) begin
        r = b.reg_num[o];
        c = b.comp[o];
        source = null;
        b.producer[o] = NO_PRODUCER;
        case (b.kind[o])
          KIND_GPR: begin
            for (int k = active.size() - 1; k >= 0; k--)
              if (active[k].writes(r, c)) begin
                source = active[k];
                break;
              end
            if (source != null) begin
              b.producer[o] = source.id;
              for (int l = 0; l < MAX_LANES; l++)
                for (int i = 0; i < ITEMS; i++) begin
                  b.operand[l][i][o] = source.result[l][i][c];
                  b.operand_known[l][i][o] = source.result_known[l][i][c];
                end
            end else begin
              b.producer[o] = rf_producer[r][c];
              for (int l = 0; l < MAX_LANES; l++)
                for (int i = 0; i < ITEMS; i++) begin
                  b.operand[l][i][o] = rf_value[l][r][c][i];
                  b.operand_known[l][i][o] = rf_known[l][r][c][i];
                end
            end
          end
          KIND_PV: begin
            note("pv_operands");
            if (has_previous()) begin
              b.producer[o] = previous_executed.id;
              for (int l = 0; l < MAX_LANES; l++)
                for (int i = 0; i < ITEMS; i++) begin
                  b.operand[l][i][o] = previous_executed.result[l][i][c];
                  b.operand_known[l][i][o] = previous_executed.result_known[l][i][c];
                end
            end else begin
              note("pv_unspecified");
              for (int l = 0; l < MAX_LANES; l++)
                for (int i = 0; i < ITEMS; i++) begin
                  b.operand[l][i][o] = '0;
                  b.operand_known[l][i][o] = 0;
                end
            end
          end
          default: begin
            for (int l = 0; l < MAX_LANES; l++)
              for (int i = 0; i < ITEMS; i++) begin
                b.operand[l][i][o] = b.literal[c];
                b.operand_known[l][i][o] = 1;
              end
          end
        endcase
        for (int l = 0; l < MAX_LANES; l++)
          for (int i = 0; i < ITEMS; i++)
            b.operand[l][i][o] = apply_modifiers(b.operand[l][i][o], b.absolute[o], b.negate[o]);
      end
    endfunction

    function void compute_results(bundle b);
      for (int l = 0; l < MAX_LANES; l++)
        for (int i = 0; i < ITEMS; i++)
          for (int s = 0; s < SLOTS; s++) begin
            b.result[l][i][s] = alu_function(l, i, s, b.operand[l][i][3*s],
                                             b.operand[l][i][3*s+1], b.operand[l][i][3*s+2]);
            b.result_known[l][i][s] = b.operand_known[l][i][3*s] && b.operand_known[l][i][3*s+1]
                                      && b.operand_known[l][i][3*s+2];
          end
    endfunction

    // Classify the bundle for coverage: which window each GPR read is served from.
    function void analyse(bundle b);
      int writers;
      int newest;
      int distance;
      for (int c = 0; c < SLOTS; c++) begin
        if (b.distinct_reads(c) == 3)
          note("three_reads_in_bank");
        if (b.dest_we[c])
          for (int o = 0; o < OPERANDS; o++)
            if (b.kind[o] == KIND_GPR && b.comp[o] == c[1:0] && b.reg_num[o] == b.dest_reg[c]) begin
              note("read_own_destination");
              break;
            end
      end
      for (int o = 0; o < OPERANDS; o++) begin
        if (b.kind[o] != KIND_GPR)
          continue;
        for (int p = 0; p < o; p++)
          if (b.kind[p] == KIND_GPR && b.reg_num[p] == b.reg_num[o] && b.comp[p] == b.comp[o]) begin
            note("shared_read");
            break;
          end
        writers = 0;
        newest = -1;
        foreach (history[k])
          if (history[k].window < b.window && history[k].writes(b.reg_num[o], b.comp[o])) begin
            distance = b.window - history[k].window;
            if (distance <= wdelay) begin
              writers++;
              if (newest < 0 || distance < newest)
                newest = distance;
            end
          end
        if (newest > 0)
          note($sformatf("forward_distance_%0d", newest));
        if (writers > 1)
          note("forward_newest_of_several");
        if (newest < 0)
          foreach (history[k])
            if (history[k].window < b.window && history[k].writes(b.reg_num[o], b.comp[o])
                && b.window - history[k].window == wdelay + 1)
              note("bank_read_after_write");
      end
    endfunction

    // CONTROL DOMAIN
    function void ctrl_reset_values();
      // A control reset during a soft reset clears the bit, and the core still completes.
      if (soft_active)
        soft_ctrl_cleared = 1;
      run_stop = 0;
      reset_bit = 0;
      irq_enable = 0;
      err_irq = 0;
      aw_held = 0;
      w_held = 0;
      bvalid = 0;
      bresp = RESP_OKAY;
      rvalid = 0;
      rdata = '0;
      rresp = RESP_OKAY;
      rmode = READ_EXACT;
      awready_reg = 0;
      wready_reg = 0;
      arready_reg = 0;
    endfunction

    function void ctrl_step(edge_inputs_t in, core_status_t seen);
      bit reset_edge;
      bit release_edge;
      reset_edge = 0;
      release_edge = 0;
      if (!in.ctrl_rst_n) begin
        ctrl_low++;
        ctrl_high = 0;
        reset_edge = ctrl_resetting || ctrl_low >= 4;
      end else begin
        ctrl_low = 0;
        if (ctrl_resetting) begin
          ctrl_high++;
          reset_edge = 1;
          release_edge = ctrl_high == 5;
        end
      end

      if (reset_edge) begin
        ctrl_reset_values();
        ctrl_known = 1;
        ctrl_resetting = 1;
        // Causes that are already 1 while the reset lasts raise no interrupt after it.
        if (seen.valid)
          cause_seen = {seen.result_error, seen.reject_error};
        if (release_edge) begin
          ctrl_resetting = 0;
          ctrl_base = edge_count;
        end
        return;
      end

      if (!ctrl_known)
        return;
      ctrl_run(in, seen);
    endfunction

    function void ctrl_run(edge_inputs_t in, core_status_t seen);
      bit [1:0] causes;
      bit aw_go;
      bit w_go;
      bit ar_go;
      bit b_go;
      bit r_go;
      bit w1c;
      causes = seen.valid ? {seen.result_error, seen.reject_error} : cause_seen;
      irq_rise_now = |(causes & ~cause_seen);
      cause_seen = causes;

      aw_go = in.awvalid && awready_reg && in.ctrl_rst_n;
      w_go  = in.wvalid && wready_reg && in.ctrl_rst_n;
      ar_go = in.arvalid && arready_reg && in.ctrl_rst_n;
      b_go  = bvalid && in.bready;
      r_go  = rvalid && in.rready;

      if (r_go)
        rvalid = 0;
      if (ar_go) begin
        read_register(in.araddr, seen);
        rvalid = 1;
        read_edge = edge_count;
      end

      if (b_go)
        bvalid = 0;
      if (aw_go) begin
        aw_held = 1;
        aw_addr = in.awaddr;
      end
      if (w_go) begin
        w_held = 1;
        w_data = in.wdata;
        w_strb = in.wstrb;
      end
      w1c = 0;
      if (aw_held && w_held) begin
        write_register(w1c);
        bvalid = 1;
        aw_held = 0;
        w_held = 0;
      end

      if (irq_rise_now)
        note("irq_rise");
      if (irq_rise_now && w1c)
        note("w1c_meets_rise");
      if (w1c && err_irq && !irq_rise_now)
        note("w1c_clears");
      err_irq = irq_rise_now || (err_irq && !w1c);

      awready_reg = !aw_held && !bvalid;
      wready_reg = !w_held && !bvalid;
      arready_reg = !rvalid;
    endfunction

    function bit mapped(logic [7:0] address);
      return address == ADDR_CTRL || address == ADDR_STATUS || address == ADDR_EXEC
             || address == ADDR_REJECT || address == ADDR_CONFIG;
    endfunction

    function logic [31:0] ctrl_value();
      logic [31:0] value;
      value = '0;
      value[0] = run_stop;
      value[2] = reset_bit;
      value[14] = irq_enable;
      return value;
    endfunction

    function void read_register(logic [7:0] address, core_status_t seen);
      rresp = mapped(address) ? RESP_OKAY : RESP_DECERR;
      rmode = READ_EXACT;
      rdata = '0;
      case (address)
        ADDR_CTRL:
          rdata = ctrl_value();
        ADDR_STATUS: begin
          rdata[0] = seen.running;
          rdata[1] = seen.idle;
          rdata[4] = seen.reject_error;
          rdata[5] = seen.result_error;
          rdata[14] = err_irq;
          if (!seen.valid)
            rmode = READ_ANY;
        end
        ADDR_EXEC: begin
          rdata = seen.exec_count;
          if (!seen.valid)
            rmode = READ_ANY;
        end
        ADDR_REJECT: begin
          rdata = seen.reject_count;
          if (!seen.valid)
            rmode = READ_ANY;
        end
        ADDR_CONFIG: begin
          rdata[3:0] = 4'(lanes);
          rdata[11:8] = 4'(latency);
        end
        default:
          rdata = '0;
      endcase
      // While a soft reset runs, only the Reset bit is followed.
      if (soft_active && mapped(address) && !(soft_ctrl_cleared && address == ADDR_CTRL))
        rmode = address == ADDR_CTRL && !soft_ctrl_cleared ? READ_SOFT : READ_ANY;
      note("axi_reads");
    endfunction

    function void write_register(output bit w1c);
      w1c = 0;
      bresp = mapped(aw_addr) ? RESP_OKAY : RESP_DECERR;
      if (aw_addr == ADDR_CTRL) begin
        if (w_strb[0]) begin
          run_stop = w_data[0];
          if (w_data[2] && !reset_bit) begin
            reset_bit = 1;
            soft_active = 1;
            soft_start_edge = edge_count;
            note("soft_resets");
          end
        end
        if (w_strb[1])
          irq_enable = w_data[14];
      end else if (aw_addr == ADDR_STATUS) begin
        if (w_strb[1] && w_data[14])
          w1c = 1;
      end
      note("axi_writes");
    endfunction

    // SOFT RESET
    // The edge at which a soft reset completes is bounded, not fixed, so the bench
    // hands every CTRL read made during it to this function.
    function longint soft_deadline();
      return (last_end_edge > soft_start_edge ? last_end_edge : soft_start_edge) + 30;
    endfunction

    function bit soft_read(logic [31:0] value);
      longint state_edge;
      longint done_by;
      state_edge = read_edge - 2;
      done_by = soft_deadline();
      if (value == ctrl_value()) begin
        if (state_edge >= done_by)
          problems.push_back($sformatf("soft reset written at edge %0d, last bank write %0d: CTRL.Reset still 1 after edge %0d",
                                       soft_start_edge, last_end_edge, state_edge));
        return 1;
      end
      if (value == '0) begin
        if (state_edge <= last_end_edge)
          problems.push_back($sformatf("soft reset: CTRL read 0 after edge %0d, before the last bank write at %0d",
                                       state_edge, last_end_edge));
        soft_complete();
        return 1;
      end
      return 0;
    endfunction

    function void soft_complete();
      error_stop = 0;
      reject_error = 0;
      result_error = 0;
      exec_count = 0;
      reject_count = 0;
      for (int l = 0; l < MAX_LANES; l++)
        lane_error[l] = 0;
      stop_next = 0;
      in_top = null;
      active.delete();
      history.delete();
      previous_executed = null;
      due_edges.delete();
      opnd_unspecified = 1;
      run_stop = 0;
      reset_bit = 0;
      irq_enable = 0;
      err_irq = 0;
      cause_seen = 0;
      soft_active = 0;
      soft_ctrl_cleared = 0;
      soft_done_count++;
      issue_ready_reg = 0;
      status_now = core_status(0, 0);
    endfunction

    // QUERIES FOR THE BENCH
    function bit idle();
      return !has_top() && active.size() == 0;
    endfunction

    function bit ctl_irq();
      return err_irq && irq_enable;
    endfunction

    function bit register_known(int lane, int r, int c, int item);
      return rf_known[lane][r][c][item];
    endfunction
  endclass

endpackage
