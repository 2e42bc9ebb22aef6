The lane's views and the edges at its inputs
============================================

Signoff-4 left the project's flat timing 434.8 ps worse than the top's own
timing at SS (setup -504.8 ps against -70.0 ps). This record traces the gap
to the lane's timing views, and gives a change to the view stage (commit
``c0fbf87``) and a change to the top's grid (commit ``c850dc9``) that were
tried in one rebuild of the top. The rebuild stopped in global routing, on
the router and not on the design, and both changes were taken back
(commits ``8893ef0`` and ``7d52bad``) before the sign-off record of
``runs/signoff-5.rst`` was made. Tries on the routing stage then found the
router's fault, and with the top's timing repair kept from removing
buffers, a trial rebuild (run top-16) routed clean. The three changes are
back in the flow from commit ``9345eed``, after the record; no whole
sign-off run has been made on them yet.

The path
--------

The flat timing's worst setup path at SS (``build/owncheck/flat/func-slow``,
run top-14) runs from the scheduler's ``bcast_rd_en[9]`` register through
one inverter to lane 7's ``command_read_enable[9]`` register::

    27.2   915.5 v _08289_/Y (CKINVDCx10_ASAP7_75t_SL)       fanout 7, 136.0 fF
  1216.4  2131.9 v g_lane[7].u_lane/hold12760/Y (HB4xp67_ASAP7_75t_R)
    ...
  -504.8         slack (VIOLATED)

The inverter drives the bit to all eight lanes over one unbuffered net. The
same path in an OpenROAD session on the sign-off's own SS inputs of run
top-14 (its database, SPEF, libraries and SDC) reads::

  1751.5  583.2  1498.7 v g_lane[7].u_lane/bcast_rd_en[9] (rrx_lane)
                   86.3   library setup time
                   57.9   slack (MET)

So the top sees the wire's 583 ps but times the lane's input as if its edge
were sharp: the view's setup and hold checks were scalars written with no
input transition, and its inputs carried no slew limit, so neither the
top's repair nor the sign-off's slew check counted the 1.75 ns edge. In the
same session, of the lane pins of run top-14 other than the clocks, 2,820
saw more than 50 ps, 2,056 more than 320 ps, 1,460 more than 600 ps and 299
more than 1 ns, all of them broadcast inputs (``bcast_lit``,
``bcast_rd_addr``, ``bcast_sel``, ``bcast_waddr`` and the rest); the
``rslt_`` inputs, wired straight from the top's ports, stayed under 80 ps.
Sign-off's slew check of that run counted 27 pins, none of them a lane's.

How much the edge costs
-----------------------

The view stage, run on the routed lane of run lane-12 with an input
transition on every input but the clock, gave these changes to the setup
checks of the slow view against a sharp edge (hold moved by the same amounts
the other way):

========== =============================== ===============
input edge ``bcast_*``, ``rslt_data``       ``rslt_valid``
========== =============================== ===============
150 ps     +55.6 to +55.8 ps               +30.5 ps
250 ps     +82.6 to +83.1 ps               +41.9 ps
========== =============================== ===============

The uniform step follows from the lane's port buffers, the first cell
behind every input.

The view change (taken back)
----------------------------

``flow/abstract.tcl`` now writes each corner's view at input edges of 0, 40,
80, 160 and 320 ps in one session, checks that the five files differ only in
their scalar checks, and merges them: every setup and hold check becomes a
table over ``constrained_pin_transition``, and every data input takes
``max_transition : 320``, the cells' own limit and the table's last point.
The clock and supply pins keep no limit. The stage stops when the views
differ anywhere else or when the count of limited pins does not match the
lane's data inputs. The lane's setup figure for ``bcast_rd_en[9]`` at SS
reads -113.9 ps at a sharp edge and -13.0 ps at 320 ps (rising data).

At the top's placement, with these views, the repair found 149 slew
violations and put 323 buffers on them, where run top-14 found 19 and put
68; setup at placement went from -3.3 ps to +3.7 ps and the utilization
from 83.45% to 83.50%. The first trial put ``set_max_transition 320`` in the
top's SDC instead, which gave 167 nets and 359 buffers at placement but
left the views' checks sharp; it was not kept.

The grid change (taken back)
----------------------------

The top's M8 pairs started 2.0 um up the core, so that the last VDD strap
that fitted under the core's north edge (224.64 um) stood at 204.14 to
205.74 um, 17.8 um short of the lanes' north edge (223.548 um), and the drop
with the lanes' current spread along their straps was worst there (VDD
3.25%, ``make ir-spread`` on run top-14). At 0.8 um, the straps of the
floorplan of the rebuild stand at 2.94 + 20k um (VDD) and 0.54 + 20k um
(VSS), and the eleventh VDD strap, 222.94 to 224.54 um, crosses the lanes'
strap ends. The M9 straps and the bump sources are unchanged.

Routing the rebuild
-------------------

The rebuild of the top on these views (a clean build of commit ``c850dc9``
in a fresh clone, its clock tree in 726 s) stopped in the routing stage.
Its design repair found 615 slew violations on global-route parasitics
and put 1,115 buffers on them, and the timing repair's first move stopped
the incremental router::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (301, 46) usage=65535 limit=3400

