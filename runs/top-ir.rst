The top's static drop at the lanes' own nodes
==============================================

Run top-16's whole sign-off run read a static drop of VDD 6.85% and VSS
9.28% at the top, against the 2.5% that the plan leaves to it. This record
finds where the check takes that drop, and gives the grid that replaces the
top's in ``flow/rrx_top/floorplan.tcl`` together with the bump model in
``scripts/bump_sources.tcl``. The new grid was tried by building it on run
top-16's routed database in place of the old one and running the sign-off
check on that (trial grid-2). The top has not been rebuilt with it.

What the check reads
--------------------

From run top-16's ``ir/VDD.log`` and ``ir/VSS.log``::

   Worstcase IR drop: 4.80e-02 V
   Percentage drop  : 6.85 %
   Worstcase IR drop: 6.50e-02 V
   Percentage drop  : 9.28 %

Both worst nodes are lane 0's own nodes at (56.7, 127.158) um. The check's
``VDD.tcl`` gives each lane 36.221 mW, the lane's own sign-off power, which
is 51.74 mA at 0.7 V. The solver ties an instance to the centre of each of
its pin shapes, and the lane's pins are its twenty M5 straps of each rail,
0.12 um wide and 191.7 um long, so the whole current enters at the straps'
middles (y = 127.158 um). Summing the current of the M5 segments that leave
those middles in ``VDD.current.csv`` and ``VSS.current.csv`` gives 51.74 mA
for each lane on each rail, at twenty middles each.

From there the current runs along the strap to the nearest via stack. The
M8 pairs stood 20 um apart from the core's edge, so that the nearest VDD
stack was 3.4 um below the middle and the nearest VSS stack 5.8 um below
it. At 0.463 ohm per square the strap has 3.86 ohm per um. On lane 0's first
straps the check's own currents give:

============================== ========= ========== ========= =======
segment                        current   length     R         drop
============================== ========= ========== ========= =======
VDD strap, middle to stack     1.976 mA  3.418 um   13.2 ohm  26.1 mV
VSS strap, middle to stack     1.503 mA  5.818 um   22.4 ohm  33.7 mV
VDD V5, six cuts               1.80 mA              1.97 ohm  3.5 mV
VDD V6, six cuts               1.80 mA              1.37 ohm  2.5 mV
VDD V7, six cuts               1.80 mA              1.37 ohm  2.5 mV
============================== ========= ========== ========= =======

