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
