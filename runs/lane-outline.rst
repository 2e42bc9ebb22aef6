Lane: outline from trial placement
==================================

The plan gives the lane about 111 x 200 um, with the final size to come from
trial placement at 48% utilization (cells, taps and macros over the core).

Width
-----

The width is fixed by the banks: four 16.72 um macros and two 22 um channels
make 110.88 um, rounded up to whole 0.054 um sites to 110.916 um, so both
channels are 22.018 um and the outer banks sit flush with the row ends.

Height
------

The trial placement at a core height of 200.07 um (741 rows) gave:

=========================== ============
figure                      value
=========================== ============
standard cells and taps     3,697.5 um2
four banks                  5,617.9 um2
core                        22,191.0 um2
utilization                 41.98 %
=========================== ============

From the scan netlist to routing, cell area has grown by 8 to 24% on this
kit, the more the further timing was missed. The outline keeps room for the upper
figure so that the routed lane still holds 48%:

  height = (3,697.5 x 1.24 + 5,617.9) / (0.48 x 110.916) = 191.6 um

rounded up to 710 rows, 191.70 um. The strip (37 rows) and the bank row keep
their places; the area above the banks shrinks from 106 to 98 um.

Result
------

================================ =============== ===============
figure                           200.07 um core  191.70 um core
================================ =============== ===============
utilization after placement      41.98 %         43.78 %
setup WNS at SS                  -8.0 ps         -0.1 ps
setup TNS at SS                  -22.5 ps        -0.1 ps
cell area                        3,697.5 um2     3,690.3 um2
================================ =============== ===============

With a die margin of 0.54 um on every side, the lane's die is
111.996 x 192.78 um.
