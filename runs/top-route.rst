Top clock tree and routing (run top-9)
======================================

Top-9 places the top on the lane's views written from its global route (run
lane-10), builds the top's clock stage of ``flow/rrx_top/cts.tcl`` and routes.

Clock
-----

The tree builder alone (first try) put the lanes' clock pins behind a macro
tree over the whole die, at about 620 ps, and delayed the top's registers to
956 ps with 63 delay buffers. With the lanes taken off the tree builder and
fed from the trunk, the groups came out as follows at SS on placement
estimates:

============================ =========================
group                        mean register arrival
============================ =========================
lanes 0 to 7 (pin + 337 ps)  845 to 866 ps
top ``core_clk`` registers   854 ps (842 to 868)
``ctrl_clk`` registers       886 ps
============================ =========================

A trunk stage (BUFx24 over one lane pitch, 117 um) takes about 60 ps, and lane
7's pin sees the clock 521 ps after the port. The first try of the balance
overshot by up to 95 ps, counting 20 ps a delay buffer against 27 ps real; the
batches now count the delay that the buffers gave.

The balance used 337 ps as the lane's insertion delay, the
``max_clock_tree_path`` of the lane's view written from its global route. The
views written from the routed lane give 220 ps (158.8 ps early), so top-9's
lanes sit about 117 ps ahead of the top's registers. The clock stage must be
run again on the routed lane's views; until then the flat checks of
``runs/signoff-1.rst`` carry that offset.

The flow's constraints gave ``scan_en`` a 10-cycle multicycle without naming a
clock. To ``ctrl_clk`` registers that put the hold check nine core cycles after
the launch edge, and hold repair strung dozens of delay cells on the shift
enable (hold -6,599 ps). The multicycle now has an entry for each capture
clock.

Global route
------------

The top does not route clean. At the platform's adjustment of 0.25 the global
router still had about 2,400 GCells in overflow after 100 rounds; at 0.15 the
overflow is by one to six tracks, almost all horizontal, in the middle of the
strip where the issue block sends the window command to every lane:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              973345        197487           20.29%             5 /  0 / 284
   M4              869023        267183           30.75%             4 /  0 / 527
   M6             2160632        213937            9.90%             6 /  0 / 2699
   Total         10141752        849366            8.37%            18 /  1 / 3589

M6 is 10% used over the die but full over the strip's middle and the lanes'
south edges. The via stacks from the M8 straps down to the lanes' M5 straps
(every 5.4 um along each M8 strap) take M6 tracks over every lane. Rounds of
rerouting did not converge in an hour, so the top is routed congested
(``route_allow_congestion``) to put its sign-off on record. The fixes to try
next are a taller strip (30 um instead of 20), fewer via stacks into the lanes
(every second lane strap), and spreading the stage-2 registers along the strip.

Detailed routing of the congested guides started on eight threads with at most
four iterations. Its first iteration was 30% through, with about 10,000
markers, after 20 minutes, when it was stopped; top-9 has no routed database.

Trials toward a clean global route and timing
=============================================

The trials ran the flow's stage scripts in folders of their own with one or
two settings changed (``FLOW_TRIAL``), on the routed lane's views of run
lane-10, and were judged at global route (t1 to t3) or at placement (t4 to
t10), with the worst setup paths grouped by start and end.

===== ============================================== ========================================
trial change against the one before                   result
===== ============================================== ========================================
t1    strip 30 um, placement density 0.4             global route: no overflow (M2 18%, M4
                                                     23%, M6 6%); WNS -479 ps on global-route
                                                     parasitics before repair
t2    t1 with a 240 um issue fence                   no overflow; WNS -402 ps; kept at 160 um
t3    strip 20 um, density 0.35, 240 um fence        still in overflow rounds after 15 min;
                                                     stopped
t4    t1 with each lane's reset register kept        placement WNS -180 ps; after the clock
      apart in synthesis                             tree -157 ps, hold -54 ps at the lanes'
                                                     chain inputs
t5    t4 with issue_ready's register in the          placement WNS -154 ps
      synchronizer's fence
t6    t5 with the scheduler's registers fenced       -167 ps: fences bind only after global
      in the issue block                             placement, and the scheduler's logic
                                                     stayed where it had been placed
t7    t5 with the lanes' chain inputs buffered       -369 ps
t8    t6 with global placement inside the fences     global placement diverged (GPL-0304)
t9    t7 with ``core_rst_n`` beside the              -322 ps, now only on the error stop
      synchronizer
t10   t9 with the control block beside the issue     +1.6 ps; error stop +8.7 ps
      block