A usage of 65535 is an unsigned underflow in the router's bookkeeping, not
congestion. Three more tries ran on a copy of that clock-stage database,
each a change to the top's routing hook only:

======= ================================================ ==============================
try     change                                           result
======= ================================================ ==============================
r1      the whole design routed again between the design GRT-0228 at GCell 62, 31, at
        repair and the timing repair                     the timing repair's first move
r2      as r1, the design repair's cells legalized first GRT-0228 at GCell 24, 44, at
        (none stood over a lane)                         the first move
r3      as r2, the timing repair on placement            signal 11 in
        parasitics                                       ``GlobalRouter::removeNet``,
                                                         from ``UnbufferMove``
r4      the stage as it was, with the timing repair's    clean, 692 s
        buffer removal left out
        (``-skip_buffer_removal`` on its setup and hold
        calls)
r5      as r4 on the setup repair only, through the      clean, 816 s, the figures of r4
        top's setup (``route_setup_repair_args``)
======= ================================================ ==============================

Try r3's stack trace names the move: the timing repair's first step removes
a buffer, which merges two nets, and the router's record of the removed
net is what breaks. With removals left out (r4 and r5), the timing repair took
setup at global route from -105.6 ps to -33.6 ps (677 cells resized, 78
buffers), hold repair put in 12 buffers, both global routes ended without
overflow (6.83% of all resources), and the stage's final report read setup
-112.4 ps (TNS -1,361 ps) and hold -44.4 ps, against -149.4 ps (TNS -9,317
ps) and -37.6 ps for top-14.

Run top-16
----------

Run top-16 is that trial: the clock-stage database of the stopped rebuild
(``c850dc9``), the routing stage of r5, detailed routing on four threads
(the flow pins twelve, so a ``make`` build routes it anew), the repair
stage skipped as in the flow, the finish stage and GDS, then a partial
``signoff run --only slack,electrical,clocks,routing,lvs,ir``, the
project's flat timing on its parasitics and those of lane-13, a whole
``signoff run --record`` on twelve jobs (signoff 1.6d, the locked limits
beside the build, lane-13's sign-off output as the lane's) and the
project's clock check and ``make ir-spread`` on that run's outputs.

Detailed routing took 2,084 s and ended with no marker (6,837, 1,688,
1,314, then down to 2, 2 and 0). The whole sign-off run reads::

   SIGNOFF OPEN rrx_top (not signed off): 24 passed; open: ir, slack,
   clocks, electrical, levels; not applicable: frozen, antenna, rebuilt,
   faults, record

Each of its misses matched a row of the pending list of the record, and
DRC (433 windows, 3,466 s), LVS and routing passed with the new M8 straps.
The clock check reads core_clk 642.6 to 945.2 ps (window 302.6 ps) and
ctrl_clk up to 784.6 ps, against 659.8 to 961.3 ps and 779.5 ps for
top-15.

======================== ============================== ================================
figure                   top-15 (sharp views, record)   top-16 (slew tables and limits)
======================== ============================== ================================
setup at SS, sign-off    -70.0 ps on 94 endpoints       -81.0 ps on 111 endpoints
                                                        (``issue_queue`` entry to lane
                                                        0's ``bcast_lit[62]``)
setup at SS, flat        -504.8 ps                      -101.0 ps (lane 0's
                                                        ``command_literal[62]``)
setup at TT / FF, flat   -272.1 / -97.7 ps              +96.8 / +161.1 ps
output setup at SS       -50.1 ps on 14                 -27.8 ps on 7
hold SS / TT / FF        -80.6 / -118.1 / -135.9 ps     -55.8 / -96.6 / -116.5 ps
hold SS / TT / FF, flat  -50.3 / -72.9 / -87.8 ps       -37.5 / -69.7 / -85.4 ps
slew pins over 320 ps    27 at SS, no lane pin counted  19 at SS (worst 413.8 ps at lane
                                                        0's ``bcast_rd_en[5]``), 3 at
                                                        TT, 1 at FF
port skew at SS          128.9 ps                       111.1 ps
static drop, sign-off    VDD 5.77%, VSS 8.92%           VDD 6.85%, VSS 9.28%
drop, ``ir-spread``      VDD 3.25%, VSS 2.28%           VDD 1.83%, VSS 2.09%
routing, LVS             pass                           pass
======================== ============================== ================================

The top's own timing and the flat timing now differ by 20 ps at SS, where
they differed by 434.8 ps. With the lanes' current spread along their
straps (``make ir-spread``), both rails are now within the top's 2.5%: the
worst VDD point moved from the north end of lane 0's straps, which the new
M8 strap reaches, to their south end (y = 32.3 um), and the worst VSS point
stayed on lane 0's straps. The sign-off check's own figure, taken at each
lane's own node, rose to 6.85% and 9.28%, so its pending row stays. A first
partial run (``--only`` without the power check) had read 0.63% and 0.76%:
it gave every lane a power of 0.0 W (5.65 mW in all against 295 mW), so
that figure is void; the drop figures in this table come from the whole
run. The slew check counts the lanes' inputs, and
its 19 misses at SS are broadcast inputs of lanes 0 and 7, at the two ends
of the nets, which the routed wires load more than the global routes on
which the repair met the limit.
