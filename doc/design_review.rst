Design review
=============

Each fault found in the architecture plan is listed with its failing case,
the fix that the design now carries, and the test or run that covers it (edges
count from the issue handshake, A is the wait for the next window, and a run
marked planned does not exist yet).

Findings of the review
----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - item
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - B0 writes R5.x and B1 reads it, accepted at edges 0 and 1. B1's hazard
       compare ran before B0 was in the hazard table, so B1 read the old R5.x
       at edge 8 and B0 wrote it at edge 19.
     - serious
     - Every accepted bundle enters the hazard table at swizzle stage 1 in
       issue order. A read of a register that a bundle in windows w - 1 to
       w - WDELAY writes is forwarded from that bundle's result buffer.
     - bench run ``hazards``, dependent pairs at distances 1 to 4, back to
       back and with gaps of 1 to 3 cycles
   * - 2
     - Bundles accepted at edges 0 and 4 with A = 2. B1 reloaded swizzle
       stage 2 at edge 6, and the banks read B1's cycle-2 addresses for B0.
     - serious
     - One command per window carries all three read addresses of every
       bank, and the lane sequences the reads by phase from its input
       register.
     - bench run ``bursts``, back-to-back bundles with distinct addresses in
       all three read cycles of every bank
   * - 3
     - With ``issue_valid`` held at 1, the queue and both swizzle stages
       filled. A bundle accepted at edge 8 launched at edge 28 (20 cycles),
       and the second bundle of a burst took 14.
     - serious
     - ``issue_ready`` is a register that admits a bundle only when no
       accepted bundle is left in the top, so no earlier than the first read
       edge of the bundle ahead. The queue has one entry.
     - latency of at most 12 asserted on every bundle of every bench run,
       ``workload`` and ``bursts`` included
   * - 4
     - A PV user issued 4 edges after its producer took 13 to 15 cycles. A
       read after write that waited for the bank write took 20 to 23.
     - serious
     - Forwarding from the result buffers, a wait of one window only for PV
       and distance-1 forwarding when NEAR is 2, and the admission rule.
     - bench runs ``pv_chain`` and ``hazards`` with the latency assertion
      
   * - 5
     - A reject registered at core edge 6 was high only until edge 7. The
       control domain samples at core edges 6 and 8, so the error bit, the
       interrupt and the reject count were lost.
     - serious
     - Status crosses as levels, sticky bits and counters, and commands as
       levels held for a whole control cycle. The cause bits live in the core
       domain.
     - bench run ``error_parity``, errors on both core-edge parities with the
       cause bits, counters and ``ctl_irq`` checked after each
   * - 6
     - Work-item 3 of bundle N left at cycle t and a two-cycle core reset hit
       the lanes at t + 3 and t + 4. The ALU's results came at t + 5 and
       t + 6 with nothing due, and the block halted on a result error. With a
       longer reset they came during reset.
     - serious
     - Lanes ignore ``rslt_`` during a core or soft reset and for
       ALU_LATENCY + 4 edges after it, and neither check nor capture it then.
     - bench run ``core_reset``, a core reset alone in mid-traffic with the
       ALU still returning results, no error after it and a bundle accepted
       at R + 2
   * - 7
     - Bundle N was rejected at edge 2. The stop went through the control
       domain and ``issue_ready`` fell near edge 5, so up to four later
       bundles ran with the wrong PV and over N's sources.
     - serious
     - A reject stops issue at its stage 2 edge in the core domain. Under the
       admission rule no bundle is ever accepted behind one still in the
       swizzle stages.
     - bench run ``reject``, a rejected bundle in mid-traffic with nothing
       after it executed and the counters and status checked
   * - 8
     - A 15 um SRAM channel mouth gives about 547 usable M3 and M5 tracks for
       512 data nets (94%), and 1,024 nets (187%) with the hold registers in
       the channel.
     - serious
     - 22 um channels with about 800 usable tracks (64%), and the hold
       registers north of the mouths.
     - the flow's global route of the lane (runs lane-10 and lane-11): no
       overflow, M3 at 50% overall, the channels at 50 to 85% of their tracks
       in the congestion map of lane-10 (``doc/lane_congestion.png``);
       detailed routing ended with no marker in both (``runs/lane-route.rst``)
       and again in run lane-12, rebuilt by ``make`` (``runs/signoff-3.rst``)
   * - 9
     - In a 97 x 190 um lane the SRAMs take 30.5%, which leaves 3,228 um2 at
       48% for about 25,000 cells. That gave 53 to 58% after the clock tree.
     - serious
     - A lane of 110.88 x 200 um, with the final outline set by trial
       placement and recorded in the runs.
     - the project's utilization check (``scripts/check_floorplan``): 43.78%
       on the placed lane (run lane-5), 46.1% and 46.26% on the routed lanes
       of runs lane-10 and lane-11, and 46.26% on lane-12, under the 48% limit;
       47.17% on runs lane-19 and lane-20 (684 rows), under the locked 47.5%
       to 50% window, and 48.51% on run lane-21 (669 rows, passing;
       ``runs/signoff-9.rst``)
   * - 10
     - The clock trunk and the broadcast ran east-west on M7, which is
       vertical in the kit.
     - serious
     - The trunk runs on M6 with the double-width rule and the window
       commands run on M6. M7 carries only drops.
     - the top's clock stage (``flow/rrx_top/cts.tcl``) builds the trunk
       east along the strip on M6. Run top-10 let the router take M4 to M7,
       and the trunk went down to M4 (about 95 ps a lane pitch); since run
       top-11 the clock routes on M5 to M7. The double-width rule is not
       used: with it on, the incremental global route stopped on a router
       fault (GRT-0229, runs top-11 and top-12), and in detailed routing
       (run top-13) the trunk went down to M2 to M4 in places and reached
       the far lanes up to 131 ps late. At default width (run top-14) the
       trunk runs on M6 with short hops to M4 in places, and its stages are
       7 to 24 ps slower each than the estimate (``runs/top-route.rst``);
       the planned rule stays open
   * - 11
     - At 1.3 to 1.5 W/mm2 over the lanes, point-source bumps give about 2.2
       to 2.5% of drop in the top against a 2.0% share.
     - serious
     - 0.5% for the lane and 2.5% for the top as the locked limits, bumps
       modelled under their pads, and extra M8 straps over the SRAM rows.
     - the sign-off IR check of ``rrx_lane``: 0.64% on VDD and 0.68% on VSS
       in run signoff-1, worst at a channel row end 3.8 um from a strap; with
       the straps moved against the row ends (run lane-11) it passes within
       0.5% (run signoff-2). The top's check with the bumps as sources
       (run signoff-2) read 4.23% on VDD and 8.48% on VSS against 2.5%; the
       VSS figure came from the strip's last rail, which had 5 of its 173 via
       stacks to M5 (``runs/top-route.rst``). Run signoff-3, with the lanes'
       grid halo narrowed at the south: VDD 4.23% and VSS 7.56%, every
       worst node a lane's own node at its middle, where the check enters
       the lane's whole current; the top's cells read at most 0.66% and
       1.19%. Run signoff-4, with the via arrays limited for the DRC deck:
       VDD 5.77% and VSS 8.79%; with each lane's current spread along its
       straps (``make ir-spread``) 3.25% at the north end of lane 0's straps
       and 3.30% in the strip, where no VSS bump stood. With the VSS bumps
       moved onto the VDD bumps' rows the spread figure on VSS is 2.28% and
       the check's 8.92%. Still a miss in ``signoff/pending``
   * - 12
     - With the lane clock pin where the two inner macros meet, the clock ran
       84 um north to its first buffer and back down the channels to the
       SRAMs and the input register, adding 60 to 70 ps.
     - serious
     - A 10 um row strip under the macros holds the clock root, the ICGs and
       the input register, with ``core_clk`` in the middle of the south edge.
     - the lane's tree runs from the strip; the routed lane's registers lie
       159 to 220 ps beyond its pin at SS in run lane-10 and 175 to 241 ps in
       runs lane-11 and lane-12 (the flow's extraction), against 170 ps
       planned. The project's insertion and skew check (``make
       clock-check``) reads the whole hierarchy: in runs signoff-3 and
       signoff-4 each lane's sinks, clock gates included, spread over
       213.7 ps
   * - 13
     - Read literally, a PV user was held until the results had returned,
       which cost two or three windows.
     - minor
     - The wait is exactly one window, and only when NEAR is 2.
     - bench run ``pv_chain`` with the latency assertion
   * - 14
     - The next command reloads the lane input register at C(w) + 4, while
       work-items 1 to 3 still need the selects and literals up to C(w) + 8.
     - minor
     - Staging also copies the selects, modifiers and literals (212 bits),
       and the lane's flip-flop estimate includes them.
     - bench runs ``workload`` and ``bursts``
   * - 15
     - Checked against the DMACR and DMASR tables of the AXI DMA IP usage
       notes, section 1, the plan's bits differed in the polarity of Halted,
       in which bits are write-one-to-clear, and in having an error clear
       RS.
     - minor
     - Halted has the table's polarity, the cause bits are read-only, only
       Err_Irq is write-one-to-clear, and an error leaves RS alone.
     - bench runs ``run_stop``, ``reject`` and ``result_errors``
   * - 16
     - The requirements give ``issue_`` only an input delay, so the 470 ps
       output budget on ``issue_ready`` has no source.
     - minor
     - None in the design. The budget is a decision of the plan and is held
       in the top's sign-off configuration.
     - the top's sign-off timing of port budgets (planned)
   * - 17
     - Latency could be read to the launch of the first operand or to its
       capture by the ALU.
     - minor
     - Latency is counted from the issue handshake edge h to the launch edge
       T of work-item 0.
     - the latency assertion of the bench
   * - 18
     - Mirrored macros placed flush with the lane edge put their M4 pins half
       a track off the grid.
     - minor
     - The macros are placed on the M4 track grid.
     - the project's floorplan check (``scripts/check_floorplan``) and the
       lane global route (planned)
   * - 19
     - The SRAM's 50 ps input hold at every corner takes about five buffers
       on each of 552 SRAM inputs, 2,760 a lane.
     - minor
     - The SRAMs are clocked about 50 ps ahead of the registers that drive
       them, so clock-to-Q covers the hold. The plan's offset in the other
       direction would add to the hold requirement.
     - lane sign-off hold at the fast corner: in run signoff-1 no SRAM input
       was among the 68 hold misses; in run signoff-2, whose routed repair was
       skipped, 105 SRAM address inputs miss by up to 16.7 ps at FF. The tree
       puts the SRAM clocks level with the registers rather than ahead, so the
       inputs rest on hold buffers
   * - 20
     - A result that came late was written into the next bundle's slot,
       because the lane wrote on its own timing.
     - minor
     - Lanes write only on the top's write command, at the same edge in all
       lanes. An unexpected result is a result error and is not captured.
     - bench run ``result_errors``
   * - 21
     - The core reset ran about 1 mm from the west end to lane 7.
     - minor
     - The core synchronizer sits in the middle of the strip, and each lane
       takes the reset through one register stage under it, with a 300 ps
       budget into the lane.
     - bench run ``core_reset``; the top's sign-off timing (run signoff-2)
       meets the lanes' 300 ps reset budget, with each lane's reset register
       kept apart in synthesis and clocked from its lane's tap
   * - 22
     - Synchronizers that asserted on the clock left the ready outputs high
       for two cycles after the reset pin fell.
     - minor
     - ``issue_ready``'s register is cleared by the asynchronous stage, and
       the AXI readies are gated by the control domain's, so all fall with
       the pin. The logic takes reset at a clock edge (case a below).
     - bench runs ``core_reset`` and ``ctrl_reset``
   * - 23
     - With 6 lanes the top is about 3:1 instead of 4:1.
     - minor
     - None needed. The outline follows the lane count, which the
       requirements allow from 6 to 8.
     - the first synthesis set ``NUM_LANES`` to 8 (220,039 cells); the top
       is placed at about 4:1
   * - 24
     - An insertion of 550 ps left 45 ps under the 595 ps cap for the kit
       update's wire capacitance.
     - minor
     - Every ``core_clk`` sink lies in one 100 ps window that ends at 540 ps,
       which keeps 55 ps.
     - the project's insertion and skew check (``make clock-check``):
       core_clk sinks at 525 to 1,095 ps in run signoff-2, 548 to 986 ps
       in run signoff-3 and 659.8 to 961.3 ps in run signoff-4, so the
       window and the cap are both missed and listed in
       ``signoff/pending``; the ECO build is not made yet
   * - 25
     - OpenSTA passes no edge through an ICG whose test enable is held at 1,
       so a flow that fixes ``scan_en`` leaves the gated registers untimed.
     - minor
     - The flow's constraints leave ``scan_en`` free, and the sign-off modes
       hold it by case analysis.
     - sign-off timing in ``func`` and ``shift`` at both levels (run
       signoff-2); shift met setup at every corner at the top