===== ============================================== ========================================

The lanes' resets
-----------------

Synthesis had merged the eight alike lane reset registers and the top's
logic reset register into one, which then drove all eight lanes and the
scheduler from one place (-180 ps at global route in t1). The top's
synthesis now keeps them apart, and the clock stage clocks each lane's reset
register from that lane's trunk tap, delayed to the registers' time.

The error stop
--------------

A lane's ``stat_error`` reaches ``issue_ready``'s register in the same cycle
(the error stop of ``doc/interface.rst``). With the control block at the
die's west end, the scheduler's registers followed the control block's reads
there, and in t9 the path ran from lane 0 east to an OR gate under lane 2, on
to a NOR gate under lane 5, back west to the scheduler at x = 70 um and east
again to the register at x = 376 um, about 1.4 mm. The fences did not help,
since they bind only after global placement (t6), and global placement inside
the fences diverged (t8). With the control block just west of the issue block
(t10) the scheduler sits in the middle and the path meets timing at
placement. The control clock still enters at the southwest corner and runs
about 300 um to the block.

Run top-10
==========

Top-10 builds the top from synthesis with t10's settings on the views of
the routed lane of run lane-11 (registers 212.7 ps beyond the lane's pin at
SS). Its stages ran from the flow's scripts by direct commands, as lane-11's
last stages did.

Clock
-----

Lane 7's pin sees the clock 505.8 ps after the port at SS, and the balance
puts every group of registers at 718.5 ps on placement estimates: the lanes'
pins at 706 to 731 ps plus the lane's 212.7 ps, each lane's reset register
at 707 to 729 ps from its lane's tap, the top's register tree at 708 ps and
``ctrl_clk``'s registers at 728 ps. On global-route parasitics the top's
registers spread to 733 to 837 ps (mean 782 ps), the latest being lane 7's
reset register at the far end of the trunk.

Global route
------------

No overflow (M2 16%, M4 24%, M6 7%). Before repair the setup WNS on
global-route parasitics was -183 ps on the window command into the far
lanes (207 endpoints); after repair, legalisation and the incremental
route it is -165 ps (queue entries to the lanes' literal, negate and
absolute inputs), TNS -3,224 ps. Hold is -84 ps at FF at the lanes'
``rslt_`` inputs. Those nets run straight from the top's pins to the lanes
and carry no cell: at FF the lanes' registers lie about 60 ps after the
top's mean, since the trunk's delay is mostly wire and the delay buffers'
mostly cell, and the two scale apart between the corners. The fix belongs
in the lane, as a negative minimum budget on ``rslt_``.

Legalisation after the repair failed in trial t12 on 208 buffers that the
repair had put over the lanes inside the fences' span. They now join the
fence below them first (``adopt_fence_cells``) and may move down 200 um.

The routed trunk
----------------

Read on top-10's routed database, the trunk is eight BUFx24 stages in a
row, one under each lane, and each stage's net of about 115 um ran on M4
(one on M6): the router took the clock's lowest allowed layer with default
width, and a lane pitch cost about 95 ps. The lanes' pins saw the clock at
491 to 741 ps against 506 ps for lane 7 on placement estimates, which is
the 570 ps spread of ``runs/signoff-2.rst``.

Trials t13 and t14: the trunk on M5 to M7 with the double-width rule
====================================================================

Both start from a copy of top-10's placed database, allow the clock M5 to M7
only, and give the port net and the trunk's nets a rule of double width and
double spacing on M5 to M7. On global-route parasitics at SS a lane pitch
costs about 50 ps, lane 7's pin sees the clock at 469 ps and the eight pins
at 469 to 522 ps; after the delay buffers every group (the lanes' pins plus
the lane's 212.7 ps, the lanes' reset registers, the top's registers at
722 ps and ``ctrl_clk``'s at 744 ps) lies within 682 to 744 ps.

The window of 100 ps is within reach; the cap of 595 ps is not, on this
trunk: lane 7's pin alone takes 430 to 470 ps, and the lane adds 212.7 ps
where the plan gives it 170. The cap stays a listed miss until the lane's
insertion delay comes down or the trunk becomes a tree (from the pin to the
middle of the strip, then halves and quarters), which would also take out
the cross-corner skew of a long chain. The tree was not built.

A re-balance on the global routes (measure each group on the routes, add
delay buffers by the measured delay of one buffer, route again) was tried in
the routing stage: once it adds cells to the database after global routing,
``repair_design`` stops with EST-0104 (inconsistent parasitics state), and
``insert_buffer`` at that point crashed (SIGFPE in detailed placement). The
routing stage keeps its hook for it, which no level uses; the balance stays
on placement estimates, with the trunk's layers and rule as above.

Run top-11 takes the layers and the rule into the flow
(``flow/rrx_top/setup.tcl``, ``flow/rrx_top/cts.tcl``), and clocks each
lane's reset register from its lane pin after that lane's delay buffers, so
that it needs only the lane's insertion delay in buffers of its own (8 each,
against 8 to 23 when it hung on the trunk taps).

