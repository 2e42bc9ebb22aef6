Top: port buffers for the operand and result ports
==================================================

Sign-off's electrical check wants a buffer at every top port that switches.
The operand and result ports of the eight lanes (4,128 of them) ran straight
from the top's north pins to the lane pins below, because the lanes left no
rows at the north edge (see "Top: port buffers and legalisation"). The flow now
gives them rows of their own above the lanes and one fixed buffer per port.

Design
------

* Two rows run the width of the core above the lanes, beyond the lanes' row
  cut (the 1 um macro halo). The north gap is the halo plus two and a half
  rows (1.675 um), so the grid's M5 straps, which start just beyond the
  lanes' grid halo, reach the lowest rail. Everything is derived from the
  lane master's height, and the floorplan stops if it does not find exactly
  two rows there.
* tapcell places the taps and end caps of these rows with the rest.
* Each port gets a ``BUFx2_ASAP7_75t_L`` between its pin and its lane pin,
  placed over the lane pin and fixed (FIRM). The lane pins stand 0.192 um
  apart and the buffer is 0.27 um wide, so neighbours alternate between the
  two rows. A buffer that meets a tap moves along by whole sites.
* The buffers and both nets of each are dont_touch, so ``buffer_ports`` and
  every repair leave them alone.
* The rows take a narrow M8 pair (0.16 um straps, 0.12 um apart) over them,
  which the grid's M5 straps in the rows reach and the M9 mesh crosses.

The timing plan gives the top 60 ps for the hop between the lane pin and the
top pin. At placement the buffer takes 30.6 ps on ``opnd_`` (4.2 fF port
load) and 20.9 ps on ``rslt_``.

Results
-------

Trial n1 ran floorplan, global placement and placement on the top-16
synthesis and lane abstract, with the mesh pitch at 19.9 um for the trial
alone (see the open points).

================================= ================== ===================
figure                            top-16             n1
================================= ================== ===================
north gap (um)                    1.08               1.675
rows above the lanes              0                  2
die (um)                          932.094 x 225.180  932.094 x 225.720
die area (um2)                    209,889            210,392
tap and end cap cells             2,251              2,329
operand and result port buffers   0                  4,128
buffers within a site of the pin  n/a                4,077
largest offset from the pin (um)  n/a                0.231
cells failing legalisation        0                  0
setup WNS at placement (ps)       +3.7               -16.6
worst ``opnd_`` slack (ps)        n/a                +313.9
worst ``rslt_`` slack (ps)        n/a                +235.4
global route overflow (placed)    n/a                0
================================= ================== ===================

The placement report gives, for lane 7::

  193.1  193.1 v g_lane[7].u_lane/opnd_valid (rrx_lane)
   30.6  223.7 v north_port_buffer3868/Y (BUFx2_ASAP7_75t_L)
    0.4  224.1 v opnd_valid[7] (out)
  313.9   slack (MET)

The worst setup path at placement is the error stop from lane 0 to
``issue_ready``'s register (-16.6 ps, +11.9 ps in top-16). Its cells are in
the strip and the path has the same gates, so it is taken for a change of
global placement rather than of the new rows.

The global route is a trial on the placed design (no clock tree, no
repair). It has no overflow on any layer.

Open points
-----------

* With the lane's present height, the mesh's last M8 pair (VDD up to
  224.54 um) reaches into the new rows, and pdngen stops (PDN-0178 on VDD
  and VSS). The trial moved the mesh by its pitch to go on. With the lane
  7 um shorter (tried as a 23 um strip, same PDN geometry) the flow's own
  mesh passes and the die is 932.094 x 218.700 um (203,849 um2). Until then
  the die is above the 207,000 um2 goal, as it was before.
* The floorplan check still looks for the lane on the port's own net, so it
  fails on all 4,128 ports. With a check that follows the port buffer, n1
  passes every item.
* 330 lane pins share their M5 column in the rows with one of the grid's M5
  straps there, so those routes need a short jog. Only detailed routing
  shows whether they go through.
* The 40 ``scan_out`` ports of the lane chains still meet their lane pins
  without a buffer.
* The clock tree and the routing stages were not run.
