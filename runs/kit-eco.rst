Kit update ECO on the lane (runs kit-eco-1 and kit-eco-2)
==========================================================

The kit update ECO (``flow/kit_eco.tcl``) ran on the frozen routed lane of
commit ``2fc7c98``, whose build folder was copied whole into the ECO's
worktree. Its stamps matched the inputs there, so make took the frozen lane
as built and only read it. The ECO build went to ``build/eco/rrx_lane`` with
``make eco-lane`` on four threads, detailed routing included
(``ECO_THREADS=4``; the lane's own stages keep eight). The top's ECO was not
run.

What the ECO does
-----------------

The frozen layout is first extracted with the updated rules in a session of
its own. Each round then reads its start with the updated Liberty and layer
RC, removes the fill and replaces every banned instance. A cell that is
banned only as SLVT below x1 becomes the LVT cell of the same name, which has
the same footprint. An AOI or OAI gate becomes its AND-OR or OR-AND twin and
an INVx1 of its Vt beside it. The twin has the same input groups, each at
least as wide, and the extra pin of a widened group takes the net of that
group's last pin. For the 26 banned AOI and OAI families this rule gives a
twin in the kit, and a truth-table comparison of the kit's Liberty functions,
run by hand, showed each twin and inverter equal to its gate. Slew, setup and hold are
then repaired as in the routing stage's repair, the unchanged cells are
locked around legalisation, the changed nets lose their wires, and the
router runs incrementally with the DRT-1231 retry. A round stops on a router
marker, on a moved pin, macro or outline, and on a banned instance left. The
second round starts from the first one's database and extraction.
``flow/finish.tcl`` then fills and extracts the last round with the updated
rules, and ``flow/abstract.tcl`` writes the lane's views, both unchanged and
pointed at the updated kit by ``flow/kit_update.tcl``.

The frozen lane holds no banned instance, since the flow has kept the banned
cells out through ``dont_use`` from the start. The replacement was therefore
tried by hand on a copy of the lane's placed database with 16 banned
instances planted in it (AOI22, AOI311, AOI321, AOI333, OAI211, OAI22, OAI31,
OAI311, OAI32, OAI321 in all three Vts, and one INVxp33 SLVT). All 16 were
replaced, and every twin's pins were on the nets that the rule gives::

   [INFO FLW-0084] 1 banned cells swapped for another Vt, 15 replaced by a twin and an inverter
   test_gate_6 AO331x1_ASAP7_75t_R {A1 _00101_} {A2 _00102_} {A3 _00103_} {B1 _00104_} {B2 _00104_} {B3 _00104_} {C _00105_} {Y kit_twin_12}

Two faults came up on the way:

- ``swapMaster`` on a cell that the updated Liberty lacks crashes the timer
  (signal 11 in ``sta::equivCellsArcs``). Each banned instance is therefore
  destroyed and made again under its own name.
- Fill removed after the SPEF was read left the estimator in a state that
  ``repair_design`` refused (``[ERROR EST-0104] inconsistent parasitics
  state``). The fill now comes out first.

Results
-------

Run kit-eco-1 was one round. Its repair reached +0.2 ps on placement
estimates for the nets that it changed, but the routed extraction read
-79.1 ps, and 18 pins were over the 320 ps slew limit. Run kit-eco-2 is the
committed flow with two rounds, whose first round repeats kit-eco-1 figure
for figure. Its second round resized 68 cells and added 2 hold buffers on
the first round's extraction. Figures are the stages' own, at SS for setup
and slew and at FF for hold.

============================= ========== =========== =========== ===========
figure                        frozen     frozen,     round 1     round 2
                                         updated
                                         extraction
============================= ========== =========== =========== ===========
setup WNS                     -16.1 ps   -68.2 ps    -79.1 ps    -27.2 ps
setup TNS                     -28.0 ps   -716.8 ps   -1,146.9 ps -37.6 ps
hold WNS at FF                +5.9 ps    +3.0 ps     +4.9 ps     +8.1 ps
hold WNS at TT                +9.3 ps                +13.2 ps    +13.2 ps
pins over 320 ps slew         0          4           18          19
router markers                0                      0           0
banned instances              0          0           0           0
cells                         36,596     36,596      36,639      36,641
utilization                   47.41%     47.41%      47.44%      47.44%
latest register clock         348.8 ps   362.5 ps    362.6 ps    362.7 ps
============================= ========== =========== =========== ===========

The update alone costs the frozen lane 52 ps of setup and 13.7 ps at the
latest register clock pin (11.5 ps on the mean), within the 55 ps kept under
the insertion cap. Round 1 took 1,082 s and round 2 1,217 s, each mostly
detailed routing (markers 1,273, 26, 8, 1, 1, 0 and 712, 8, 9, 0 by
iteration), with a peak of 15.8 GB. Finish and the three views took 4 min.

``make check-banned BANNED_NETLISTS="build/eco/rrx_lane/final.v
build/rrx_lane/final.v"`` passes::

   ok   build/eco/rrx_lane/final.v: 0 banned instances of 33901, 0 banned cells
   ok   build/rrx_lane/final.v: 0 banned instances of 33856, 0 banned cells

``signoff run signoff/rrx_lane_eco.toml --only frozen`` passes on the ECO
build (logic, ports, pins, pin order and outline, 105 s): 45 cells added, 84
resized, 4 moved and 284 nets rerouted against the frozen lane.
``signoff validate`` passes on both ECO configurations. The hand-off of the
frozen and ECO lanes (``make handoff-frozen``, ``make handoff-eco``, lane
part only) wrote ten files each. Their pin order files are equal, and their
SDC files differ only in the register that each port budget refers to.

Cause of what is left
---------------------

Every slew miss and the worst setup path sit on one net. Round 1's
``repair_design`` put ``load_slew15362`` (BUFx24) on the fanout of
``u_xbar.item_copy[2]``, and its net ``net15357`` reaches 60 loads over
19 x 38 um from the top edge of that box (driver at 23.7, 138.8 um). On
placement estimates it met the limit. Routed, its far pins see 337 ps after
round 1 and 343 ps after round 2, and the path through it to
``u_xbar.opnd_data[31]`` misses setup by 27.2 ps::

   60   51.2   19.3   44.6  554.6 v load_slew15362/Y (BUFx24_ASAP7_75t_R)
    1    0.4   76.1  144.7  699.3 ^ _43282_/Y (AOI21xp33_ASAP7_75t_L)

The buffer drives its pin with a 19 ps edge, so the slew is the wire's. In
round 2, ``repair_design`` found one slew violation on the extracted net and
did not split the loads. A round in which ``repair_design`` splits such a
net (a fanout cap or a maximum wire length) is the next step. It was not
run, because two other detailed routes held 25 GB of the machine then.

Run kit-eco-3 on the frozen lane of run lane-19
-----------------------------------------------

Run kit-eco-3 is ``make eco-lane ECO_THREADS=4`` on run lane-19's routed
lane, rebuilt in the same build folder by the flow of commit 340b929 (the
repair stage and this ECO now share ``flow/eco_round.tcl``; the lane's own
repair gave run lane-19's figures again, and its sign-off read SIGNOFF PASS
with the same setup, hold and area). Figures are the stages' own, at SS for
setup and at FF for hold:

============================= =========== =========== ===========
figure                        frozen,     round 1     round 2
                              updated
                              extraction
============================= =========== =========== ===========
setup WNS                     -17.6 ps    -12.6 ps    +0.2 ps
setup TNS                     -116.8 ps   -20.3 ps    0.0
hold WNS at FF                +6.0 ps     +8.6 ps     +8.6 ps
cells                         36,526      36,535      36,535
latest register clock         354.5 ps    354.5 ps    354.5 ps
mean register clock           317.7 ps    317.7 ps    317.7 ps
============================= =========== =========== ===========

The frozen lane's own repair read +23.9 ps (sign-off +23.9 ps), so the
update alone costs it 41.5 ps of setup, and 12.9 ps at the latest register
(341.6 to 354.5 ps) and 10.4 ps on the mean (307.3 to 317.7 ps), with the
port driver of the constraints. Round 1 found 4 slew violations, inserted 4
buffers and 5 hold buffers and resized 19 cells; round 2 swapped the Vt of 2
cells. Each round's detailed routing ended with no marker (1,105 s and
1,122 s a round on four threads). The lane holds no banned instance before
or after (``9_eco.banned.txt``: 0, 0, 0, 0).

