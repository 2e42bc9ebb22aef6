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