The top's supply drop
=====================

Run signoff-2 read 8.48% on VSS and 4.23% on VDD against 2.5%, bumps as
sources. Read on top-10's database:

- VSS: the worst node is the strip's last VSS rail, 1.07 um below the
  lanes. The lanes' grid halo of 1 um stopped the strip's M5 straps at
  y = 29.717 um, short of the VIA45 enclosure over that rail, so only 5 of its
  173 via stacks from M2 to M5 were made and the rail fed the cells along it
  sideways. With a south halo of 0.5 um all 173 stacks are made (checked on
  a floorplan-stage database); run top-11 carries it.
- VDD: the worst node lies at the middle of a lane (x about 407 um, y
  127.158 um for lane 3), the node at which the check enters that lane's
  whole current (about 51 mA) into the top's grid. Whether that is the
  lane's real feed, which comes through its M5 straps and the via stacks
  from M8 all over the lane, or an artefact of the one entry point, is not
  settled; the figure stays a listed miss.

Run top-11
==========

Top-11 builds the top with ``make`` from commit ``28e7e5d`` on the views of
run lane-12 (registers 212.7 ps beyond the lane's pin at SS, as lane-11):
the clock on M5 to M7, the trunk's rule, the lanes' reset registers clocked
from their lane pins, and the south halo of the lanes' grid. Stage times:
clock tree 450 s, global route 666 s, detailed route 1,191 s on twelve
threads, routed repair skipped (41 s), finish 74 s.

The first build at commit ``0d6c229`` stopped in the routing stage: the
incremental route after the repair ended on GRT-0229 (vertical edge usage
65535 against a limit of 3,400 at GCell 757, 1, about x = 454 um at the
south edge among the issue pins). A usage of 65535 is an unsigned underflow
in the router, not congestion. Two trials from that build's clock-stage
database: g2 took every non-default rule off the nets (30: the trunk's 9 and
the tree builder's own) before ``global_route -start_incremental`` and
stopped the same way; g1 took them off in the stage's hook, after it, and
passed. Top-11 does what g1 did, so detailed routing draws the trunk at
default width on M5 to M7, and the rule serves only the first global route.

Clock
-----

On placement estimates (clock wires at M6 values) lane 7's pin sees the
clock 505.8 ps after the port, as in top-10, and every group lies within
708 to 731 ps: the lanes' pins plus 212.7 ps after 2 to 15 delay buffers,
each lane's reset register after its lane's buffers and 8 of its own, the
top's register tree at 708.4 ps and ``ctrl_clk``'s registers at 727.5 ps.
On global-route parasitics the top's registers lie at 722 to 746 ps.

The flow's report after routing put the top's registers at 440 to 651 ps,
but it came from an extraction timed in the same session, which reached the
timer with far less wire delay than the written SPEF: the core reset
synchronizer's second register reads 516 ps that way and 662 ps from the
SPEF, as in sign-off
(``flow/abstract.tcl`` says more, and the flow now reads the SPEF back). The
cross-hierarchy figures of sign-off's extraction are in
``runs/signoff-3.rst``: the top's registers at 661 to 858 ps (mean 681 ps),
the lanes' sinks from 835 ps (lane 0's mean) to 949 ps (lane 6's).

Global and detailed route
-------------------------

No overflow (6.8% of all resources used). On global-route parasitics setup
is -178.5 ps (a queue entry through one inverter to ``bcast_lit[73]`` of lanes
3 to 7, slew 2.1 ns at the far pin), TNS -2,492 ps, hold -39.5 ps at FF.
Detailed routing ended after its four iterations with 24 markers (6,534,
1,632, 1,266, 84, 24): 13 (3 spacing, 10 recheck) within 6 um of the
south edge at x = 450 to 456 um, y = 1.6 to 1.9 um, where the global router's
underflow was; 10 (6 end-of-line keep-out, 1 end-of-line spacing, 1 cut
short, 2 shorts) at x = 482.8 um, y = 23.1 um in the strip, the spot of
top-10's 16 markers; and 1 short at x = 439 um, y = 8 um. Read from
the SPEF, setup is -64.0 ps at SS, as in sign-off (the same-session
extraction read +40.5 ps).

Trial p1: the grid's M5-to-M8 via stacks
========================================

The kit's deck flagged 834 M6 shapes taller than 640 nm (M6.W.2) and 55,732
V6 cuts closer than 45 nm (V6.S.1-2-3) on top-11 (``runs/signoff-3.rst``),
all in the grid's M5-to-M8 stacks: in the window at x = 455 to 467 um,
y = 1.7 to 5.7 um, each M6 pad is 0.12 by 1.572 um and the V6 rows stand
34 nm apart, the spacing table's default, where the deck asks 45 nm. A
reading of the floorplan database (every VDD and VSS via of the grid, its
tallest M6 shape and its closest V6 rows) gave 1.572 um and 34 nm for
top-11's floorplan, and 0.444 um and 46 nm for the same floorplan with
``-cut_pitch {0.078 0.078} -max_rows 6 -max_columns 6`` on both M5-to-M8
connects, with the same 3,807 stacks. Commit ``84e59ee`` put those settings
into the floorplan, and commit ``46f88e8`` took them out again, since the
top built with them stopped in its routing stage (top-12, below). The deck
has not run on a top built with them, and the drop through stacks of at most
36 cuts each is not measured.

Top-12: a build of commit ``84e59ee`` (stopped)
===============================================

Top-12 was started with ``make`` from commit ``84e59ee`` (lane views read
from the SPEF, the grid of trial p1) on lane-12's routed database. The lane's
last stages ran again (repair stage skipped, 38 s; finish 61 s; the three
views 68, 66 and 67 s), and its slow view now gives 322.0 ps of insertion
delay. The top's clock stage put lane 7's pin at 519.9 ps and every group at
828.6 to 854.1 ps on placement estimates (setup -15.2 ps, hold -27.6 ps at
FF after its repair).

The routing stage stopped in ``repair_timing -setup`` after global routing,
with the non-default rules already taken off (FLW-0063, 30 nets)::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (139, 33) usage=65535 limit=3400

So taking the rules off after ``-start_incremental`` (trial g1) does not
keep the incremental route from this underflow: it came back at another
place, at the first repair move, on a design that differs from top-11 only
in the lanes' views and the grid's via arrays.

Top-12c ran the same ``make`` from commit ``7f6ce0c``, which has the new lane
views and the old grid: its routing stage passed (1,159 s). The grid's
settings of trial p1 were then taken out of the flow (commit ``46f88e8``),
whose flow files equal ``7f6ce0c``'s. What in the via arrays sets off the
underflow is not known.

Top-12c went on to the GDS: detailed routing 1,238 s with 20 markers left
after its four iterations (6,725, 1,654, 1,441, 41, 20), routed repair
skipped, finish 85 s. Read from its SPEF at SS, setup is -70.6 ps (TNS
-2,253 ps) and hold at FF -118.7 ps, and the top's registers lie at 789 to
922 ps (mean 811 ps, the latest lane 7's reset register) against the
balance's 841.9 ps. It has not been through sign-off or the project's flat
checks.

Trial g3, from top-12's clock-stage database, took every non-default rule
off before the first global route (none on the nets at any point of the
stage): the repair then ran through without GRT-0229, and the incremental
route after it ended with congestion (GRT-0116), which stops the stage; the
first global route had none (6.6% of all resources used). Where the
incremental route found it is not known: its congestion report was not
written.

Trials g4 and g5: the incremental route's congestion
====================================================

Trial g4 repeated g3 and let the incremental route end congested. It raised
the same warning and printed no congestion report, so its overflow is not
known from the log::

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Trial g5 read g4's database and ran a full global route on it, with the
trunk's rule back on its nets: 23 s, no overflow on any layer (6.67% of all
resources used). The routing stage now ends that way: the incremental route
may end congested, and a full global route follows it and must end without
overflow. ``make`` then stops the stage on any overflow in the log's final
congestion reports (``scripts/route_overflow.sh``).

Top-13: the new grid and the trunk's rule in detailed routing
=============================================================

Top-13 is a ``make`` build of commit ``c86df74``: the grid of trial p1, no
non-default rule on any net through global routing, the trunk's rule (double
width and spacing on M5 to M7) put back for the final full global route and
detailed routing, and eight router iterations. Stage times: clock tree
516 s, global route 1,116 s, detailed route 2,064 s on twelve threads.

The routing stage passed. Its first and final routes have no overflow, and
setup on global-route parasitics is -219.8 ps (TNS -14,485 ps), all on the
broadcast nets to lanes 3 to 7 (slews up to 1.9 ns at the far pins), and
hold -3.8 ps. Detailed routing ended with 28 markers after eight iterations
(7,086 after the first, then 119, 73, 31, 31, 28, 28). Every one of them
was caused by the rule: 27 are the LEF's rectangle-only rule on the trunk's
M5 drops, and 1 is the spacing between the ``core_clk`` and ``ctrl_clk``
pins, too close for the rule on the port's net. None is near the grid's via
stacks, where top-11 and top-12c had most of theirs.

The rule made the trunk slower, not faster. The router took parts of it
down to M2 to M4 and moved some of it to the middle of the strip, and the
extracted resistance of its first stages doubled (``clock_trunk0_net``
4,630 ohm against 2,272 ohm in top-12c). Lane pins at SS, placement estimate against
SPEF:

======= ======== ============= ==============
lane    x (um)   estimate (ps) SPEF (ps)
======= ======== ============= ==============
0       1        541.3         529.0
1       118      515.5         525.3
2       235      519.4         586.3
3       352      526.8         624.0
4       469      530.9         643.2
5       586      507.5         627.7
6       703      512.6         641.1
7       820      520.5         651.7
======= ======== ============= ==============

In top-12c, with the trunk at default width on one straight M6 track, the
same pins read 534.0 to 602.6 ps. There the error grew along the trunk: its
first three stages took 17 to 19 ps of wire each, as estimated, and the
later ones 24 to 33 ps, where the strip's M6 signals run beside it; the
delay chains of the western lanes matched their estimate within 7 ps. Its
top registers came 33 ps earlier than estimated (811 ps against 843.5 ps on
average) and ``ctrl_clk``'s 63 ps earlier (779 ps against 841 ps), from the
long wires ahead of their trees, which the estimate's M6 values overstate.

Top-13's SPEF gives setup -112.2 ps (TNS -3,442 ps) at SS in the flow's
final report. It was not signed off. The rule is out of the flow again
(commit ``a9763a1``).

Top-14: the new grid at default width
=====================================

Top-14 is a ``make`` build of commit ``a9763a1`` on lane-12's views: the
grid of trial p1, no non-default rule on any net, the full global route
after the incremental one, and up to eight router iterations. Stage times:
clock tree 504 s, global route 1,071 s, detailed route 1,630 s on twelve
threads, routed repair skipped, finish 99 s.

Both global routes end without overflow (6.7% of all resources used). On
global-route parasitics setup is -149.4 ps (TNS -9,317 ps), again on the
broadcast nets to the eastern lanes, and hold -37.6 ps. Detailed routing
ended clean after seven iterations (6,721, 1,355, 1,194, 37, 7, 7, 0
markers): the markers that top-11 and top-12c kept beside the grid's via
stacks at the south edge did not come back. Read from the SPEF at SS in the
flow's final report, setup is -70.0 ps (TNS -2,663 ps).

The trunk runs on M6 at default width, with short hops down to M4 where the
grid's via stacks stand in its track. Its extracted stages carry 1,650 to
2,880 ohm and 19 to 37 fF, against 1,376 ohm and 20.4 fF from the M6 values
that the balance uses, so each stage's wire is 7 to 24 ps slower than
estimated, and lane 7's pin reads 622.9 ps against 520.5 ps. The lanes'
pins lie at 533.3 to 622.9 ps and their reset registers at 835 to 942 ps.
Sign-off of top-14 is in ``runs/signoff-4.rst``.

Trial e1: the routed repair on top-14
=====================================

The top's repair stage (``flow/eco.tcl`` at commit ``0776746``) ran on
top-14's routed database and SPEF with ``eco_skip`` unset and four router
threads, on the lane views of lane-12. The repair found 41 slew violations
(11 resized, 2 buffers) and 106 setup endpoints (142 resized; worst -48.9 ps
after it, at ``scan_out[41]``), and of 1,173 hold endpoints it could pad
only ten: the rest are the ``rslt_`` inputs of the lanes, wired straight
from the top's ports, where no cell may go (RSZ-3017 for each). Detailed
routing took 58 min 36 s and left 19 markers (14,097 after its first pass,
then 3,824, 2,435, 402, 153, 65, 24, 19 and 19). The stage's own extraction
then read setup -573.9 ps and hold -142.2 ps, which this trial did not
trace. With markers left and that figure unexplained, the stage stays
skipped in the top's setup.
