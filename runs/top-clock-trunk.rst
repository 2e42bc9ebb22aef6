Top clock trunk (runs top-17 and top-18)
========================================

The top's new trunk (one run from the clock pin to a root under the middle
of the lane row, then a binary tree of equal wire to the eight lane pins),
the top grid of ``runs/top-ir.rst`` and the HB2xp67 result port buffers
were built together for the first time on the lane of runs lane-16
(trial top-17) and lane-18 (run top-18).

The trunk at the clock stage
----------------------------

The trunk is routed alone on M6 and M7, extracted and annotated, and every
lane pin lands within 1.4 ps of the others::

   [INFO FLW-0069] trunk of 22 cells on 6 rows from y = 24.57 um
   [INFO FLW-0062] lane pins on the trunk's extraction at 301.7, 302.0, 301.2,
                   301.5, 301.1, 301.3, 300.6, 301.0 ps (spread 1.4 ps)

That is 301 ps from the clock pin to every lane pin, against 533 to 623 ps
for the former trunk along the strip (runs top-14 and top-15), and under
the plan's 370 ps.

Trial top-17 brought the top's registers to the lanes' latest register
(622.8 ps), which the lane's view gives as ``max_clock_tree_path``. The
lane's port budgets count from its registers' mean, so the top's registers
then launched 36 ps after the time that the lane budgets assume, and the
top's own registers reached 627.9 ps against the 595 ps cap. The lane now
writes its mean beside its slow view (285.8 ps on run lane-18), and run
top-18 balances to the lane pins' mean plus that: 587.1 ps, with the top's
registers at 564.7 to 601.8 ps and ``ctrl_clk``'s at 593.2 to 594.3 ps on
placement estimates.

The routed trunk is slower
--------------------------

On run top-18's routed SPEF the lane pins lie at 398.9 ps at SS, not 301 ps.
The pin, the trunk's first two cells and its three levels to lane 1 add up
to 13.8, 29.6, 86.7, 105.7, 101.6 and 53.4 ps. Taking
``clock_trunk_root_0_net`` as an example, the
resistance of its wire is the same, 3,057 ohm, but its capacitance rose from
21.7 fF to 32.7 fF: 4.3 fF more to ground, where the other nets' wires now
lie under and over it, and 6.7 fF of coupling to 29 nets that cross or run
beside it. The lanes' registers therefore come about 100 ps after the
top's, and the routed top reads:

::

   Startpoint: rslt_data[191] (input port clocked by core_clk)
   Endpoint: g_lane[1].u_lane (rising edge-triggered flip-flop clocked by core_clk)
   Corner: fast
     376.3   clock network delay (propagated)       (the top's reference register)
      18.9   north_port_buffer771/Y (HB2xp67_ASAP7_75t_L)
     318.7 ^ g_lane[1].u_lane/core_clk (rrx_lane)
     149.0   library hold time
     -82.0   slack (VIOLATED)

The same offset costs setup on every path out of a lane: the error stop
from lane 0's ``stat_error`` to ``issue_ready`` reads -123.0 ps and the
lanes' scan outputs up to -63.6 ps.

The balance must therefore be made on the routed parasitics, as the clock
plan intends: either the trunk's capacitance is estimated with the routed
neighbours (here 1.5 times its lone extraction), or the top's trees get
their delay buffers in a correction pass on the routed SPEF. Neither is in
this run.

The routed repair at the top
----------------------------

With the repair enabled at the top for the first time, its first setup
repair stopped in the incremental global route::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The cause is not found yet, so the top's setup keeps ``eco_skip`` with that
reason, and run top-18's repair stage, final database and GDS were made by
hand from its routed database with the skip in place (the same commands
as the Makefile's; the skip changes no earlier stage).

Stage times
-----------

============ ========== ========= ================ ===============
run          clock tree global    detailed route   ECO
                        route     (12 threads)
============ ========== ========= ================ ===============
top-17       808 s      609 s     1,157 s          stopped by hand
top-18       687 s      1,071 s   1,290 s          GRT-0703
============ ========== ========= ================ ===============