Further cases
-------------

These cases were found by reading the plan after the review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - item
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - a
     - Reset assertion reached the synchronous-reset logic asynchronously, so
       lanes could take reset in different cycles. A bank write due at edge T
       was dropped in some lanes and done in others. ``issue_ready``, a
       synchronous-reset register, stayed high at the first edge in reset.
     - serious
     - The synchronizer also synchronizes assertion, with two plain flops
       behind the asynchronous pair. One register stage per lane and an
       identical one for the top's logic make every part take reset at the
       same edge. The ready outputs, and the control port's response valids,
       are gated by the asynchronous stage and fall at once.
     - bench runs ``core_reset`` and ``ctrl_reset``
   * - b
     - The soft reset did not reach the lanes, so a lane's result error could
       not be cleared, and a soft reset in mid-traffic was undefined.
     - serious
     - The soft reset stops issue and lets the bundles in flight finish. It
       then resets the top's core logic and every lane at one edge through
       the per-lane reset registers. CTRL.Reset reads 1 until it is done.
     - bench runs ``soft_reset`` and ``result_errors``
   * - c
     - With a separate result capture stage, ALU_LATENCY 7 gave stale PV,
       forwarded and written data.
     - serious
     - Results are captured straight into the result buffers, and WDELAY and
       NEAR follow from ALU_LATENCY for 2 to 7.
     - the latency sweep, all twelve bench runs rebuilt at ALU_LATENCY 2
       to 7 (``make test-latency``, 72 runs, in CI)
   * - d
     - The error state after a reset of one domain alone had conflicting
       definitions.
     - minor
     - The cause bits and the error stop live together in the core domain,
       survive a control reset, and are cleared together by a core or soft
       reset. Err_Irq is 0 after a control reset and is not raised again by
       causes already set. A core reset keeps Err_Irq.
     - bench runs ``ctrl_reset`` and ``core_reset``
   * - e
     - The lane's timing views held their setup and hold checks for a sharp
       input edge and set no slew limit on the lane's inputs. The top left
       its broadcast nets unbuffered across the eight lanes, 2,056 lane pins
       saw more than 320 ps and up to 1.75 ns, and the top's timing passed a
       path that the flat timing missed by 504.8 ps (run top-15).
     - serious
     - Each view's checks are tables over the input edge, written at 0 to
       320 ps, and every data input carries the cells' 320 ps limit, so the
       top buffers those nets and its slew check counts the lanes' pins
       (commit ``9345eed``).
     - the project's flat timing against the top's sign-off timing (run
       top-16: -101.0 ps against -81.0 ps at SS) and the slew check at the
       lanes' pins, in run top-16's whole sign-off run; ``make signoff`` on
       the change is still to be run