The rest of the 48 mV (about 13 mV) lies in the M8 and M9 mesh and its V8
arrays. An own run of the same analysis (lane power at the pins, the
bumps as sources, the check's resistances) read the same 6.85% on VDD, and
with one group of layers made ideal at a time it read 0.92% with ideal M5,
5.76% with ideal V5 to V7 and 5.20% with ideal M8, M9 and V8. The M5 strap
between the middle and the first stack is the cause, and the one-column
stacks and the mesh come next.

The bump model fed each bump at one M9 strap of its rail within 10 um of
the bump. With straps 20 um apart, half the VDD bumps (x = 75, 175 and on)
were fed at a strap 9.94 um off, outside their 16 um pad, and no bump had
more than one strap.

The grid
--------

The new grid is built from the lane's pin geometry, so it follows the
lane's outline.

- A band across the middle of each lane holds three M6 stripes of each
  rail, 0.544 um wide at 0.64 um pitch, VSS below the middle and VDD above.
  Every lane strap meets a seven-cut V5 array 0.35 um from its middle and
  again every 0.64 um. M7 stripes of minimum width, 0.5 um apart on each
  rail, join the band to an M8 pair right over it, each with a seven-cut V6
  column on every stripe of its rail and a 20-cut V7 column. The M7 stripes
  stay inside the band, which takes a second pdngen pass under temporary M7
  blockages.
- Over the strip and the lanes' south 20 um the M8 pairs are run top-16's
  (1.6 um at 20 um pitch from 0.8 um up the core). Above, 2.0 um pairs
  stand 10 um apart, placed so that one pair straddles the strap middle,
  and a last pair under the core's north edge crosses the strap ends.
- M9 straps are 2.0 um wide, seven of each rail in a bump pitch, with a
  VDD strap centred on every VDD bump column and a VSS strap on every VSS
  one, so that three straps of the rail stand under each pad.
- ``scripts/bump_sources.tcl`` now takes only the rail's straps whose centre
  line lies under the pad, and stops if a bump has none. It gives 728 VDD
  and 702 VSS points, where run top-16 had 247 and 234.

The flow's floorplan stage, run on run top-16's scan database, builds the
same grid shape for shape and via for via as the trial, and the bump script
gives it the same points::

   [INFO FLW-0045] 127.158 um strap middle, M8 pairs: 3 at 20 um, 16 at 10 um, one at the north edge

A first try (trial grid-1) placed every M8 pair from the strap middle. It
read the same drop, but it moved the strip's stacks onto 131 of run top-16's
routed M6 and M7 segments, so the strip and the lanes' south end keep run
top-16's pairs.

Results
-------

Trial grid-2 is run top-16's ``final.odb`` with its supply wires removed and
the new POWER GRID section run on it, checked by ``signoff run --only
power,ir`` (signoff 1.6d) with the bump points of the new script. Its power
check read 295.4 mW on the workload, the check's ``VDD.tcl`` gives every
lane 36.221 mW, and the current leaving the strap middles is again 51.74 mA
for each lane on each rail. The spread figures are ``scripts/ir_spread.tcl``
(``make ir-spread``), for run top-16 as given in ``runs/lane-views.rst`` and
for the trial on the same database and powers as the check.

======================== ============ ============ ============ ============
drop                     VDD top-16   VSS top-16   VDD grid-2   VSS grid-2
======================== ============ ============ ============ ============
sign-off ``ir``          6.85%        9.28%        1.14%        1.46%
                         47.95 mV     64.97 mV     7.98 mV      10.2 mV
spread lane current      1.83%        2.09%        0.96%        1.05%
======================== ============ ============ ============ ============

The worst node is still lane 0's own node on both rails. Lane 0 reads
1.46% on VSS where the other lanes read 1.31% to 1.34%, since the nearest
VSS bumps to its west half are at x = 50 um. With the lanes' current spread
along their straps the worst points are the straps' south ends (y = 32.3
um), and the worst standard cell reads 0.61% (VDD) and 0.70% (VSS).

Routing and design rules
------------------------

Over the strip and the lanes' south 20 um the supply shapes on M6 and M7
are those of run top-16, and none of run top-16's 18,077 routed M6 and M7
segments anywhere comes within spacing of a new supply shape. Above that, supply
metal on M6 grows from 189 to 3,231 um2 and on M7 from 78 to 667 um2. The
band takes the 62 M6 tracks within 2 um of the strap middle over each lane,
and M7 crosses the band only between its stripes. The stacks under the
10 um pairs take twice the M6 and M7 pads of run top-16. Run top-16 routes
no signal on M6 or M7 there: its M6 wires reach 14 um into the lanes, and
its M7 wires are the strip's drops and the north pins.

Trial grid-2 was streamed with the flow's layer map, and the flow's
KLayout deck was run on windows of it: lane 3's band, the channel east of it, the
north end, the die's west end and part of the strip. On M5 to M9 and V5 to
V8 they show only rules that stock blocks break too (V5.M6.AUX.2,
V7.M8.AUX.2, M8.S.8, M9.S.8) and markers of shapes cut by the window's
edge. The north window of run top-16 shows the same rules.

Not run
-------

- No rebuild of the top with the new grid, so no routing, DRC or LVS check
  of a routed design with it, and no whole sign-off run.
- The deck ran on five windows only, not on the die.
- The lane's outline is about to shrink. The grid's positions were checked
  by arithmetic for lane heights from 180 to 192.8 um, not by a build.
