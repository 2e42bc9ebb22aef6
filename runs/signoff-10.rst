Tenth sign-off (signoff-10): run top-22 signed off
==================================================

Run top-22 is the top on run lane-21's views (``runs/signoff-9.rst``). Its
routed repair had stopped in every try on router markers in the strip's
middle; this record gives the cause, the change to the top's repair
(commit ``e498029``) and the run that then went to sign-off. The runs were
made target by target in the build folder of signoff-9 (``make
signoff-top``, which resumed at the top's routed repair); this is not the
record of one ``make signoff`` from a fresh clone.

Router markers that lay in the session, not in the database
-----------------------------------------------------------

Top-22's fifth try of its routed repair ended round 1 with 245 markers
and wrote its database (``reports/9_eco.drc.odb``, FLW-0100's stage). The
markers lay within about 2 um of the round's 360 added or changed cells
(69 on one, 156 within 2 um), so they looked like the router's failure to
fit the changed cells' nets among the kept ones. Three readings of that
database, each in an OpenROAD session of its own:

===================================== ==============================================
reading                               result
===================================== ==============================================
``detailed_route`` on the database    first iteration: 0 violations; the router
as written, 20 iterations allowed     ends there; wire length (465,194 um) and via
                                      count (265,339) equal to the try's own
``detailed_route`` after clearing     0 violations is not reached in the time that
every signal net's wires (guides      was spent on it (6,831 after the first
kept)                                 iteration); stopped after 10 minutes
``drt::check_drc`` on the whole       289 markers, none of them at a place of the
database                              245: end-of-line, spacing and corner marks,
                                      many at the top's ports on the north edge.
                                      The same check reads 270 on the routed
                                      database before the repair (0 router
                                      markers), 181 of them at the same places:
                                      marks that the router does not count
===================================== ==============================================

So the 245 markers were in the first session's model of the design, not
in the database that it wrote. Every try had met DRT-1231 in its second
iteration (``u_scheduler.table_reg[5]``'s SE pin, a net whose wires the
round had kept); the stage had then cleared that net's wires and called
the router again in the same session, and the router's model kept what
the stopped call had built but not written back. The marker count stood
still over the last five iterations of every try, which fits shapes that
the router could see but not rip up.

The change (``flow/rrx_top/eco.tcl``, ``flow/rrx_top/route_check.tcl``):
where the route leaves markers, the stage writes the database and runs the
route check on it in a process of its own. The check passes only if every
signal net with two or more pins has wires, and the router's first
iteration, which leaves routed nets alone and routes only nets without
wires, reads no violation and leaves no marker: the database is then read
and written back unchanged. The round goes on if the check passes
(FLW-0102) and stops on the markers otherwise (FLW-0051). The second
route of every net that a marker named (FLW-0099) is taken out, since it
ran in the same session and changed nothing on try 3. ``make
test-route-check`` shows the check failing on two spoiled copies of the
routed lane: one net without wires (FLW-0103, ``1 nets with two or more
pins have no wires``) and one cell moved four sites onto other nets' wires
(FLW-0103, ``reads 3 violations and leaves 3 markers``). On the fifth
try's database it passes (run by hand, 6 min 43 s on 12 threads).
Sign-off's routing, DRC and LVS checks read the final layout in any case.

Routed repair of run top-22
---------------------------

``flow/eco.tcl`` on 12 threads, 6,534 s for three rounds (each route
check about 6 minutes of it). Timing is the flow's own on each round's
extraction (setup at SS, hold at FF):

===== ========================================================= ====================
round changes                                                   after the round
===== ========================================================= ====================
1     the clock heads' correction (three delay buffers on        setup -17.9 ps (56
      ``clock_control``, one on ``clock_lane_reset_6``); 56      endpoints, 73.0 ps in
      slew buffers; setup from -66.5 ps: 28 buffers, 245 cells   all), hold +5.8 ps
      resized (82 up, 163 to a faster Vt), 66 pin swaps; hold
      from -17.7 ps at 38 endpoints: one repair (35 hold cells);
      360 cells changed, wires of 902 nets cleared. Route:
      DRT-1231 once (table_reg[5]/SE), 245 markers in the
      session, route check passed
2     2 slew buffers; setup: 14 buffers, 124 resized (53 up, 71   setup -0.1 ps (25
      Vt), 57 pin swaps; hold +5.8 ps, unchanged; 139 cells       endpoints), hold
      changed, 439 nets cleared. Route: the same 245 markers in   +5.8 ps
      the session, route check passed
