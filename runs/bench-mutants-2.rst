Lane bench and the lane's mutant survivors
==========================================

The lane's whole sign-off run (``runs/signoff-1.rst``) passed its mutant bars
with seven survivors, all in the lane, where the top's bench drives every
lane with the same well-formed commands. A bench of the lane alone
(``tb/rrx_lane_tb.sv``) now drives its ports from the lane's port table and
timeline in ``doc/interface.rst``. Its reference model tracks the register
file and both result buffers, and it checks ``opnd_valid``, ``opnd_wi``,
``opnd_data`` and ``stat_error`` at every edge. Outside the load cycle every
``bcast_`` field carries junk, and each one-bit field the inverse of the
loaded command. Its two runs are in the lane's sign-off configuration as an
extra bench (coverage and mutants) and in ``make test-latency`` at
``ALU_LATENCY`` 2 to 7:

=============== ==============================================================
run             stimulus
=============== ==============================================================
``windows``     600 random windows, ending with a missing and an extra result
``lane_reset``  12 lane resets between a buffer-1 bundle's last launch and its
                result; the first bundle after each reads buffer 1
=============== ==============================================================

Survivors
---------

==== ====================================================== ================================
#    mutant                                                 result with the lane bench
==== ====================================================== ================================
7    ``due`` stuck at 1 in buffer 1, work-item 3 capture    killed by ``lane_reset``
93   ``bcast_load`` inverted on ``command_result_buffer``   killed by both runs
95   ``bcast_load`` inverted on ``command_write_buffer``    killed by both runs
101  ``bcast_load`` stuck at 1 on ``command_valid``         killed by both runs
17   ``g_bank[0].read`` stuck at 1                          survives
99   ``g_bank[1].read`` stuck at 1                          survives
26   ``item_copy`` loses its clear on ``start``             survives
==== ====================================================== ================================

The top's scheduler holds ``bcast_valid``, ``bcast_rbuf`` and ``bcast_wbuf``
through the whole window, so a lane that loads them on the wrong edges took
the same values at the top; the lane bench's junk exposes it. Mutant 7 writes
``rslt_data`` into a slot during the edges after a reset that the lane must
ignore; at the top only a PV read of that slot by the first bundle after the
reset could show it, and that value is left open there, while the lane bench
reads it in a specified case.

The three survivors look equivalent by the argument below, which no tool has
proved. Mutants 17 and
99 add SRAM reads in cycles whose read is not enabled. A read changes no
contents, and the extra data reaches a port only through a read word whose
enable was low in that window, which the specification leaves open and the
top never selects. Mutant 26 differs only if two staging loads come less
than four edges apart, which needs two ``bcast_load`` pulses within four
cycles; the window grid never issues them. All three stay listed as
survivors.

Run
---

``signoff run signoff/rrx_lane.toml --only bench,coverage,mutants -j 4`` on
the same draw::

    all      pass 93.333 % (at least 85), 28 of 30 caught   (was 27 of 30)
    control  pass 95 % (at least 70), 19 of 20 caught       (was 16 of 20)
    all: 90.0% / control: 80.0% by the design's own bench alone, which is what binds at a release

The bars hold with the design's own bench alone, so the release bar does not
rest on the extra bench. Against each of the 50 drawn mutants on its own, the
lane bench fails all but 17, 26 and 99. Bench and coverage passed at both
levels (lane 15 of 15 items, 100% of lines and branches; top 16 of 16, 100%
of lines and branches), and the lane bench passes at ``ALU_LATENCY`` 2 to 7
over four seeds.

Open points of the specification that the lane bench leaves unchecked: whether
the result buffers keep their contents through a reset (assumed kept); the
first edge of a reset, where a result due is captured; a select of a slot
captured or written to a bank at the same edge (only at ``ALU_LATENCY`` 4 or
at the lane's own ports); and that ``bcast_load`` comes exactly once every
four cycles, which the argument for mutant 26 reads from the window timeline.