``signoff run signoff/rrx_lane_eco.toml`` on the ECO lane: every check
passes (setup +0.158 ps at SS, hold +8.6 ps at FF, cell area 3,964.7 um2,
36.7 mW); the run read FAIL only because the two pending rows of run
kit-eco-2 found nothing left to fail, and they were removed. The slew of
kit-eco-2 does not come back on this lane: round 1's slew buffers went on
four short nets. The setup margin is a fraction of a picosecond, since the
ECO repairs setup with no margin (``flow/kit_eco.tcl``).

The top's ECO on run top-19 (run kit-eco-top-1)
-----------------------------------------------

The top's kit-update ECO ran on run top-19's frozen top, with the ECO lane
of run kit-eco-3 under it, in a worktree at commit c275038 (the flow of
run top-19) whose build folder held run top-19's final database and the
lane's builds; make ran the ECO's stages there with the frozen databases
marked as made (``make -o``), on six threads. Figures are the stages' own:

============================= =========== =========== ===========
figure                        frozen,     round 1     round 2
                              updated
                              extraction
============================= =========== =========== ===========
setup WNS at SS               -131.0 ps   -87.4 ps    -76.5 ps
hold WNS at FF                -39.1 ps    -43.1 ps    -43.1 ps
top flops (min to max)        670.5 to    681.0 to    680.8 to
                              713.6 ps    723.2 ps    723.1 ps
