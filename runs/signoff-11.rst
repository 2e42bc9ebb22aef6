Eleventh sign-off (signoff-11): runs lane-22, kit-e8 and top-23
================================================================

Three changes came after run top-22 and reach the layout:

* The control port drops ``ctl_bvalid`` and ``ctl_rvalid`` with
  ``ctrl_rst_n``, as it drops the readies (commit ``7c6a81e``, AMBA AXI and
  ACE Protocol Specification, A3.1.2). Before it, both valids stayed 1 up to
  the fourth control edge that sampled the pin low. Bench run ``ctrl_reset``
  now holds a write and a read response across a control reset; on the
  previous control registers it fails with ``ctl_bvalid 1 and ctl_rvalid 1
  did not fall at once with ctrl_rst_n``. Only the top's RTL changes.
* The kit update bans every inverting AND-OR gate of four or more inputs in
  every Vt, the nested A2O1A1I, A2O1A1O1I and O2A1O1I included, and the SLVT
  xp5 filler (``kit-update.rst``). The frozen netlists hold 1,880 nested
  gates in the lane and 121 at the top, so the ECO now splits each of them
  in two (``flow/kit_eco.tcl``).
* The top's routed repair keeps 12 ps of hold instead of 8 ps, since flat
  timing read the result ports' hold 7.5 ps worse than the lanes' views
  (-1.7 ps flat on runs lane-21 and top-22).

The build folder of the earlier runs was gone, so every level was made
again by make from an empty folder. This machine ran the flow's stages
1.3 to 3 times slower than the one of run lane-21 (detailed route of the
lane 3,341 s against 1,340 s on 14 threads, views 151 s against 47 s).

Lane, run lane-22
-----------------

``make build/rrx_lane/abstract.lef build/rrx_lane/final.gds`` from synthesis
(stage times: synthesis 36 s, scan 10, floorplan 50, global place 146, place
80, clock tree 468, global route 217, detailed route 3,341, routed repair
3,904 in two rounds, finish 133, views 156, 151 and about 150 s). The lane's
inputs are those of run lane-21, and every stage's figures repeat it:

================ ======== ======== ====== ============
stage            WNS (ps) TNS (ps) hold   area (um2)
================ ======== ======== ====== ============
placed           +11.1    0.0      n/a    3,694.8
clock tree       +1.4     0.0      +8.9   4,079.3
global route     -17.0    -537.6   +7.5   4,100.1
detailed route   -18.2    -103.9   -5.1   4,100.1
routed repair    +26.3    0.0      +7.8   4,101.2
================ ======== ======== ====== ============

``make signoff-lane``::

  SIGNOFF PASS rrx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +26.0 ps at SS, hold +7.8 ps at FF, skew 56.0 ps, drop 0.35%
(2.45 mV) and 36.2 mW, as on run lane-21. Its first run, with the held
responses as a thirteenth bench run, read FAIL on ``design``::

  fail bench/runs: 13 runs (at most 12)

so the sequence went into run ``ctrl_reset``, after the control reset that
the run already makes, and the second run passed.

Kit-update ECO of the lane, run kit-e8
--------------------------------------

``make eco-lane ECO_THREADS=8`` on lane-22. The first round found the 1,880
nested gates and stopped three times before its repair:

======= ============================================== ==========================================
try     stop                                           change
======= ============================================== ==========================================
1       signal 11 in ``sta::Properties::getProperty``  the start is reported after the
        under ``report_clock_tree``, the timer reading replacement
        cells that the updated Liberty lacks
2       ``EST-0104 inconsistent parasitics state`` in  the replacement before the parasitics
        ``repair_design``: the replaced nets were left  are read
        pending in the estimator
3       ``FLW-0053 parasitics do not match the         the replacement after the start SPEF,
        database``: ``start.spef`` names the pin C of  then every net estimated again from
        a gate that is now an AO21                     placement
======= ============================================== ==========================================

Try 4 split the 1,880 gates (``FLW-0084``) into an AO21 or OA21 head and a
NAND2, NOR2 or AOI21 tail of the same Vt, and started its repair at -7.7 ps
of setup and -12.1 ps of hold on placement estimates; the repair changed
4,052 cells and cleared the wires of 6,410 nets. The first round therefore
repairs on placement estimates, and only the rounds after it on extraction.

Its incremental route stopped twice on ``DRT-1231`` (no access point) at
register pins next to the changed cells, ``hold_second[477]/D`` and then
``hold_second[382]/SI``, each time clearing that net and routing again
(``FLW-0059``). The third route ended at 1,429 markers, unchanged over its
last iterations, and the round stopped on ``FLW-0051``::

  [ERROR FLW-0051] 1429 router markers after the repair (reports/9_eco_1.drc.rpt)

The markers lie mostly on M2 (1,114; 178 on M3, 59 on M4), as end-of-line
keep-out (858), metal spacing (189), shorts (179, one of them with a split
gate's inner net ``kit1_nested_199``) and end-of-line spacing (125). The
top's repair showed markers of this kind after a DRT-1231 restart that a
fresh router session did not find in the written database (run top-22,
``signoff-10.rst``); the kit-update ECO has no such route check, and its
round writes no database when markers are left, so whether these 1,429 are
in the layout was not settled. Run kit-e8 has no first-round database and
no sign-off.

Top, run top-23
---------------

The top on lane-22's views, with the mended control registers and the 12 ps
hold margin, from synthesis (stage times: synthesis 34 s, scan 16,
floorplan 257, global place 242, place 316, clock tree 2,333, global route
2,060 s, beside the lane's sign-off and ECO):

================ ======== ======== ====== ============ =========
stage            WNS (ps) TNS (ps) hold   area (um2)   top-22
================ ======== ======== ====== ============ =========
placed           +1.4     0.0      n/a    1,752.3      +2.2
clock tree       -33.1    -33.1    +7.6   1,910.1      +2.2
global route     -24.5    -140.6   +7.2   2,086.6      -35.0
================ ======== ======== ====== ============ =========

The global route has no overflow. The clock tree's one miss is a path of
the top's own logic, from the issue queue into the swizzle checker's
``first_cycle`` (22 stages), in the netlist that synthesis made again for
the new control registers; the global route's repair brings it to -24.5 ps.

Its detailed route was stopped by hand 20 minutes in, when the machine's
memory stood at 45 of 47 GB with the ECO lane's route (16 GB), the top's
route (10 GB) and a CI check's two equivalence sessions (18 GB) side by
side; make starts it again from the global route.

Not done
--------

* No sign-off of the top with the mended control registers, of the ECO lane
  with the split gates or of the ECO top. Run kit-e8's first round stopped
  on 1,429 router markers; the fresh-session route check of the top's
  repair is not wired into the kit-update ECO.
* The frozen flow still places the nested gates and the SLVT xp5 filler, and
  its platform file's comment says that the cells which the update bans are
  kept out from synthesis on, which no longer holds for the nested gates.
  Keeping them out would change every frozen netlist; it was not done.
