Eighth sign-off (signoff-8): top-21 and its kit-update ECO
==========================================================

Run top-21 (``runs/signoff-7.rst``) is the top of commit ``66b3e1c`` on run
lane-20's views. Its routed repair was taken up again in the same build
folder with ``make build/rrx_top/final.gds``, which restarted the repair
stage from the routed database, and then signed off with
``make signoff-top`` with the locked limits beside the project
(``PASS lock``).

Routed repair
-------------

The stage ran on 12 threads for about 1 h 40 min. Its rounds, in the
stage's own timing (setup at SS, hold at FF; the hold figures of the
resizer's tables include the repair's hold margin)::

   start    setup -81.1 ps, TNS -1,437.6 ps, hold -36.6 ps on the routed SPEF
   round 1  51 slew nets (49 buffers); setup from -81.1 ps, 235 cells resized,
            22 buffers; 118 port buffers stepped to slower hold cells
            (3 stopped); 471 cells changed, 1,111 nets rerouted, no marker
   round 2  setup from -19.9 ps, 102 resized, 8 buffers; 39 port buffers
            stepped (1 stopped); 153 cells changed, 492 nets, no marker
   round 3  setup from -2.9 ps (55 endpoints, sizing and pin swaps only),
            76 resized; hold +3.3 ps with margin; 70 cells changed, no marker
   round 4  stopped at its start: the slew repair ended on RSZ-0074 (a net
            whose global route reached one of its two pins, ``_07500_``)

The stage writes its database and SPEF at the end of every round, so the
build folder held round 3's database and SPEF, written before round 4
started; make took them as the stage's result, since the failed stage left
them newer than its stamp, and went on to the finish and the GDS (113 s).
This is not the committed flow making the stage from start to end. The
repair stage now drops a round whose slew repair stops on RSZ-0074 before
it changes anything and ends with the round before's database (FLW-0091;
FLW-0092 stops the stage if the netlist or a placement changed). On run
top-21 that gives the same database, if the fourth round changed nothing
before the error; this was not shown by a rebuild, since the change to
``flow/eco.tcl`` makes every later stage of both levels run again, which did
not fit in the session; neither branch has run yet.

The stage's final report (``flow/finish.tcl``) times the slow corner alone
and reads -14.1 ps at the ``rslt_`` inputs of lanes 6 and 7: with one
corner loaded, the port budgets' reference register (the register nearest
the mean arrival) is another one than with three corners. A timing of the
final database with all three corners and the SPEF read per corner, as the
repair stage does, read setup -1.6 ps at SS on 3 endpoints (the same
ports), hold -0.4 ps at FF on one endpoint and one slew pin; sign-off reads
-2.9 ps, -0.4 ps and the same pin.

Sign-off of run top-21
----------------------

``make signoff-top`` (signoff 1.6d, ``-j 12``, ``--record``; 6,523 s, the
DRC last)::

   SIGNOFF OPEN rrx_top (not signed off): 27 passed; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

Every miss stands under a pending row (``signoff/pending``):

====================== ============================== ==============================
figure                 run top-21                     run top-20
====================== ============================== ==============================
setup at SS (func)     -2.9 ps on 6 endpoints,        -2.5 ps on 2 endpoints (issue
                       ``rslt_`` into lanes 6 and 7   queue into the swizzle checker)
hold at FF             -0.4 ps on 1 endpoint          -12.2 ps on 65 endpoints
                       (``run_stop`` to               (``rslt_`` into lane 1)
                       ``status_running``), both
                       modes
hold at SS / TT        +27.4 ps / +17.6 ps            passes
output setup at SS     +30.7 ps (``scan_out[17]``)    passes
slew at SS             1 pin, 324.4 ps                1 pin, 324.4 ps
                       (``place10900/A``)
clock arrival, mean    678.6 ps SS, 558.7 ps TT,
(core_clk registers)   492.3 ps FF
port skew              24.2 ps (at most 46.9 ps)
clock skew / slew      59.5 ps / 25.3 ps
static drop            VDD 0.95%, VSS 1.56%           VDD 0.95%, VSS 1.56%
power (workload, TT)   297.7 mW                       297.7 mW
cell area              2,035.2 um2                    2,031.8 um2
router violations      0                              0
====================== ============================== ==============================

Routing, DRC (414 windows), LVS, clocks, the drop check, levels (the lane's
PASS), goals (die 203,849 um2 against 207,000 um2) and every check before
them pass. The hold repair at the result ports, the cause of run top-20's
-12.2 ps, is met: the port buffers' hold steps took the ``rslt_`` inputs
from -36.6 ps to a pass at FF, and the setup side of those steps is where
the top now misses (the steps were judged on placement estimates for their
nets; the ladder steps only towards slower cells).

The three misses are within 5 ps and each has a cause that the flow can
mend: a step back down the ladder where the routed setup falls short, a
hold cell on ``status_running``'s input, and a buffer on the net of
``bcast_rd_addr[17]`` (its slew pass left the net unchanged in three rounds,
and why is not found). None was made in this session.

``runs/signoff.csv`` holds run top-21's figures under ``rrx_top``.

Own checks of runs lane-20 and top-21
-------------------------------------

