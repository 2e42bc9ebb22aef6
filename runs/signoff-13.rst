Thirteenth sign-off (signoff-13): runs kit-e9 and kit-t2
========================================================

Run kit-e9, the lane's kit-update ECO under the full ban
(``signoff-12.rst``), is finished with the odd SLVT gaps closed and signs
off. The top's kit-update ECO under the full ban runs on top-23 with the
ECO lane's views (run kit-t2). Signoff 1.6d, on the build folder of
``signoff-12.rst``.

ECO stages on content
---------------------

The ECO stages of ``tests/kit_eco.mk`` were rebuilt by file dates; in a new
checkout every committed file is newer than the build folder, so make would
have run every ECO stage again. They now rerun on content, as the frozen
stages do (``flow/stamp.sh``): each stage's stamp hashes the stamp of the
stage before, its scripts and the updated views, and the top's first round
also hashes the stamp of the ECO lane's views. The thread count is pinned
at eight, the count of the record runs.

The stamps of kit-e9's start and three rounds were written once by hand
from the inputs that the rounds had run with, and the outputs' dates set
after them. Those inputs were the committed files of the time but for the
filler list in ``flow/kit_update.tcl``, which the rounds do not read
(``signoff-12.rst``). The updated views written again by ``make
kit-update`` in the new checkout are the same, file for file.

Lane finish: the odd SLVT gaps
------------------------------