3     setup, sizing only: 84 cells resized (27 up, 57 Vt), 43     setup +11.7 ps, hold
      pin swaps; 294 of the changed nets had no wires left to     +5.8 ps (TT +17.9 ps)
      clear and were routed afresh. Route: DRT-1231 once
      (``u_issue_queue.entry[269]``'s SI pin), 317 markers in
      the session, route check passed
===== ========================================================= ====================

The stage ends after round 3, whose slack is met at both corners. The
length repair (FLW-0095) and the hold cells on hold paths (FLW-0098)
found nothing to do; no port buffer stepped on the hold ladder (FLW-0089,
FLW-0093). Why round 3 found 294 changed nets without wires is not known:
the round before had routed them, and its database passed the route
check. The route of round 3 routed them, and its own check passed.

Clock at the end of the stage (SS, the flow's timing): ``core_clk`` flops
700.4 to 739.8 ps (mean 724.2 ps), its four clock gates 591.9 to
593.2 ps, ``ctrl_clk`` flops 720.0 to 721.3 ps. Finish 92 s; 22,816
cells, 2.4% of them SLVT.

Sign-off of run top-22
----------------------

``make signoff-top`` (signoff 1.6d, ``-j 12``, ``--record``; its last group
ended at 4,810 s, beside the top's kit-update ECO) on the first try::

   SIGNOFF FAIL rrx_top (not signed off): 27 passed; failed: slack,
   electrical; not applicable: frozen, antenna, rebuilt, faults, record

Both groups failed only on their pending rows, which nothing failed under
any more (``nothing fails under the pending row ...: remove the row``):
top-21's setup, hold and slew misses are gone. The three rows were taken
out of ``signoff/pending`` and ``make signoff-top`` run again on the same
database (its last group ended at 3,343 s)::

   SIGNOFF PASS rrx_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

with the figures of the first run, which the table gives.
``runs/signoff.csv`` holds them under ``rrx_top``.

==================== =========== =========== ==================
figure               top-22      top-21      limit
==================== =========== =========== ==================
setup at SS          +11.7 ps    -2.9 ps     0
hold at FF           +5.8 ps     -0.4 ps     0
hold at SS, TT       +10.9 ps,   n/a         0
                     +17.9 ps
slew pins over limit 0           1           0
static drop          1.35%       1.56%       2.5%
                     (9.4 mV)    (VSS)
clock arrival, mean  679.7 ps    n/a         (SS; TT 556.1 ps,
(core_clk)                                   FF 487.2 ps)
clock skew           37.3 ps     n/a
port skew            20.4 ps     24.2 ps
clock slew           33.1 ps     n/a         60 ps
DRC markers          0           0           0
cell area            2,011.5 um2 2,035.2 um2
die area             200,074 um2 n/a         207,000 um2 at most
power (workload)     297.5 mW    297.7 mW
==================== =========== =========== ==================

``n/a``: not taken from top-21's record.

The project's own checks
------------------------

On lane-21 and top-22, with the first sign-off run's outputs (kept apart
as ``build/signoff/rrx_top_top22a`` before the second run emptied the
folder; both runs read the same final database): ``make -k scan-flush
xcheck own-checks ir-spread`` and the floorplan check of each level.

============== =============================================================
check          result
============== =============================================================
floorplan      both levels pass (lane utilization 48.51%)
scan-flush     pass: the lane's 5 chains (4,596 flops) and the top's 43
               (37,711 flops) flushed from all zeros, all ones and a random
               start
xcheck         pass: every control output known at 309 core edges
check-vt       pass: SLVT 1.39% of the lane's cells, 2.71% of the top's
ir-spread      pass: VDD 0.98%, VSS 0.97% with each lane's 36.2 mW spread
               along its M5 straps (limit 2.5%)
flat-timing    FAIL: hold -1.7 ps at FF (3.2 ps in all) in both modes at
               lane 1's ``u_result_buf.g_buffer[1].g_item[2].data[78]``,
               from ``rslt_data[206]`` through its north port buffer and the
               lane's input hold cell; -0.8 and -0.5 ps at lanes 3 and 0.
               Setup passes at SS (+0.6 ps at ``scan_out[12]``) and TT.
               Flat timing took 393 s.
clock-check    FAIL: ``core_clk`` up to 747.1 ps (lane 1's
               ``hold_second[338]``) against 595 ps, sinks over 126.1 ps
               (621.0 to 747.1 ps) against the 100 ps window; ``ctrl_clk`` up
               to 721.3 ps against 714 ps
============== =============================================================

Against runs lane-20 and top-21, flat setup went from -13.4 ps to a pass
and flat hold from -8.0 ps to -1.7 ps. The top's sign-off reads the same
``rslt_`` inputs at +5.8 ps of hold on the lane's views; flat, through the
lane's own wires and registers, they come about 7 ps worse, more than the
top repair's 8 ps hold margin leaves. Both misses keep their rows in
``signoff/pending`` with these figures.

Hand-off
--------

``make handoff-frozen`` and ``build/handoff/eco/rrx_lane/SHA256SUMS``
(447 s) wrote the frozen lane's and top's hand-off (12 and 8 files) and the
ECO lane's (12 files) under ``build/handoff``: GDS, netlist, SPEF per corner,
SDC per mode, pin order, and the lane's LEF and Liberty views.

Kit-update ECO of top-22 (run kit-e7, not finished)
---------------------------------------------------

``make eco-top ECO_THREADS=4`` on top-22's final database with the ECO
lane of run kit-e6, started beside the sign-off runs. The frozen top has no
instance of a banned cell (FLW-0081: 0 at the start; FLW-0084: none
swapped). On the updated views and extraction it starts at setup -27.7 ps
(TNS -688.1 ps) and hold +7.6 ps in the flow's timing; the update moves
the lane pins from 383.9 to 399.9 ps to 409.5 to 428.5 ps on the routed
trunk, and the ECO lane's insertion is 330.3 ps (registers' mean
289.4 ps). Round 1 changed 475 cells and cleared the wires of 1,220 nets;
its route on 4 threads met DRT-1231 on the same SE pin as the frozen top's
first round (``u_scheduler.table_reg[5]``), and the restarted route was
killed by the kernel's out-of-memory killer at 07:04 (12.4 GB resident),
while the second sign-off run and the four flat-timing sessions ran beside
it on the 47 GB machine. The ECO was not started again, since at four
threads a round of the top takes well over an hour; the top's ECO sign-off
stays that of run kit-e5 on top-21, with its pending rows. The top's ECO
needs the machine to itself, or at most the lane's runs beside it.
