Second whole sign-off (signoff-2)
=================================

The lane of run lane-11 (``runs/lane-route.rst``) went through a whole
``signoff run signoff/rrx_lane.toml --record`` (signoff 1.6d, eight jobs,
25 minutes). Its final database is the detailed-route one, since its routed
repair stopped on DRT-1231 and the lane's setup now skips that stage with
the reason.

Lane results
------------

::

   SIGNOFF FAIL rrx_lane (not signed off): 24 passed; failed: ir, record;
   open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels,
   goals, faults

The two failures are pending rows that no longer fail: the drop is now
within the lane's 0.5%, and the run wrote the lane's first figures to
``runs/signoff.csv``. Both rows are gone from ``signoff/pending``.

========== ======= ===============================================================
check      result  figure or cause
========== ======= ===============================================================
lock ...   pass    lock, size, design, structure, equiv, rtl, lvs, drc, parasitics,
                   corners, crossings, grid, bench, coverage, placement, power
                   (36.2 mW), macros, exceptions, clocks, constrained, sdc,
                   gatesim, mutants, routing
ir         pass    within 0.5% on VDD and VSS (the strap pairs moved against the
                   bank channels' row ends)
slack      open    setup -48.3 ps at SS on 13 endpoints, ``bcast_sel`` into the
                   input register behind a 135 ps hold buffer; hold -16.7 ps at
                   FF on 105 endpoints, input register to the SRAM address pins
electrical open    slew: 43 pins over 320 ps at SS, worst 382 ps on the input
                   register's literal bits
========== ======= ===============================================================

The reference of the port budgets, the register at the lane's mean clock
arrival, is a staging register on the main tree at 343 ps at SS. The input
register hangs on a branch of delay buffers whose delay scales with the cells
and not with the wires: at SS it is 40 ps early against the mean, which
costs setup on the 650 ps port budget, and at FF it is late, which costs
hold. The clock stage's hold repair at FF added the buffer that the setup
path now carries. The routed repair would have resized and padded the
remaining endpoints; without it these misses stay open.

Mutants: 28 of 30 (all) and 19 of 20 (control) caught with the lane bench,
90% and 80% by the design's own bench alone; survivors 17, 26 and 99, as in
``runs/bench-mutants-2.rst``.