The placer fills a gap with fillers of the implant of the cell on its left
(on its right at a row's start). The update bans the one-site SLVT filler,
so a gap of an odd number of sites after an SLVT cell can't be filled
(DPL-0002 in ``signoff-12.rst``). The routed cells can't move, so the ECO's
finish (``flow/kit_finish.tcl``, which runs ``flow/finish.tcl``) closes such
gaps before the fill.

The first way, swapping each deciding SLVT cell for its LVT cell of the
same footprint and pin shapes, took 115 cells (68 BUFx4 hold buffers, 18
BUFx2, 9 BUFx12f and 20 others); some lay on the lane's worst paths
(``_25688_``, ``place9353``, ``wire12449``, ``wire12450`` on the path from
``u_xbar.item_copy[13]`` to ``u_xbar.opnd_data[95]``), and setup at the
finish fell to +2.4 ps at SS against +21.3 ps after round 3.

The way kept puts a one-site LVT filler (FILLERxp5_ASAP7_75t_L) at the left
end of each such gap, so that the placer fills the rest beside it with LVT
and the gap is LVT from end to end, as the frozen fill makes a gap beside
an LVT cell; no cell changes. A one-site gap between two SLVT cells would
so hold a one-site LVT strip, narrower than any LVT cell; there, of the two
cells, the one with more setup slack takes its LVT cell. On the lane:

* 106 one-site LVT fillers placed, 28 SLVT cells swapped (hold and input
  buffers with 75.9 ps of setup slack or more on round 3's extraction);
  the list is in ``reports/final.vt_gaps.txt`` of the build.
* The fill then placed 663,160 fillers and ``check_placement`` passed.
* The finish's own timing on its extraction: setup +16.8 ps at SS (TNS 0);
  SLVT 474 cells (1.2%).

The views (three sessions, 103 to 113 s each) and the GDS followed.

Lane sign-off, run kit-e9
-------------------------

The first ``signoff run signoff/rrx_lane_eco.toml`` failed size, equiv and
gatesim, and passed every other check: its synthesized netlist was the
frozen synthesis, which holds the banned A2O1A1Ixp33_R and O2A1O1Ixp33_R
that the updated Liberty lacks. The ECO configurations now take the RTL
synthesized by the flow's synthesis on the updated Liberty
(``make build/eco/LEVEL/1_synth.v``; ``flow/synth.tcl`` reads FLOW_TRIAL and
FLOW_BUILD as the other stages do). It holds no banned instance (``make
check-banned``'s script: 0 of 28,025 in the lane, 0 of 9,365 at the top),
and the frozen synthesis written by the changed script is the same byte
for byte at both levels.

``signoff run signoff/rrx_lane_eco.toml -j 8 --record`` (1,351 s)::

   SIGNOFF PASS rrx_lane-eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

==================== =========== =========== ==================
figure               kit-e9      lane-22     limit
                     (ECO)       (frozen)
==================== =========== =========== ==================
setup at SS          +21.3 ps    +26.0 ps    0
hold at FF           +8.3 ps     +7.8 ps     0
hold at SS           +25.1 ps    +21.6 ps    0
clock skew           62.2 ps     56.0 ps     100 ps
port skew            34.4 ps     30.2 ps
clock arrival, mean  297.2 ps    288.7 ps    (SS; FF 198.7 and
                                             193.1 ps)
static drop          0.37%       0.35%       0.5%
power (workload)     36.9 mW     36.2 mW     n/a
cell area            4,161.6 um2 4,023.0 um2 n/a
utilization          49.20%      48.51%      n/a
DRC, LVS             pass        pass        n/a
router markers       0           0           0
==================== =========== =========== ==================

Against lane-22 the ECO added 2,096 cells, resized 2,070, moved 1,420 and
rerouted 30,767 nets (the sign-off's frozen figures). Equiv proves the
layout against the synthesis on the updated Liberty, and rtl against the
RTL. ``runs/signoff.csv`` holds the figures under ``rrx_lane-eco``.

Top's kit-update ECO: first try, run kit-t1
-------------------------------------------

``make eco-top`` on top-23 with the ECO lane's views. The round split the
top's 124 nested gates and timed every net on placement estimates, as the
lane's first round had (``flow/kit_eco.tcl`` then). At the top that put the
registers' clock at 1,269 to 1,349 ps at SS (about 700 ps on the frozen
top's extraction), setup at -121.3 ps and hold at -341.2 ps at FF (a
ctrl_clk to core_clk path at 571 against 1,063 ps of clock at FF). The
clock-head correction added 13 delay buffers on ``clock_control`` against
those figures and the hold repair 185 hold buffers and 467 hold cells, so
the run was stopped by hand before its route.

Once the banned cells have given way, every net is now estimated from
placement and the start's extraction is read again for every net that
touches no replaced cell: a copy of the start SPEF without the nets of the
replaced cells, whose couplings from other nets to them are grounded at
the other net's node (``kept_nets_spef``). On a scratch test on the frozen
lane with 200 nested gates removed, the copy read with no unmatched node
and timed as the whole SPEF (setup -8.1 ps, hold +5.7 ps), where placement
estimates alone read -0.3 ps and -12.1 ps.

A make run started to sign off the lane (``make -o
build/eco/rrx_lane/final.odb signoff-eco-lane``) began the lane's first
round again, since that change is an input of the lane's rounds, and was
stopped within two minutes. It overwrote the first round's log of run
kit-e9 (now ``9_eco_1.aborted.log``; its figures are in ``signoff-12.rst``)
and rewrote the round's stamp, so the lane's ECO stamps no longer match its
outputs and make would run its rounds again; the databases were not
touched. The lane's sign-off and the top's runs were started without make
on the lane's ECO stages.

Top's kit-update ECO: run kit-t2
--------------------------------

``make -o build/eco/rrx_lane/abstract.lef -o build/eco/rrx_lane/final.gds
eco-top`` on 8 threads. The frozen top on the updated extraction reads
-31.9 ps of setup at SS (start figures: registers' clock 762.0 ps on
average, 784.5 ps at the latest).

===== ========================================================= ====================
round changes                                                   after the round
===== ========================================================= ====================
1     124 nested gates split; 526 nets of them on placement      setup -45.0 ps (TNS
      estimates, the rest on the start's extraction: setup       -693.4 ps), hold
      -66.8 ps, hold +1.2 ps at the round's start; clock heads   -13.8 ps at FF
      to the lane views' goal (760 ps): 3 delay buffers; slew    (+19.7 ps at TT)
      repair 46 buffers and 2 nets by length; setup repair at
      176 endpoints to +25.0 ps on estimates (91 buffers, 501
      resized, 109 pin swaps); hold: 13 hold buffers and 7 hold
      cells; 869 cells changed; every net globally routed anew
      (499,243 um against 503,783 um at the frozen global
      route) and the wires of 23,205 more signal nets cleared;
      detailed route clean in 7 iterations (4,187 s for the
      round)
2     on round 1's extraction: slew repair 58 buffers; setup     setup -39.4 ps (TNS
      repair at 134 endpoints from -31.3 ps to +25.1 ps on       -809.3 ps), hold
      estimates (23 buffers, 179 resized, 58 pin swaps); hold    +0.9 ps at FF
      repair at 258 endpoints, 62 hold cells; 520 cells
      changed, 1,046 nets cleared; the route stopped once on
      DRT-1231 (``u_issue_queue.entry[271]/SI``, a kept net,
      ``FLW-0059``) and ran again (4,561 s for the round)
3     sizing only: setup repair at 131 endpoints from -39.4 ps   setup -30.9 ps, hold
      to +25.1 ps on estimates (215 resized: 43 up, 172 Vt; 76   +11.6 ps at FF
      pin swaps); hold: 3 hold buffers and 56 hold cells; 359    (+19.7 ps at TT)
      cells changed, 852 nets cleared; route clean in 4
      iterations (2,238 s for the round); no banned instance
===== ========================================================= ====================

In every round the repair reached +25 ps on placement estimates for the
nets that it changed, and the routed extraction read 56 to 70 ps less.
Round 2's worst path runs from ``u_issue_queue.entry[86]`` to
``u_swizzle.distinct[0]``: its launching register's clock comes at
851.3 ps against the capturing one's 745.6 ps (75.6 ps of it given back as
reconvergence pessimism), and a NOR4xp75 drives 15.1 fF at 258 ps of slew
(128.0 ps) on the way.

The finish (``flow/kit_finish.tcl``) placed 458 one-site LVT fillers and
swapped 19 SLVT cells, among them ``place8135`` and ``place11342`` with
14.0 and 14.4 ps of setup slack on round 3's extraction, and filled the top
(1,742,204 fillers). Its timing on its own extraction reads -45.8 ps at SS
(TNS -823.7 ps), on ports into the issue queue: ``issue_bundle[18]`` to
``u_issue_queue.entry[18]`` passes two HB4xp67 hold cells of the routed
repair (126.6 and 126.8 ps at SS), the port buffer and two more hold cells
of the ECO (``hold13078``, ``kit2_hold_2515577``), against a capture clock
of 746.2 ps and an input budget counted from 856.0 ps. The finish picks, of
two SLVT cells around a one-site gap, the one with more slack; both may be
on critical paths, as here.


Own checks of the ECO builds
----------------------------

Run as the steps of ``make own-signoff-checks-eco`` one by one, without
make's stages of the ECO lane (whose stamps are stale, above):

* floorplan checks (``scripts/check_floorplan.tcl``): lane 49.20%
  utilization inside its 47.5% to 50% window, pins, banks, keep-outs and
  5 scan chains; top 82.97%, 2,329 taps, lanes, pins and 3 top chains:
  pass.
* ``make check-banned``: 0 banned instances of 701,940 in the lane's DEF
  and of 1,766,391 in the top's, fillers included: pass.
* scan flush of both ECO netlists (``make scan-flush
  SCAN_OUT=build/scansim/eco``, ECO netlists): 5 chains and 4,596 flops in
  the lane, 43 chains and 37,711 flops across the top, all zero, all one
  and random starts: pass.
* SLVT share: lane 1.32%, top 4.11% against 35%: pass.

Hand-off
--------

The ECO lane's hand-off was written by the commands of ``make
handoff-eco``'s lane target, run by hand for the same reason: 12 files with
their checksums in ``build/handoff/eco/rrx_lane`` (GDS, netlist, SPEF per
corner, LEF, Liberty per corner, SDC per mode, pin order). The ECO top's
hand-off is not written, since the ECO top is not signed off.

Sign-off of the ECO top, run kit-t2
-----------------------------------

``signoff run signoff/rrx_top_eco.toml -j 14 --record`` on run kit-t2's
finish, with the pending rows of run kit-e5 still in place when it started
(their figures were replaced by this run's afterwards):

* pass: lock, size, design, structure, equiv (against the synthesis on the
  updated Liberty), coverage, bench, gatesim, rtl, crossings, frozen
  (ports, pins, pin order, outline), mutants, LVS, power, placement, grid,
  macros, IR, parasitics, corners.
* electrical: ``slew/func/SS`` and ``slew/shift/SS`` fail on one pin,
  ``clock_trunk_root_1/A`` at 323.0 ps against 320 ps, the input of the
  core clock trunk's root buffer. The frozen top's worst pin at SS was
  ``place9630/A`` at 306.1 ps; the six broadcast-net pins of run kit-e5 are
  under the limit. What raised this net's slew was not traced.
* slack: ``setup/func/SS`` fails, -31.6 ps on 34 of 5,857 endpoints
  (465.2 ps in all), worst ``issue_bundle[18]`` into
  ``u_issue_queue.entry[18]``; hold passes in every mode and corner.
* pass after them: DRC (0 markers judged), clocks, exceptions,
  constrained, SDC, routing (0 router markers), levels, goals.

::

   SIGNOFF OPEN rrx_top-eco (not signed off): 28 passed; open: slack,
   electrical; not applicable: antenna, rebuilt, faults, record

OPEN means that every miss is on the pending list; it is not a sign-off.
Its other figures: hold +11.1 ps at FF (+26.2 ps at SS), drop 1.37%,
clock skew 46.4 ps, port skew 27.1 ps, mean core clock arrival 791.6 ps at
SS (689.5 ps on top-23), 303.5 mW, cell area 2,102.1 um2; against top-23
the ECO added 548 cells, resized 1,081, moved 411 and rerouted 17,363 nets.
``runs/signoff.csv`` holds its figures under ``rrx_top-eco``.

Both misses are in ``signoff/pending`` with this run's figures.

Flat timing and clock check of the ECO builds
---------------------------------------------

``make -f tests/own_checks.mk flat-timing clock-check`` with the ECO
settings of ``make own-signoff-checks-eco``, on the two ECO sign-off runs
(668 s and 268 s):

* flat timing fails: setup -26.2 ps at SS in function (368.7 ps in all)
  at ``u_swizzle.distinct[9]``; hold -1.8 ps at FF in both modes (21.0 ps
  in all) at lane 0's ``u_result_buf.g_buffer[1].g_item[2].data[82]``, the
  result buffer through ``rslt_`` as on the frozen build (-2.8 ps there).
  TT passes, and shift passes at SS and TT.
* clock check fails: ``core_clk`` insertion up to 880.5 ps (lane 0's
  ``hold_second[338]``, 754.5 ps on the frozen build) against 595 ps,
  sinks spread over 135.7 ps (744.7 to 880.5 ps) against 100 ps;
  ``ctrl_clk`` up to 767.6 ps against 714 ps.

Not done
--------

* The ECO top's setup at SS and its one slew pin; with them the ECO's
  flat timing and clock window, and the ECO top's hand-off.
* The lane's ECO rounds with the current flow: ``make eco-lane`` runs them
  again (about two hours on 8 threads), and the top's ECO would then run
  again on that lane's views.
* Flat hold through ``rslt_`` and the clock caps on the frozen build.
