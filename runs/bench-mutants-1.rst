Bench and mutants, first run
============================

``signoff run signoff/rrx_top.toml --only lock,design,bench`` passed with all
twelve runs, and the workload gave the throughput figures::

    PASS  bench        16 of 16 items passed, 88 s
    figures: bench_operands_per_cycle=96 bench_lanes=8 bench_measure_start_ns=1164.1 bench_measure_end_ns=3040.1 bench_cycles=4275

The first mutant run (``--only mutants``, 713 s) passed its bars with three
survivors::

    PASS  mutants      2 of 2 items passed, 713 s
    note: survivor 18 (all): rtl/rrx_lane.sv:119: g_lane[7].u_lane.command_valid stuck at 1 in 'phase[1] & command_valid', in the logic of g_lane[7].u_lane.u_hold_first_gate.enable
    note: survivor 101 (control): rtl/rrx_scheduler.sv:206: u_scheduler.hazard_match[27] stuck at 0 in 'near_hazard | hazard_match[o][0]', in the logic of u_scheduler.near_hazard
    note: survivor 102 (control): rtl/rrx_lane.sv:103: g_lane[2].u_lane.g_bank[0].u_bank.access stuck at 1

Survivor 101 drops operand 9 (slot W, source 0) from the one-window wait. The
random runs rarely issue a bundle whose only distance-1 dependency sits in one
given operand, so nothing caught it. The hazards run now walks a lone
dependent operand, and a lone PV operand, over all twelve positions, each back
to back with its writer. A copy of the scheduler with this mutant written in
by hand fails the new run at its first affected bundle::

    BENCH ERROR edge 1154 (1081.983 ns): issue_ready expected 0 got 1

Survivors 18 and 102 change only when a clock gate opens or an SRAM is
enabled. Survivor 18 loads hold register 0 in windows that carry no bundle;
staging only takes hold register 0 in a window with a bundle, after that
window has loaded it again. Survivor 102 enables bank 0 of lane 2 in every
cycle, which adds reads that no select uses and no write, because the write
enable still comes from the command. Neither can change a port, so no test can
catch them; they stay listed here as mutants that a test cannot reach. The
tool did not prove them equal within its time limit on this design.

With the new test, a full CI run in a clean checkout (after the swizzle and
issue-ready changes) left only the two port-invisible survivors at the top,
renumbered by the changed RTL::

    PASS  mutants      2 of 2 items passed, 883 s
    note: survivor 19 (all): rtl/rrx_lane.sv:119: g_lane[7].u_lane.command_valid stuck at 1 in 'phase[1] & command_valid', in the logic of g_lane[7].u_lane.u_hold_first_gate.enable
    note: survivor 102 (control): rtl/rrx_lane.sv:103: g_lane[2].u_lane.g_bank[0].u_bank.access stuck at 1

The lane's own mutant run (``signoff run signoff/rrx_lane.toml --only
mutants``, 101 s) passed its bars with four survivors::

    note: survivor 8 (all): rtl/rrx_result_buf.sv:79: u_result_buf.due stuck at 1 in 'due && (due_buffer[ALU_LATENCY-1] == 1'(b))', in the logic of u_result_buf.g_buffer[1].g_item[3].capture
    note: survivor 17 (all): rtl/rrx_lane.sv:93: g_bank[0].read stuck at 1
    note: survivor 97 (control): rtl/rrx_lane.sv:93: g_bank[1].read stuck at 1
    note: survivor 108 (control): rtl/rrx_lane.sv:93: g_bank[3].read stuck at 1

Survivors 17, 97 and 108 enable a bank in every cycle. The address mux then
reads address 0 outside the read phases and the write address in the write
phase, with the write enable unchanged, and no select ever takes a word that
the window did not read. Survivor 8 opens the capture gate of buffer 1,
work-item 3, whenever the due line's buffer and item fields say so without a
due result. Those fields shift a launch's buffer and item, and between
bundles the item counter rests at 0, so the fields only read buffer 1 and
item 3 while that work-item's result is due. None of the four can change a
port, so they stay listed as mutants that a test cannot reach.