``make -k own-signoff-checks`` stopped after its first line, the lane's
floorplan check, which fails; the rest of its recipe (the top's floorplan
check, then ``make -k scan-flush xcheck own-checks ir-spread``) was run by
hand with the same commands::

   lane floorplan  FAIL utilization 47.17% is outside 47.5% to 50.0%; every
                   other item passes (taps, layers, pins, banks, 5 chains)
   top floorplan   passed (lanes in order, channels within 12 um, operand
                   and result pins above their lanes, chains 444/443/56)
   scan-flush      lane and top: SCAN FLUSH PASS, zeros, ones and a random
                   start (5 lane chains, 43 top chains)
   xcheck          XCHECK PASS: every control output known at 309 core edges
   flat-timing     func SS setup -13.4 ps (190.5 ps in all) at lane 6's
                   result buffer; func and shift FF hold -8.0 ps at lane 1's
                   result buffer; TT and shift SS pass
   clock-check     FAIL core_clk insertion 765.5 ps (lane 1's hold_second
                   registers), limit 595 ps; sinks 631.7 to 765.5 ps
                   (133.8 ps), window 100 ps; ctrl_clk 725.9 ps, limit 714 ps
   check-vt        SLVT 1.42% of the lane, 2.67% of the top (limit 35%)
   ir-spread       VDD 0.96%, VSS 1.01% with each lane's current spread
                   over its cells (limit 2.5%)

Each failure has a row in ``signoff/pending``. The lane's utilization miss
is as old as run lane-19 (the README's targets table gave 47.17% without
naming the check's window). The error stop, -81.9 ps in the flat timing of
run top-19, is met. ``ctrl_clk`` passed its cap on run top-19 and misses by
11.9 ps now, since the top's sinks are aimed 45 ps after the lanes' mean.

The lane's final database made again
------------------------------------

A ``make handoff-frozen`` with the repair stage's change already in the
working tree saw the lane's repair stage as changed, rewrote its stamps
and started the lane's finish; it was stopped, and make deleted the lane's
``final.odb``. The stamps were written again from the repair stage's
script as it was when the lane was built, and ``flow/finish.tcl`` made the
lane's final views again from the unchanged routed-repair database (100 s).
The new ``final.odb`` has the SHA-256 that the lane's sign-off report lists
for its input (``480ae27e...``), so the lane's sign-off and the ECO built
on it stand; ``final.gds`` is the one that sign-off read. The files' dates
were set back to before the views and the ECO that read them.

CI (``.ci/run`` in a clean clone with an empty HOME) passed at commit
``308cc2b`` in 1,458 s.

Kit-update ECO of the top, run kit-e5
-------------------------------------

Run kit-e5 is ``make eco-top`` (three rounds) on run top-21's final
database with run kit-e4's ECO lane under it. Rounds 1 and 2 ran on six
threads beside the top's sign-off (3,894 s and 4,236 s). After round 2
make turned to the ECO lane's first round, since ``flow/eco_round.tcl``,
one of its inputs by date, had been checked out again with the same
content; that run was killed by the system (memory, beside the own checks)
before it wrote anything but its log, so the ECO lane's databases are
kit-e4's, and its first round's log is lost. Round 3 of the top then ran on
its own, with the ECO lane's views marked as made (``make -o``), on twelve
threads. The stages' own figures (the slow corner; hold at FF):

=========================== =========== =========== ===========
figure                      setup WNS   setup TNS   hold WNS
=========================== =========== =========== ===========
frozen top, updated rules   -26.4 ps    -581.0 ps   -14.5 ps
round 1                     -37.1 ps    -135.0 ps   +5.8 ps
round 2                     -9.4 ps     -31.8 ps    +8.2 ps
round 3                     -0.5 ps     -0.5 ps     +8.2 ps
=========================== =========== =========== ===========

No banned instance is in the top at any round. The update moves the lane
pins from 388.6 to 397.4 ps to 419.6 to 451.8 ps on the routed trunk, and
the heads were corrected to a goal of 765.9 ps. Round 1 stepped 49 result
port buffers, round 2 20 more; every round's detailed routing ended with
no marker. After round 2 the worst paths are the issue queue into the
swizzle checker's ``distinct`` registers (-9.4 ps); round 1's worst, -37.1 ps
from ``u_issue_queue.entry[291]`` into lane 7, is mended.

Round 3 took 1,727 s, the finish 89 s. It ends at setup -0.5 ps on one
endpoint (``rslt_data[818]`` into lane 6) and hold +8.2 ps at FF (+17.7 ps
at TT), with no marker, and six pins over the slew limit in the stage's
report (377.2 ps at ``place10900/A``, the frozen top's one slew pin, then
339.4, 327.0, 325.6, 322.3 and 321.8 ps, all on the lanes' broadcast nets).
The ECO's sign-off (``signoff run signoff/rrx_top_eco.toml -j 12 --record``,
the command of ``make signoff-eco-top``, run directly since make would have
remade the ECO lane by date) was started at the end of the session. Its
groups that had ended when this record was written (after 4,548 s)::

   PASS frozen (pins, pin order, outline, logic, ports), mutants, placement,
        grid, lvs, macros, power, crossings, parasitics, corners,
        exceptions, clocks, constrained, sdc, routing, and every check
        before them
   FAIL electrical  slew: 6 pins over at SS (place10900/A 377.2 ps,
                    place9721/A 339.4 ps), 3 at TT, 2 at FF, in both modes
   FAIL slack       setup/func/SS -2.6 ps on 2 endpoints (rslt_data[818]
                    into lane 6); every hold item passes

The run ended after 5,130 s with the drop check (VDD 0.97%, VSS 1.58%), DRC (414 windows), levels
and goals passing::

   SIGNOFF FAIL rrx_top-eco (not signed off): 28 passed; failed: slack,
   electrical; not applicable: antenna, rebuilt, faults, record

``signoff/pending`` has no row for ``rrx_top-eco`` (the ``rrx_top`` rows
do not cover it: its misses print no pending reason), so the misses fail
the run; no row was added after it. Hold reads +7.1 ps, power 301.8 mW;
``runs/signoff.csv`` holds the run's figures under ``rrx_top-eco``. The ECO top's hand-off and the release runs of
the top are not made.
