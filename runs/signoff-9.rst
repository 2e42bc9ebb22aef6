Ninth sign-off (signoff-9): runs lane-21 and top-22
===================================================

The build folder of the runs before was gone, so both levels were made
again by make from an empty build folder, on the flow of commits
``e40ec59`` to ``8724b4a`` (lane-21 and kit-e6; the top's repair script
changed between top-22's tries, up to ``8d04f82``), with the locked limits
beside the project
(``PASS lock``). These runs were made target by target in one build folder
(``build/rrx_lane/8_route.odb``, then ``build/rrx_lane/final.gds`` and
``build/rrx_lane/abstract.lef``, then ``signoff-lane``, ``eco-lane`` and
``build/rrx_top/final.gds`` side by side); this is not the record of one
``make signoff`` from a fresh clone.

What changed against runs lane-20 and top-21:

- The lane's outline is 669 rows (180.63 um of core height) rather than
  684, since the routed lane of run lane-20 used 47.17% of its core, under
  the floorplan check's 47.5% to 50% window; the lane's routing runs on 14
  threads rather than 8.
- The routed repair (``flow/eco.tcl``, ``flow/eco_round.tcl``): a round
  whose slew repair stops on RSZ-0074 before any change goes on with its
  timing repairs (run top-21's fourth round had stopped there); port
  buffers step back down the hold ladder where the routed setup misses, if
  4 ps of hold stay, and the hold steps keep 10 ps of setup rather than
  5 ps.
- The top's own repair steps (``flow/rrx_top/eco.tcl``): the nets whose
  loads stay over the slew repair's margined limit are repaired by length,
  and endpoints under 2 ps of hold get a hold cell on their hold path
  where the setup has room. The lane has none of these steps, so its
  repair ran them as no-ops (FLW-0093 and FLW-0089 count zero buffers).

Stage times
-----------

========= ==================================================================
level     stage times (s)
========= ==================================================================
lane-21   synthesis 27, scan 10, floorplan 48, global place 116, place 56,
          clock tree 278, global route 93, detailed route 1,340 (14
          threads), routed repair 1,300 (two rounds), finish 39, views 47,
          46 and 48
kit-e6    ECO round 1 1,457, round 2 1,717, round 3 1,646 (4 threads),
          finish 51, views 73, 67 and 71
top-22    synthesis 12, scan 5, floorplan 115, global place 50, place 118,
          clock tree 785, global route 719, detailed route 1,478 (12
          threads); routed repair: see below
========= ==================================================================

Lane, run lane-21
-----------------

Stage figures (setup at SS, hold at FF, cell area with taps)::

   placed          setup +11.1 ps, TNS 0.0, cell area 3,694.8 um2
   clock tree      setup +1.4 ps, hold +8.9 ps, 4,079.3 um2
   global route    setup -17.0 ps, TNS -537.6 ps, hold +7.5 ps, no overflow
   detailed route  0 markers; on the routed SPEF setup -18.2 ps, TNS
                   -103.9 ps, hold -5.1 ps
   routed repair   round 1: 84 cells resized, 2 buffers, 8 hold buffers and
                   1 hold cell, 93 cells changed, 203 nets rerouted, no
                   marker; round 2: 34 resized; setup +26.3 ps, hold +7.8 ps,
                   4,101.2 um2

The clock tree at the routed repair (SS, from the lane's clock pin): flops
289.9 to 344.4 ps (mean 310.6 ps), clock gates 127.2 to 198.6 ps, banks
236.9 to 264.3 ps; the view's registers' mean is 278.9 ps.

``make signoff-lane`` (signoff 1.6d, ``-j 8``, ``--record``, 758 s)::

   SIGNOFF PASS rrx_lane: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

====================== =========== =========== ==========
figure                 lane-21     lane-20     limit
====================== =========== =========== ==========
setup at SS            +26.0 ps    +23.9 ps    0
hold at FF             +7.8 ps     +7.2 ps     0
static drop            0.35%       0.33%       0.5%
clock arrival, mean    288.7 ps    285.5 ps    (SS)
clock skew             56.0 ps     54.8 ps
clock slew             36.5 ps     33.8 ps     60 ps
port skew              30.2 ps     28.6 ps
cell area              4,023.0 um2 3,963.6 um2
core area              20,034.8    20,484 um2
die area               20,350.8    20,804.4    19,800 to 21,000 um2
power                  36.2 mW     36.3 mW
====================== =========== =========== ==========

The registers' mean clock arrival is 228.1 ps at TT and 193.1 ps at FF.
The project's floorplan check on the final database::

   ok   utilization 48.51% (window 47.5% to 50.0%)

and every other item of it passes (taps, layers, 892 pins on their edges,
bank orientation, channels of 22.018 um, keep-outs, five chains of 916 to
920 flops). ``runs/signoff.csv`` holds lane-21's figures under
``rrx_lane``.

Kit-update ECO of the lane, run kit-e6
--------------------------------------

``make eco-lane ECO_THREADS=4`` on run lane-21's final database, beside the
top's stages. The frozen lane has no instance of a banned cell
(``reports/9_eco_1.banned.txt``: 0 before, 0 swapped, 0 split, 0 after),
so the ECO is the repair under the updated views and extraction. On the
updated views the frozen lane reads setup -15.6 ps at SS (+26.3 ps on the
frozen views), registers' clock arrival 321.3 ps on the mean and 357.5 ps
at the latest (``start.txt``; the frozen lane's flops read 310.6 ps and
344.4 ps in its repair stage).

=========== ============================================================
round       figures (the flow's own timing on that round's extraction)
=========== ============================================================
1 (1,457 s) setup +10.2 ps, hold +8.1 ps
2 (1,717 s) setup +24.0 ps, hold +8.1 ps
3 (1,646 s) setup +23.6 ps, hold +8.2 ps
=========== ============================================================

``make signoff-eco-lane`` (``-j 8``, ``--record``, 960 s)::

   SIGNOFF PASS rrx_lane-eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

Setup +23.2 ps at SS, hold +8.2 ps at FF, static drop 0.38%, registers'
mean clock arrival 299.3 ps at SS (236.8 ps TT, 201.0 ps FF), clock skew
64.3 ps, port skew 36.3 ps, clock slew 38.9 ps, power 36.7 mW, cell area
4,024.6 um2; the frozen check (logic, ports, pins, pin order and outline against lane-21's
final database) passes. ``runs/signoff.csv`` holds these under
``rrx_lane-eco``.

Top, run top-22
---------------

The top's floorplan follows the lane: eight lanes of 111.996 x 181.71 um
with 5 um channels, the 30 um strip and the north rows give a core of
931.014 x 213.570 um and a die of 932.094 x 214.65 um (200,079 um2; goal
207,000 um2 at most). Stage figures (setup at SS, hold at FF)::

   placed          setup +2.2 ps, TNS 0.0, cell area 1,726.3 um2
   clock tree      setup +2.2 ps, hold +8.5 ps, 1,884.3 um2; core_clk
                   flops 609.3 to 642.3 ps, ctrl_clk flops 620.0 to
                   620.6 ps (placement estimates)
   global route    setup -35.0 ps, TNS -175.9 ps, hold +8.9 ps, no
                   overflow, 2,057.9 um2
   detailed route  0 markers after 6 iterations; on the routed SPEF setup
                   -66.5 ps, TNS -1,191.8 ps, hold -44.5 ps

Routed repair
~~~~~~~~~~~~~

The first round's repairs (56 slew nets with a buffer each, 28 setup
buffers, 245 cells resized, 66 pin swaps, one hold buffer) change about 360
cells in the strip's middle, where the issue queue, the swizzle checker and
the scheduler stand, and clear the wires of about 900 nets. Its incremental
route stopped once on DRT-1231 (``u_scheduler.table_reg[5]``'s SE pin, whose
net kept its wires; the stage cleared them and routed again) and then left
markers that its last iterations did not change:

=========== ================================================= =========
try         round 1                                           markers
=========== ================================================= =========
1           also 98 repeaters from the length repair on the   288
            49 nets that the slew repair had rebuffered, and
            18 hold cells on hold paths
2           the length repair limited to nets that the slew   244
            repair left unchanged (none), hold cells on hold
            paths from round 2 on
3           as try 2, and then the wires of the 229 nets that 244, then
            the markers name cleared and the route made again 244
4           as try 3, with a free site kept beside each of    245, then
            the 360 cells that the round added or changed     245
            when they are legalised
=========== ================================================= =========

Every try stopped once on DRT-1231 at the start of the route's third
iteration (``u_scheduler.table_reg[5]``'s SE pin, whose net kept its
wires); the stage cleared that net's wires and routed again from the first
iteration. Whether that restart leaves the markers is not known: top-21's
record does not say whether its first round met DRT-1231.

The markers lie in the strip's middle (x 420 to 520 um, y 0 to 30 um): M2
and M3 shorts and end-of-line spacing between signal nets of the queue's
and the scheduler's logic (233 nets on try 2), and 43 of try 1's against
the supply wires on M3, M4 and M6; the same count stood through the last
five iterations. Run top-21 had routed its first round, with 471 cells changed,
without a marker on the same flow. Neither the length repair nor the hold
cells, a second route of every net that a marker names (FLW-0099) or room
beside the changed cells (FLW-0100, ``flow/rrx_top/eco.tcl``) changed the
count, so the markers come from something that the four tries share: the
round's resizing in the strip's middle, or the route's restart after
DRT-1231. The cause is not found. The stage now writes the database with
the markers (``reports/9_eco.drc.odb``) before it stops, for a look at
them in the layout, which was not made in this session.

Run top-22 therefore has no final database, no sign-off, no own checks and
no kit-update ECO, and the top's last sign-off stays that of run top-21
(``runs/signoff-8.rst``) with its pending rows. The flow's three mends for
top-21's misses (the step back down the hold ladder, hold cells on hold
paths, the repair by length) have not run past a first round.
