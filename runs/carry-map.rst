Carry map and the top's counters
================================

First placement of the top on the lane abstract (run top-1). The worst
paths were the scheduler's 32-bit executed and rejected bundle counters.

What the tool said
------------------

Before repair, on the placed top::

  u_scheduler.reject_count[3]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
  _15779_/Y (NOR3xp33_ASAP7_75t_R)   464.4
  _15783_/Y (NAND4xp25_ASAP7_75t_R)   97.9
  ... eleven more NOR/NAND stages ...
  _16713_/Y (AOI21xp33_ASAP7_75t_R) 1010.6
  -2202.7   slack (VIOLATED)

After ``repair_timing`` (TNS repair off, 200 passes) the same counter still
failed by 399.5 ps, with sixteen BUFx2 repeaters between the increment logic
and ``reject_count[30]``.

Diagnosis
---------

Two causes. Yosys mapped each increment as a ripple carry, about fifteen
gate levels for 32 bits. And the scheduler was fenced into the middle of the
strip while its counters are read from the control registers at the west
end: global placement, run without the fences, pulled the increment logic
west, and the fenced counter flops stayed in the middle, 400 um away from
their own logic.

Fix
---

* Synthesis maps adders and counters with the kit flow's Kogge-Stone carry
  map (``-extra-map .../platforms/common/lcu_kogge_stone.v``), read in place.
* The middle fence holds the queue, the swizzle stages and the core reset
  synchronizer. The scheduler is free and follows its connections.

The lane was rerun with the same synthesis (run lane-6).

================================ ============== ==============
figure                           before         after
================================ ============== ==============
lane cells after synthesis       26,183         26,355
top cells after synthesis        9,280          9,199
lane setup WNS at SS, placed     -0.1 ps        +26.6 ps
lane setup TNS at SS, placed     -0.1 ps        0.0 ps
top worst counter path, repaired -399.5 ps      not in the worst 100
================================ ============== ==============
