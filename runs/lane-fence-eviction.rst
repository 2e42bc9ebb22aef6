Lane: cells evicted from the strip by legalisation
==================================================

Second and third placement of the lane RTL (core 110.916 x 200.07 um). Timing
repair closed setup before detailed placement, and detailed placement lost it
again.

What the tool said
------------------

Repair ended clean::

     final |  1 |  89 |  1 |  0 |  2 | +0.0% |  0.001 |  0.0 |  0.0 |  0 | u_xbar.opnd_data\[88\]$_DFF_P_/D

After ``detailed_placement`` the stage report read::

  max displacement           39.5 u
  setup_wns_ps -151.9
  setup_tns_ps -6679.9

The worst path ran from ``rslt_valid`` to the result error register, through
an OAI21xp33 with a 394 ps output slew. That gate and its neighbours had moved
from the strip (y = 4 to 5 um) into the south ends of both bank channels
(y = 13 to 18 um), about 45 um apart.

Diagnosis
---------

The detailed placer keeps every cell that is not in a region's group out of
that region, whether the region is exclusive or inclusive. Global placement,
run without the fence, had put port buffers, the address multiplexers and
the result check next to the south pins, inside the strip. Legalisation
pushed all of them out through the only openings, the channel mouths. The
third run, with the region made inclusive, gave exactly the same figures.

Fix
---

Cells that global placement (and later repair) leaves inside a fence join
the fence's group before legalisation (``adopt_fence_cells``). The fence
still pulls its own members in, and no longer pushes anything out.

================================ ============ ============
figure                           before       after
================================ ============ ============
cells joining the strip          0            1,423
max displacement in legalisation 39.5 um      28.9 um
setup WNS at SS after placement  -151.9 ps    -8.0 ps
setup TNS at SS                  -6,680 ps    -22.5 ps
utilization                      41.98 %      41.98 %
================================ ============ ============
