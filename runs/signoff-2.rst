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

Top results
-----------

The top of run top-10 (``runs/top-route.rst``) went through a whole
``signoff run signoff/rrx_top.toml --record`` (eight jobs) on the lane-11 views
(``[[macro]]`` rrx_lane: its abstract LEF and Liberty, and its GDS). Its
detailed routing ended with 19 markers after the four iterations that the
top's setup allows (6,840, 1,713, 1,571, 102, 19; 54 minutes on eight
threads), and its routed repair was skipped for the lane's reason. On the
flow's extraction the routed top had setup +16.0 ps and hold -75.8 ps at FF
against its balanced clock; the sign-off and the flat checks, which see the
lanes' real clock arrival, do not.

========== ======= ===============================================================
check      result  figure or cause
========== ======= ===============================================================
lock ...   pass    lock, size, design, equiv, coverage, bench, rtl, gatesim, grid,
                   placement, macros, mutants, power, crossings, parasitics,
                   corners
structure  fail    31 unread inputs (control write data bits and strobes with no
                   writable bit behind them) had no ``[[allow]]`` entry; with the
                   entry and its reason it passes in a run of its own
                   (``--only structure``)
lvs        fail    5 shorts at the router's last markers
slack      fail    setup -165.5 ps at SS on 102 endpoints (the error stop from lane
                   7); output setup -146 ps (lane 7's reset register to
                   ``scan_out[1]``); hold -280 ps at SS and -271 ps at FF at the
                   lanes' ``rslt_`` inputs
electrical fail    slew: 18 pins at SS, worst 400 ps; 4,168 ports meet a lane pin
                   with no buffer between (the operand and result nets)
ir         fail    VDD 4.23% and VSS 8.48% against 2.5%, bumps as sources
clocks     fail    port skew 283 ps at SS: lane 7's reset register, the last flop
                   of chain 1, at 898 ps against a mean of 615 ps
routing    fail    19 markers and 8 shorts, 16 of them in one spot of the strip
                   (x 482 um, y 22 um)
sdc ...    pass    sdc, constrained, exceptions
drc        running the kit deck on 433 windows was 137 windows in after 55
                   minutes when this record was written; the run, and with it
                   the ``record`` check and the top's rows of
                   ``runs/signoff.csv``, had not finished
========== ======= ===============================================================

The common cause of the timing misses is the top's clock. Its balance was
made on placement estimates with the clock wires on M6 (``set_wire_rc
-clock``), and the routed trunk is far slower: the project's flat clock
check reads lane 7's SRAM clock 1,094.5 ps after the port and the nearest
sinks at 524.6 ps, a spread of 570 ps against the 100 ps window, while the
top's own registers sit at 440 to 640 ps on the flow's extraction. The next
run has to keep the trunk on M6 and M7 when routing clocks, and balance on
the routed parasitics.

Project's own checks
--------------------

============================ ====================================================
check                        result
============================ ====================================================
``scan-flush``               pass: 43 chains, 37,711 flops, from all-zero,
                             all-one and random starts (both final netlists)
``xcheck``                   pass: every control output known at 309 core edges
``check-vt``                 pass: SLVT 0.23% of the lane's cells, 5.59% of the
                             top's
floorplan checks             pass: lane utilization 46.26%, scan chains and
                             pins; top channels 5 um (12 um at most), pins and
                             lanes in order, chains of 444, 443 and 56 flops
``flat-timing``              fail: func at SS setup -407 ps, hold -150 ps; at FF
                             setup -43 ps, hold -176 ps
``clock-check``              fail: core_clk insertion 1,094.5 ps against 595,
                             spread 570 ps against 100; ctrl_clk within its
                             limits (60 sinks near 670 ps)
============================ ====================================================

The databases of this record were not made by one ``make signoff`` from a
clean checkout. A shared flow script changed while lane-11 was running, so
make's content stamps of both levels no longer matched what had run, and
the stages of lane-11 after detailed routing and all stages of top-10 ran
from the flow's scripts and the Makefile's recipes by direct commands. A
whole ``make -k signoff`` run is still to be made.