Closure findings
----------------

Items f to n were found by reading the signed-off runs of both levels
(runs lane-13 and top-15, and trial top-16) against the targets. Items o
to r come from a review of the redesigned clock plan by a reviewer who had
no part in it and read only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - item
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - f
     - The clock insertion misses its caps. ``core_clk`` sinks lay at 659.8
       to 961.3 ps against 595 ps and a 100 ps window, ``ctrl_clk`` at
       779.5 ps against 714 ps. Each lane spent about 340 ps from its pin,
       and the top's trunk reached lane 7's pin at 623 ps.
     - serious
     - The lane's tree starts at its pin, with LVT gates among their
       registers, groups balanced and the SRAMs 45 ps ahead; three designs
       landed within 15 ps, at a floor of about 240 ps set by the gating
       (``runs/lane-clock-tree.rst``). With the gated registers north of the
       banks the lane's registers lie 270 to 347 ps after its port (run
       lane-18). The top's new trunk reaches all eight lane pins within
       1.4 ps, at 301 ps on its own extraction, and the top's trees go to
       the lanes' mean (``runs/top-clock-trunk.rst``). Routed, the trunk's
       wires gain half their capacitance from their neighbours and the lane
       pins come at about 390 ps. Since run top-19 every core sink of the
       top hangs on the trunk below its root, and the repair stage corrects
       the heads on the routed SPEF, so the top's registers meet the lanes
       at SS (3.2 ps after the goal) and the sinks spread over 113.8 ps
       (621.0 to 734.9 ps); the cap stays open (``runs/top-balance.rst``).
     - ``make clock-check`` (fails on the cap and window) and sign-off's
       clocks group (passes) on runs lane-19 and top-19; open
   * - g
     - The repair on the routed database was skipped at both levels
       (DRT-1231), and the lane's setup, hold and slew misses rested on it.
     - serious
     - The stage reads the routed SPEF once per corner, locks unchanged
       cells around legalisation, reroutes every net whose cells moved or
       changed, and runs a second round on its own extraction, since the
       first round's estimates were up to 34 ps optimistic
       (``runs/lane-closure.rst``). On run lane-18 it ended at setup
       +24.8 ps and hold +8.0 ps with no marker, and sign-off's slack and
       electrical groups pass. At the top its first setup repair stopped
       once on GRT-0703 in the incremental global route (run top-18, on
       lane-18's views); on lane-19's views the same database repaired
       without it (trial e1), and run top-19 runs the stage at the top with
       no router marker. At the top the repair judges the nets that it
       touches on placement estimates, which understate the routed
       capacitance of the long strip nets by about 25%, so it left the
       error stop unchanged while reading it as met (``runs/top-balance.rst``).
       On run top-21 three rounds took setup from -81.1 ps to -2.9 ps and
       hold from -36.6 ps to -0.4 ps at sign-off, with no marker; the
       fourth stopped on RSZ-0074 in the slew repair, and the stage now
       ends with the round before in that case (``runs/signoff-8.rst``);
       it now goes on with that round's timing repairs instead. On run
       top-22, on lane-21's views, the first round's route left 244 to 288
       markers in the strip's middle on four tries (``runs/signoff-9.rst``).
       Those markers lay in the session's router model after a restart on
       DRT-1231, not in the database: a fresh router session reads the
       written database with no violation. Where the route leaves markers,
       the top's stage now runs that route check in a process of its own
       and goes on only if it passes (``make test-route-check`` shows it
       failing on two spoiled databases). Run top-22 then repaired in three
       rounds, from -66.5 ps to +11.7 ps of setup and from -44.5 ps to
       +5.8 ps of hold, and sign-off's slack and electrical groups pass at
       the top (``runs/signoff-10.rst``).
     - sign-off's slack and electrical groups on runs lane-21 and top-22
       (pass)
   * - h
     - The lane's port budgets assumed that its registers sit at the top's
       mean clock arrival; lane 7's registers came up to 115 ps later, so
       hold into lane 7 failed by 135.9 ps at FF.
     - serious
     - The lane writes its registers' mean beside its views and the top's
       trees are balanced to it; the derivation of every budget, the hold
       budgets included, is in the plan (Timing budgets). With the top's
       sinks on the trunk (run top-19) the levels meet at SS, and hold at
       the ``rslt_`` inputs misses by 25.6 ps at FF (80.7 ps on run top-18)
       through the corners' drift of item r. On run top-21 hold at the
       ``rslt_`` inputs passes at FF and setup misses by 2.9 ps at six of
       them (``runs/signoff-8.rst``); on run top-22 both pass at sign-off,
       and flat timing misses hold by 1.7 ps there (``runs/signoff-10.rst``).
     - flat timing at SS and FF and sign-off's slack group at the top;
       open
   * - i
     - 4,168 top ports met a lane pin with no buffer.
     - serious
     - Two rows above the lanes hold a fixed buffer over each operand and
       result pin (4,128), the result pins' an HB2xp67 for hold, and each
       lane chain's input and output has one in the strip
       (``runs/top-north-buffers.rst``).
     - sign-off's electrical group at the top: port buffers pass on run
       top-18
   * - j
     - The error stop from lane 0's ``stat_error`` through the OR over
       eight lanes to ``issue_ready``'s register missed setup.
     - serious
     - The lanes' clock now meets the top's (item f), and the path misses
       by 68.7 ps on run top-19 (123.0 ps on run top-18): 764 ps in the top,
       257 ps of it in two x0.2 five-input gates. Run top-20 keeps those
       gates out of the top's synthesis and puts the top's sinks 45 ps after
       the lanes'; a register stage would be an RTL change. On runs top-20
       and top-21 the path is met at sign-off.
     - sign-off's slack group at the top on runs top-21 and top-22: the
       error stop is not among the misses (top-22's slack group passes)
   * - k
     - Lane 7's chain ends reached ``scan_out`` with -50.1 ps of output
       setup, lane 7's clock being the latest.
     - minor
     - The trunk now reaches every lane alike, but on run top-18 the lanes'
       chain ends still miss by up to 64.1 ps: the lane's scan outputs took
       the top's 469 ps as their own budget, leaving nothing for the top's
       two buffers. With the lane's scan budgets at 549 ps (run lane-19) and
       the levels balanced, output setup passes on run top-19 (+24.3 ps at
       ``scan_out[17]`` in the flow's timing).
     - sign-off's slack group on run top-19 (output setup passes) and
       ``make scan-flush``
   * - l
     - The top's static drop read VDD 6.85% and VSS 9.28% at the lanes'
       own nodes against 2.5%.
     - serious
     - A band of M6 stripes across each lane's strap middles, M7 and M8
       stacked over it, M8 pairs at 10 um over the lanes and three M9 straps
       under each bump (``runs/top-ir.rst``). On run top-16's layout the
       sign-off check read 1.14% and 1.46%; on run top-22, 1.35%.
     - sign-off's ir check at the top on runs top-18 and top-22
   * - m
     - 46 lane pins and 19 top pins exceeded the 320 ps slew limit.
     - minor
     - The lane's routed repair mends them (none left on run lane-18). The
       top, with its routed repair running, has 2 at SS on run top-19
       (354.5 ps at ``place10218/A``, 324.4 ps at lane 3's
       ``bcast_lit[16]``; 27 on run top-18). Runs top-20 and top-21 have one,
       324.4 ps at ``place10900/A`` on the net of ``bcast_rd_addr[17]``,
       which three repair rounds left unchanged. The slew repair judges the
       violation on the routed SPEF but places buffers by a placement
       estimate of the net, which stays under the limit, and a BUFx24
       driver cannot be sized up; the top's repair now repairs such nets by
       length (``flow/rrx_top/eco.tcl``). On run top-22 the slew repair's
       56 buffers of round 1 left no pin over the limit, and the repair by
       length found nothing to do (``runs/signoff-10.rst``).
     - sign-off's electrical group at the top on run top-22 (pass)
   * - n
     - The kit update's 12% more wire capacitance had no measured margin.
     - serious
     - ``make kit-margin`` extracts a routed level with both rule sets. On
       run lane-18 the update costs 30.9 ps of setup slack on the flow's
       final timing (+7.9 to -23.0 ps) and 13.8 ps of insertion (346.8 to
       360.6 ps), against the 24.8 ps of setup slack that sign-off reads,
       so the lane keeps 6 ps too little. The kit update ECO
       (``runs/kit-eco.rst``) repairs the rest on its own build.
     - ``make kit-margin`` on run lane-18; the setup margin is open
   * - o
     - The redesigned clock plan, reviewed again: the latest lane register
       lies 319.6 ps beyond the lane pin and the routed trunk takes 399 ps,
       so the latest sink falls at about 719 ps against the 595 ps cap, and
       the 55 ps kept for the kit update does not exist. Balancing the top
       to the lanes only moves every sink near the lanes' time.
     - serious
     - Not fixed. The trunk would have to come in at about 220 ps routed
       with the lane as built, or the lane's tree well under its 240 ps
       floor. Listed as a missed target with its figure.
     - ``make clock-check`` and sign-off's clocks group; open
   * - p
     - The SRAM clocks lie 105.2 ps before the lane's latest register
       (241.6 against 346.8 ps in run lane-18), outside a 100 ps window,
       although the plan puts them inside it.
     - serious
     - Not fixed. The SRAM offset and the window conflict (item q); the
       clock check judges register and SRAM pins together.
     - ``make clock-check``; open
   * - q
     - The SRAM's 50 ps hold is argued at SS only. The offset comes from
       delay cells, which shrink at FF, and the clock stage sets 45 ps
       where the hold argument assumes 50 ps.
     - minor
     - Not changed. Sign-off's hold checks at FF cover the SRAM inputs, and
       the lane passes them with the hold buffers that the repair adds.
     - sign-off's slack group at FF on run lane-18 (pass)
   * - r
     - The drift between the top's registers and the lanes' mean at FF is
       never computed. The top's side is delay cells and the lane's is
       wire and cells, which scale differently, and a 7% difference uses up
       the 20 ps that the ``rslt_`` port buffers allow. ``core_rst_n`` has
       the same short path.
     - serious
     - Measured on run top-19: balanced at SS, the lanes' registers come
       about 37 ps after the top's at FF, and hold at ``rslt_`` misses by
       25.6 ps there (flat timing -15.0 ps at lane 5's result buffer). Run
       top-20 aims the top's sinks 45 ps after the lanes' at SS (about
       29 ps at FF), within the setup slack that the classes of path
       through the lane boundary keep (``runs/top-balance.rst``).
       Run top-20 still missed by 12.2 ps at FF, its held port buffers
       stopping the hold repair; the repair stage now steps those buffers
       to slower cells in place (-11.6 to +2.8 ps on a trial on top-20's
       database; ``runs/signoff-7.rst``). On run top-21 hold at the
       ``rslt_`` inputs passes at FF at sign-off; the steps cost the setup
       side 2.9 ps at six result ports of lanes 6 and 7, and one other
       endpoint misses hold by 0.4 ps (``runs/signoff-8.rst``). On run
       top-22, on lane-21's views, sign-off reads hold +5.8 ps at FF and
       setup +11.7 ps, and flat timing passes setup (+0.6 ps) but reads
       hold -1.7 ps at FF at lane 1's result buffer through ``rslt_``,
       about 7 ps worse than the views (``runs/signoff-10.rst``). On run
       top-23, repaired with 12 ps of hold margin, sign-off reads hold
       +10.4 ps at FF and flat timing -2.8 ps at lane 0's result buffer,
       where the capturing clock comes 73 ps after the lane register that
       the port's budget is launched against (``runs/signoff-12.rst``).
     - ``make flat-timing`` at FF (open, -2.8 ps on run top-23) and
       sign-off's hold at FF (pass on run top-23)
