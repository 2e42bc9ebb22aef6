Lane: global placement with the strip fence
===========================================

Run on the floorplan stub netlist (same ports, banks and register counts as
the lane), before the lane RTL was available. The south strip was an
inclusive region holding the input register, the clock gates and the reset
register.

What the tool said
------------------

The placer built a second Nesterov region for the strip and found its free
area negative::

  [INFO GPL-0015] Region area:                  1108.051 um^2
  [INFO GPL-0017] Fixed instances area:         3570.059 um^2
  [INFO GPL-0019] Utilization:                    -4.851 %
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
  resulting in an invalid step length (Inf or NaN).

An exclusive region gave the same figures. A region with an empty group still
stopped the placer, at its first iteration::

  [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

Diagnosis
---------

The placer counts fixed area for a region that is 37 rows tall and the whole
core wide in a way that exceeds the region itself, so its density target has
no solution. The fence is not at fault: the detailed placer handles it.

Fix
---

The global placement stage lifts every fence before ``global_placement`` and
restores it afterwards with the same box, type and members. The members then
move straight south into the strip, and the detailed placer legalises them
there. The floorplan database keeps the fence as designed.

============================ ================== ==================
figure                       before             after
============================ ================== ==================
global placement             diverged           converged
strip cells in the fence     none placed        380 moved in
============================ ================== ==================
