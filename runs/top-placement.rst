Top: floorplan and placement on the lane abstract
=================================================

The top is placed on the abstract of the placed lane (LEF with its pins and
obstructions, Liberty timing models written one corner per session, clocks
ideal). Figures that rest on the abstract are estimates.

Outline
-------

The eight lanes (die 111.996 x 192.78 um each) stand in lane order along the
north edge, unflipped, on the 48 nm pitch of M4 and M5, with 5 um channels.
Rows are cut around each lane by the width of a channel, so the channels
hold no cells, and hard blockages keep global placement out of them.

============================== ========================================
dimension                      derivation
============================== ========================================
core width 931.014 um          8 x 111.996 + 7 x 5.0, in whole sites
core height 214.110 um         20 strip + 192.78 lane + 1.08 north gap,
                               in whole rows (793)
die 932.094 x 215.190 um       0.54 um margin on every side
============================== ========================================

The strip holds three fences: the control registers and their reset
synchronizer at the west end, the queue and swizzle stages in the middle
under the issue pins, and the core reset synchronizer at the west end of the
issue block, beside ``issue_ready`` and ``issue_valid``. The operand and
result pins of lane n stand on M7 straight above the lane pins that they
connect to. The supply is an M8 and M9 mesh (1.6 um straps, 20 um pitch)
with via stacks down to the lanes' M5 straps and the strip's M5 straps and
rails.

What the tool said
------------------

Run top-7 placed with the core reset synchronizer in the middle fence::

  Startpoint: u_core_reset_sync.release_stage[1]$_DFF_PN0_
  Endpoint: issue_ready (output port clocked by core_clk)
    68.5   68.5 v u_core_reset_sync.release_stage[1]$_DFF_PN0_/QN
   236.4  351.8 v place11294/Y (BUFx12f_ASAP7_75t_SL)
   ...
   -160.3   slack (VIOLATED)

Diagnosis
---------

The synchronizer's first stage is cleared from ``core_rst_n`` at the west
end, so global placement pulled it to the west edge of the middle fence,
while ppl put ``issue_ready`` 64 um further east. The synchronizer output
gates ``issue_ready`` directly, and that output has only 438 ps from the
clock edge. Run top-6 had the same structure and missed by 83.2 ps.

Fix
---

The core reset synchronizer has a fence of its own, 10 um wide, at the west
end of the issue block, and ``issue_ready`` and ``issue_valid`` are pinned
above it.

Three RTL changes went in beside the fences, each answering a path that these
placements showed:

* Before top-6, the operand select path of swizzle stage 2 ran from the queue
  entry through the bank compare, a 12-bit ones count and the select mux, 25
  cell levels and 1,312 ps, and failed by 426 ps. Stage 1 now registers each
  first appearance's read cycle.
* Before top-7, that count in stage 1, the second worst path of top-6
  (-22.7 ps through a ripple of adders), became two wide OR terms (at least
  one and at least two earlier addresses), since a third earlier address
  rejects the bundle. In top-7 the same endpoint had -0.2 ps.
* Before top-8, the ``issue_ready`` register became cleared by the
  synchronizer's first stage instead of being ANDed with it, which takes the
  synchronizer's wire off the output path in any placement.

So top-8's figures come from the fence and these changes together.

================================ ============ ============ ============
figure                           top-6        top-7        top-8
================================ ============ ============ ============
setup WNS at SS (ps)             -83.2        -160.3       -1.6
setup TNS at SS (ps)             -105.9       -183.7       -2.9
cells placed (with taps)         14,787       15,003       14,420
SLVT share                       2.7 %        2.8 %        1.2 %
cell area (um2)                  1,399.4      1,411.7      1,354.0
================================ ============ ============ ============

The remaining worst paths run from the bundle queue entries through swizzle
stage 1 to ``u_swizzle.distinct`` and ``u_swizzle.first_cycle``: 21 logic
gates and 8 repair buffers on the worst one. Not checked: hold, the clock
tree and anything after placement.
