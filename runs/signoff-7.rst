Seventh sign-off (signoff-7): runs lane-20, kit-e4 and top-21
===============================================================

These runs were made by make at commit ``66b3e1c`` in a checkout with an
empty build folder, on a machine whose earlier build folder was gone, with
the locked limits beside the project, so that sign-off compared the lock
(``PASS lock``). The targets were ``build/rrx_lane/abstract.lef``,
``build/rrx_lane/final.gds``, ``signoff-lane``, ``eco-lane`` with
``ECO_THREADS=4``, ``signoff-eco-lane`` and ``build/rrx_top/final.gds``,
started side by side. This is not yet the record of one ``make signoff``:
the top's repair stage was still running when the session's time ran out,
so the top has no sign-off run and no ECO build here.

Stage times
-----------

This machine routed about twice as slowly as the one of the earlier runs
(the lane's detailed routing took 4,528 s on 8 threads against 1,973 s for
the same database on run lane-19; part of the first half hour it shared
the cores with a CI run of three jobs).

=========== ================================================================
level       stage times (s)
=========== ================================================================
lane-20     synthesis 33, scan 16, floorplan 56, global place 150, place 75,
            clock tree 402, global route 189, detailed route 4,528, routed
            repair 3,599 (two rounds), finish 108, views 152, 138 and 132
kit-e4      ECO round 1 2,987, round 2 2,753, round 3 1,690 (4 threads)
top-21      synthesis 25, scan 14, floorplan 253, global place 155, place
            245, clock tree 1,737, global route 1,173, detailed route 2,216
            (12 threads); routed repair not finished
=========== ================================================================

Lane, run lane-20
-----------------

Run lane-20 is run lane-19's flow made again from synthesis. Every figure
that its stage logs print equals lane-19's (detailed route setup -32.8 ps,
TNS -176.3 ps, hold -2.4 ps; routed repair +23.9 ps and +8.2 ps, two rounds),
and its sign-off gives the same verdict and figures::

   SIGNOFF PASS rrx_lane: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

====================== =========== ==========
figure                 lane-20     limit
====================== =========== ==========
setup at SS            +23.9 ps    0
hold at FF             +7.2 ps     0
static drop            0.33%       0.5%
clock arrival, mean    285.5 ps    (SS)
clock skew             54.8 ps
clock slew             33.8 ps     60 ps
port skew              28.6 ps
cell area              3,963.6 um2
power                  36.3 mW
====================== =========== ==========

The registers' mean clock arrival is 225.3 ps at TT and 190.6 ps at FF.
Its figures in ``runs/signoff.csv`` are unchanged, since they equal
lane-19's.

Kit-update ECO of the lane, run kit-e4
--------------------------------------

Run kit-e4 is the committed kit-update ECO (three rounds, the port-buffer
steps and the later rounds without buffering of commits ``ef8defa`` and
``ab5256b``) on run lane-20. The frozen lane holds no banned instance, so
each round swaps nothing and repairs what the updated capacitance costs::

   round 1: setup -17.6 ps at the start, +3.5 ps at the end; hold +8.6 ps
   round 2: setup +25.2 ps at the end; hold +8.6 ps
   round 3: +25.2 ps and +8.6 ps at its start and at its end

Run kit-eco-3, on the same frozen lane with two rounds, had ended at
+0.2 ps. The ECO's sign-off (``make signoff-eco-lane``, with the
``[frozen]`` table against lane-20's final database and the lock
compared)::

   SIGNOFF PASS rrx_lane-eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

====================== =========== ===========
figure                 lane-20     kit-e4
====================== =========== ===========
setup at SS            +23.9 ps    +24.7 ps
hold at FF             +7.2 ps     +8.6 ps
clock arrival, mean SS 285.5 ps    295.6 ps
clock arrival, mean FF 190.6 ps    198.0 ps
clock skew             54.8 ps     62.8 ps
static drop            0.33%       0.35%
cell area              3,963.6 um2 3,965.1 um2
power                  36.3 mW     36.7 mW
====================== =========== ===========

The update moves the lane's mean clock arrival 10.1 ps later at SS. The
project's banned-cell check reads the ECO netlist::

   ok   build/eco/rrx_lane/final.v: 0 banned instances of 33798, 0 banned cells

``runs/signoff.csv`` holds kit-e4's figures under ``rrx_lane-eco``.

``signoff run signoff/rrx_lane_eco.toml --release`` on the same build, with
its own output folder, holds the release bars at this level::

   SIGNOFF PASS rrx_lane-eco: 30 passed; not applicable: antenna, rebuilt,
   levels, faults

The top's ECO level has no release run, since the top's ECO is not built.

Top, run top-21
---------------

Run top-21 is the top of commit ``66b3e1c`` on lane-20's views: up to
detailed routing the flow is run top-20's, and the routed repair adds the
port-buffer hold steps and up to four rounds. Its stages read:

=============== ======== ========= ======== ========
stage           WNS (ps) TNS (ps)  hold     overflow
=============== ======== ========= ======== ========
placed          +4.8     0.0       n/a      n/a
clock tree      -0.8     -0.8      -0.5     n/a
global route    -26.5    -252.7    +6.3     0
detailed route  -81.1    -1,437.6  -36.6    n/a
=============== ======== ========= ======== ========

Detailed routing ended with no marker. The detailed-route row is the
repair stage's first timing on the routed SPEF, before the clock
correction. The correction read the lane pins on the routed parasitics at
388.6 to 397.4 ps (goal 712.7 ps for the top's sinks). Its first repair
round stepped 118 port buffers to slower hold cells (3 left at the setup
floor or the ladder's end) and repaired 108 setup endpoints, as on the
trial of the same flow on run top-20's database; its second round stepped
39 more (1 stopped). The stage was stopped in its second round, since it
could not have reached sign-off in the session's time, so there is no top
sign-off, no top ECO and no hand-off on this commit.

Port buffers' hold steps (trials on run top-20's database)
-----------------------------------------------------------

Run top-20 missed hold by 12.2 ps at FF at the ``rslt_`` inputs of lane 1,
because its port buffers and their nets are held (dont-touch), so the
repair's hold buffers stopped on RSZ-3017. The repair stage now steps a
result port buffer to a slower cell of the same footprint family in place
(``fix_hold_at_port_buffers`` in ``flow/eco_round.tcl``): the buffer stays
fixed, and a wider cell takes free sites in its own row or the next buffer
row within 80 sites. The ladder was measured on lane 0's ``rslt_data[61]``
of run top-20's repaired database (hold at FF, setup at SS):

=========== ========= =========
cell        hold      setup
=========== ========= =========
HB2xp67_L   -9.6 ps   +38.9 ps
HB2xp67_R   -5.5 ps   +27.0 ps
HB3xp67_L   -1.3 ps   +25.8 ps
HB4xp67_L   +8.0 ps   +11.5 ps
HB4xp67_R   +16.0 ps  -11.1 ps
=========== ========= =========

HB3xp67_R (+4.7 ps, +9.1 ps) is left out of the ladder, being slower than
HB4xp67_L for less hold. On run top-20's repaired database the steps took
hold at FF from -11.6 ps to +2.8 ps in the flow's timing, with 127 buffers
stepped and a clean placement check. A trial of the whole stage on the same
database (t21) stopped in its third round on RSZ-0074 inside the resizer's
buffering, after two rounds had left -2.9 ps at
``u_swizzle.read_addr_q[74]``; rounds from the third on now size and swap
without buffering, and a setup repair that stops on RSZ-0074 repairs again
that way. The logs of these trials were not kept. None of this has a
sign-off run yet: run top-21 is the first build with it.