============================= =========== =========== ===========

The frozen top of run top-19 reads -68.7 ps of setup and its flops 640.5
to 681.0 ps, so the update costs it about 60 ps of setup and moves its
clock about 30 ps later, most of it on the trunk's M6 and M7 wires. No
banned instance is in the top before or after, and each round's detailed
routing ended with no marker (1,694 s for round 1).

``signoff run signoff/rrx_top_eco.toml`` on it: frozen (pins, pin order,
outline) passes, as do routing, LVS, clocks and every check before timing;
it fails slack (setup -76.5 ps on lane 0's error stop, hold -33.1 ps at FF
on the result ports, output setup -0.7 ps at ``scan_out[22]``) and
electrical (6 slew pins at SS, worst 392.1 ps), the misses of the frozen
top made larger by the update. Power and IR stopped with an error because
the worktree's build folder had no sign-off report of the ECO lane (a
fault of that folder, not of the command); they were not run again. This
ECO build is not signed off, and the ECO of run top-20's top was not run.

Open
----

- The top's ECO build (on run top-19) misses setup, hold, output setup and
  slew, and its power and IR checks were not run to the end.
- Run kit-eco-2's slew and setup misses were on lane-16's layout; on
  lane-19 (run kit-eco-3) they did not recur, and the ECO's repair did not
  change (no fanout cap or wire length limit was added).
- Under the full ban both levels hold banned instances (1,880 nested
  gates in the lane, 124 at the top of run top-23). Their split in the lane
  is run kit-e9 (``signoff-12.rst``), whose first round routes every net
  anew; with its odd SLVT gaps closed at the finish it reads SIGNOFF PASS at
  ``rrx_lane-eco`` (setup +21.3 ps, hold +8.3 ps; ``signoff-13.rst``). The
  top's split is run kit-t2 (``signoff-13.rst``), closed in setup and slew
  by the closing stages in run kit-t3 (``signoff-14.rst``).
- The frozen table keeps ports, pins, pin order and outline. The item
  logic is left out: on kit-e9's first-round database it counted 4,069
  changes, the split gates and every register and SRAM input behind one,
  which it cannot allow (``signoff-12.rst``). The function rests on equiv.
