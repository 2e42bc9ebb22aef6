Lane closure (runs lane-16 to lane-18)
======================================

Run lane-15 ended its routed repair at -8.8 ps on 15 endpoints, and one
clock pin broke the 60 ps slew limit at TT. Both came from the same cells:
stage registers that global placement had put in the south strip and the
bank channels, next to the input register that loads them, 90 um south of
the crossbar that they feed. Their branch of the stage gate's tree ran from
the register region down past the banks.

Gated registers north of the banks
----------------------------------

The stage gate drives 1,749 registers. On run lane-15's clock stage 12 of
them stood in the strip and 181 more below the top of the banks::

   u_stage_gate.u_icg ICGx8DC_ASAP7_75t_L at 58 95 sinks 1749 strip 12 below100 193

Global placement now moves every register behind a register clock gate
north of the banks and their channel mouths (``lift_gated_registers`` in
the lane's setup, ``flow/global_place.tcl``), and legalisation spreads
them. The input register and the phase register stay fenced in the strip,
so the stage registers' own inputs now cross the bank row instead, which
their 908 ps allow.

::

   [INFO FLW-0033] 248 gated registers moved north of the macros

============ ============== ============ =========== ====================
run          global route   hold (ps)    cell area   register clocks (ps)
             WNS / TNS (ps)              (um2)       at global route
============ ============== ============ =========== ====================
lane-15      -17.0 / -2,159 +0.2         4,138.0     319.9 to 388.5
lane-16      -3.9 / -35.1   +6.5         4,086.4     272.6 to 355.0
============ ============== ============ =========== ====================

The register clocks came 30 ps earlier as well, since the stage group's long
branch had set the latest group's mean, to which the tree balances every
other group. Global route took 79 s where it had taken 211 s.

Routed repair in two rounds
---------------------------

On the routed SPEF run lane-16 read -51.5 ps on one crossbar path, and its
repair ended at -16.1 ps extracted where the repair's own timing read
+5.7 ps. The repair times the nets that it changes on placement estimates
until they are routed. A 25 ps setup margin in the repair (run lane-17)
mended every other endpoint but left the same path at -14.8 ps, against
+19.5 ps estimated::

   _26163_/Y (A2O1A1Ixp33_ASAP7_75t_R)   5.8 fF  205.0 ps slew  215.4 ps
   _26166_/Y (NAND2xp33_ASAP7_75t_L)     3.2 fF  160.4 ps slew  125.6 ps

The stage now runs up to two rounds (``flow/eco.tcl``). Each repairs on the
routed parasitics, legalises with the unchanged cells locked, reroutes what
changed and extracts again, and the second round runs only while setup or
hold fails. In run lane-18 the second round swapped six cells to LVT and
added eight hold cells, and setup ended at +24.8 ps.

========= =============== ============== ========== ======= ============
run       repair          setup (ps)     hold (ps)  markers stage time
========= =============== ============== ========== ======= ============
lane-16   one round, 0 ps -16.1 (TNS -28) +5.9      0       666 s
lane-17   one round, 25   -14.8 (1 end.)  +2.1      0       845 s
lane-18   two rounds, 25  +24.8           +8.0      0       1,608 s
========= =============== ============== ========== ======= ============

In its second round the stage reported ``14 cells moved, resized or added,
wires of 0 nets cleared``: the nets that the eight hold cells split kept
their wires into the router. Sign-off's routing, LVS and DRC checks pass on
the result, but why no wire was found to clear in a second round in the
same session is not understood, so the stage's clearing is trusted only
for its first round.

Sign-off of run lane-18
-----------------------

``make signoff-lane`` on run lane-18 (signoff 1.6d, eight jobs, 10 minutes)::

   SIGNOFF FAIL rrx_lane (not signed off): 25 passed; failed: ir, slack,
   clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack and clocks failed only because their pending rows found nothing
left to fail: setup +24.8 ps at SS, hold +8.0 ps at FF, clock slew 50.2 ps,
clock skew 69.4 ps. The one real miss is the static drop on VSS, 0.64%
(4.49 mV) against 0.5%, at the port buffers in the lane's northeast corner
(x = 111.2 um, y = 184.7 um). The west edge reads 1.18 mV there and the
middle of the lane 2.14 mV: the strap pattern ends 4.7 um from the east
edge, against 3.6 um at the west. VDD reads 0.37%.
