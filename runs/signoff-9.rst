Ninth sign-off (signoff-9): runs lane-21 and top-22
===================================================

The build folder of the runs before was gone, so both levels were made
again by make from an empty build folder, on the flow of commits
``e40ec59`` to ``8724b4a``, with the locked limits beside the project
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
4,024.6 um2; the frozen check (pins, pin order, outline against lane-21's
final database) passes. ``runs/signoff.csv`` holds these under
``rrx_lane-eco``.
