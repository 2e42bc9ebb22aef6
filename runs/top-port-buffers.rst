Top: port buffers and legalisation
==================================

Placement of the top on the lane abstract (runs top-2 to top-6). Global
placement and repair completed; detailed placement or its check did not,
until top-6.

What the tool said
------------------

Run top-2 stayed in ``detailed_placement`` for more than ten minutes after::

  [INFO RSZ-0027] Inserted ... BUFx2_ASAP7_75t_L input buffers.
  [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.

and was stopped. Run top-3 ended::

  Total cells:                    2049
  Diamond Move Failure:            337
  Rip-up and replace Failure:      337
  [INFO DPL-0034] Detailed placement failed on the following 337 instances:
  [INFO DPL-0035]  input11728
  ...
  [ERROR DPL-0036] Detailed placement failed.

Diagnosis
---------

In top-2, ``buffer_ports`` put a buffer at every operand and result pin on
the north edge, 4,128 of them, where the lanes leave no rows within the
placer's reach. Those pins are wired straight to the lane pins below, whose
own port buffers already drive and receive them.

In top-3 the 337 failures were the issue port buffers on the south edge.
They sit between the core's edge and the die's, so they lay outside the
middle fence when the fence adopted the cells inside it, and the detailed
placer then had to keep them out of a 160 um wide fence.

Run top-4, with both fixed, legalised every cell and then failed the
placement check on the taps and end caps alone::

  [WARNING DPL-0004] Placed in rows check failed (10066).
   PHY_EDGE_ROW_100_2_Left_7970
  [ERROR DPL-0033] detailed placement checks failed.

Those cells stood in the rows left inside the 5 um channels between lanes,
under the hard placement blockages that kept the channels free. The same
check failed with the fences removed, so the fences were not the cause.

Run top-5 cut the channel rows and dropped the channel blockages. Thirteen
cells then failed legalisation::

  [INFO DPL-0034] Detailed placement failed on the following 13 instances:
  [INFO DPL-0035]  _12574_
  [ERROR DPL-0036] Detailed placement failed.

Global placement had left them just above the strip, over lanes 3 and 4
(y = 20 to 31 um), and the nearest rows below were inside the middle
fence, which they did not belong to.

Fix
---

* The row cut around each lane is as wide as a channel, so the channels
  have no rows; hard blockages over the channels keep global placement out.
* Each strip fence spans the core's height over its x range. Its only rows
  are still the strip's, and cells left over a lane join it on their way
  down.
* Nets that join a port straight to a hardened block are set dont_touch
  around ``buffer_ports`` (4,211 nets at the top, none in the lane).
* A fence that reaches the core's edge also adopts the cells between that
  edge and the die's.

============================ ========== ========== ========== ========== ==========
figure                       top-2      top-3      top-4      top-5      top-6
============================ ========== ========== ========== ========== ==========
port buffers                 4,539      410        410        410        410
cells failing legalisation   (stopped)  337        0          13         0
cells failing the row check  n/a        n/a        10,066     n/a        0
setup WNS at SS (ps)         n/a        n/a        n/a        n/a        -83.2
setup TNS at SS (ps)         n/a        n/a        n/a        n/a        -105.9
============================ ========== ========== ========== ========== ==========
