Sixth sign-off (signoff-6): runs lane-18, lane-19 and top-18
============================================================

These runs were made in build folders of their own on the working commits,
not by ``make signoff`` from one fresh clone, so they do not yet meet the
record's bar of one clone and one commit. Each gives the command's verdict
at its level (signoff 1.6d, with ``--record``).

Lane, run lane-19
-----------------

Run lane-19 rebuilds the lane from synthesis with two changes over run
lane-18: one more supply strap pair half a pitch east of the pattern's last
(``flow/rrx_lane/floorplan.tcl``), where lane-18's worst drop stood, and
scan port budgets of 549 ps, the top's 469 ps plus its scan and port
buffers. Its routed repair crashed in the second round inside the
resizer's buffer removal (signal 11 in ``Resizer::stitchTrees``), so the
repair now keeps every buffer (``-skip_buffer_removal``), and the stage was
run again.

::

   SIGNOFF PASS rrx_lane

======================= =========== =========== ==========
figure                  lane-18     lane-19     limit
======================= =========== =========== ==========
setup at SS             +24.8 ps    +23.9 ps    0
hold at FF              +8.0 ps     +7.2 ps     0
static drop (VSS)       0.64%       0.33%       0.5%
clock slew              50.2 ps     33.8 ps     60 ps
clock skew              69.4 ps     54.8 ps
cell area               4,015.1 um2 3,963.6 um2
power                   36.2 mW     36.3 mW
======================= =========== =========== ==========

The first run on lane-19 read FAIL only because the drop's pending row
found nothing left to fail; the row was removed and the whole run made
again for the verdict above.

Top, run top-18
---------------

Run top-18 is built on the views of run lane-18 (not lane-19), with the new
trunk, the new grid and the HB2xp67 result port buffers
(``runs/top-clock-trunk.rst``). Its routed repair is skipped, since its
first setup repair stopped on GRT-0703; the skipped stage, the final
database and the GDS were made by hand from the routed database with the
Makefile's commands.

::

   SIGNOFF FAIL rrx_top (not signed off): 24 passed; failed: electrical,
   levels; open: ir, slack, clocks; not applicable: frozen, antenna,
   rebuilt, faults, record

Electrical failed because its port buffer row found nothing left to fail:
every operand, result and scan port now meets a buffer. Levels failed on
the lane's FAIL of run lane-18. The drop check stopped on bump points that
lay on no M9 wire: the committed ``signoff/rrx_top.power.toml`` still held
the former grid's points, since the check was started without make, which
regenerates the file. With the file made again from run top-18's
floorplan, ``signoff run --only ir`` reads:

::

   pass drop/VDD 0.981 % (at most 2.5), 6.87 mV at g_lane[0].u_lane (56.748, 123.6)
   pass drop/VSS 1.6391 % (at most 2.5), 11.5 mV at g_lane[0].u_lane (56.556, 123.6)

The whole top run was not repeated with the pending rows brought up to
date, so its verdict with them (OPEN, every miss listed) is not on record.

=========================== =========================== =================
figure                      run top-18                  limit
=========================== =========================== =================
setup at SS                 -123.0 ps (error stop)      0
output setup at SS          -64.1 ps (lane scan outputs) 0
hold at FF                  -80.7 ps (``rslt_`` inputs)  0
port skew at SS             62.9 ps (lane 7's reset)    46.9 ps
slew at SS                  27 pins, worst 449.6 ps     320 ps
static drop                 VDD 0.98%, VSS 1.64%        2.5%
routing, DRC, LVS           pass                        pass
power                       297.4 mW
=========================== =========================== =================

Own checks
----------

``make own-checks`` on runs lane-18 and top-18:

::

   func slow: FAIL   worst setup -133.8 ps at u_issue_queue.ready$_DFF_PN0_/D
   func fast: FAIL   worst hold  -48.4 ps at issue_ready
   FAIL core_clk insertion 745.1 ps at g_lane[3].u_lane/hold_second[27]$_DFF_P_/CLK, limit 595 ps
   FAIL core_clk sinks spread over 137.8 ps (607.2 to 745.1), window 100 ps
   SLVT share 1.43% of rrx_lane, 3.60% of rrx_top, limit 35%: passed

Against run top-15 the clock sinks went from 659.8 to 961.3 ps to 607.2 to
745.1 ps, and the flat setup from -504.8 ps to -133.8 ps.

``make scan-flush xcheck`` on the netlists of runs lane-19 and top-18 (the
top's netlist with lane-19's linked into its lanes; the lane's ports and
chains are the same as lane-18's):

::

   top, start all zero: SCAN FLUSH PASS: 43 chains
   top, start all one: SCAN FLUSH PASS: 43 chains
   top, start random, seed 1: SCAN FLUSH PASS: 43 chains
   XCHECK PASS: every control output known at 309 core edges

The kit update's margin on run lane-18 (``make kit-margin``, the flow's
final timing, which reads the setup 17 ps lower than sign-off):

::

   rrx_lane at SS: setup 7.9 -> -23.0 ps, latest clock 346.8 -> 360.6 ps, mean 317.8 -> 329.4 ps
