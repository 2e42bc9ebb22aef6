Guilin-RRX integration notes
============================

Guilin-RRX is delivered as one hard macro, ``rrx_top``, that contains
``NUM_LANES`` placed copies of the hardened partition ``rrx_lane``. These notes
list what the shader core needs to connect it, time it and power it. Port
behaviour is specified in "Guilin-RRX interface", and sizes and budgets are
derived in "Guilin-RRX plan".

Connections
-----------

* ``core_clk`` comes from the shader core's clock spine and enters at the
  southwest corner. ``ctrl_clk`` is the same source divided by two, with
  rising edges aligned with ``core_clk``, and enters beside it. The two are
  synchronous and their crossings inside the block are timed, so the divider
  must keep that phase.
* ``core_rst_n`` and ``ctrl_rst_n`` are asynchronous and active low. Each is
  synchronized inside the block. Either may be asserted alone. The minimum
  pulse width is given under Resets in the Guilin-RRX interface.
* ``issue_`` connects to the sequencer. It is a valid/ready link, and
  ``issue_ready`` comes from a register.
* ``opnd_`` and ``rslt_`` of lane n connect to the ALU of lane n. Their pins
  lie on the north edge straight above the lane, slot by slot (X, Y, Z, W).
  The ALU must return the results of each work-item exactly ``ALU_LATENCY``
  cycles after their operands were launched; anything else is reported as a
  result error.
* ``ctl_`` is an AXI4-Lite slave on ``ctrl_clk``, at the west end, with
  ``ctl_irq`` as a level interrupt.
* ``scan_en``, ``scan_in`` and ``scan_out`` carry the scan chains, three of the
  top and five of each lane.

Timing
------

The block is timed at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
30 ps of setup uncertainty, and at the fast corner for hold (10 ps). Every
input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF in
both modes. The budgets that the block assumes of its neighbours, counted
from the mean clock arrival at the port registers:

============ ========= ============================ ==========
interface    direction budget outside (func, max)   min
============ ========= ============================ ==========
``issue_``   in, out   470 ps                       0
``rslt_``    in        420 ps                       0
``opnd_``    out       370 ps                       0
``ctl_``     in, out   940 ps of ``ctrl_clk``       0
scan ports   in, out   5 ns of the 10 ns shift      0
============ ========= ============================ ==========

The port budgets' derivation is in "Guilin-RRX plan" (Top port budgets).
``scan_in[2]`` and ``scan_out[2]`` are timed on ``ctrl_clk``, the other
scan ports on ``core_clk``.

Clock insertion and skew
------------------------

The figures are the sign-off command's (``clock_arrival`` is the mean
arrival at the registers, counted from the clock pin) and the project's
clock check, which follows every sink across the hierarchy at SS.

============================= =========================================== =========
clock pin                     insertion and skew                          run
============================= =========================================== =========
``rrx_lane`` ``core_clk``     mean 288.7 ps at SS, 228.1 ps at TT,        lane-21
                              193.1 ps at FF; skew 56.0 ps; clock slew
                              36.5 ps
``rrx_top`` ``core_clk`` to   391.3 to 400.3 ps at SS on the routed       top-23
the eight lane pins           parasitics (spread 9.0 ps)
``rrx_top`` ``core_clk``      top registers' mean 689.5 ps at SS,         top-23
                              563.9 ps at TT, 494.1 ps at FF; port skew
                              26.3 ps; clock skew 41.2 ps; clock slew
                              25.8 ps
``rrx_top`` ``core_clk`` to   630.2 to 754.5 ps at SS (124.3 ps), against top-23
every sink                    the 595 ps cap and the 100 ps window
``rrx_top`` ``ctrl_clk``      registers' mean 678.7 ps at SS; up to       top-23
                              720.4 ps against its 714 ps cap
============================= =========================================== =========

The top's own core registers are aimed 45 ps after the lanes' mean at SS
(719.4 ps on run top-23, for the lanes' mean and the trunk), so that the
corners' drift of the lanes' tree against the top's delay cells leaves hold
at the ``rslt_`` inputs at FF. The 595 ps insertion cap is missed, and the
shader core must balance the ALUs and the sequencer against the arrivals
above; ``signoff/pending`` lists the misses, ``ctrl_clk``'s cap included. The ECO lane's arrivals are
given below. Across the ECO builds (runs kit-e9 and kit-t3) the clock check
reads ``core_clk`` sinks from 697.0 to 835.2 ps and ``ctrl_clk`` up to
767.6 ps at SS.

Power
-----

VDD and VSS are on an M8 and M9 mesh fed from bumps every 50 um each way
(``signoff/rrx_top.power.toml``, written from the floorplan by
``scripts/bump_sources.tcl``). The lanes take their supplies on M5 straps
through via stacks from the mesh. The static drop limit of 3% per rail is
shared as 2.5% in the top and 0.5% in the lanes. Sign-off reads 0.35% in
the lane (run lane-21) and 1.35% (9.4 mV) at the top (run top-23, on the
lanes of run lane-22).

Scan chains
-----------

============ ============ ============ ====================================
level        chain        clock        flip-flops (run)
============ ============ ============ ====================================
``rrx_top``  0, 1         ``core_clk`` 444 and 443 (top-23)
``rrx_top``  2            ``ctrl_clk`` 56 (top-23)
``rrx_lane`` 0 to 4       ``core_clk`` 920, 920, 920, 920 and 916 (lane-21)
============ ============ ============ ====================================

Lane n's chains are ``scan_in`` and ``scan_out`` bits 3 + 5n to 7 + 5n, 43
bits in all. Shift runs at 100 MHz on both clocks with ``scan_en`` high.
``make scan-flush`` flushes every chain of both final
netlists in simulation.

What the kit-update ECO changed
-------------------------------

The kit update bans SLVT cells below x1 (the xp5 filler included) and every
inverting AND-OR gate of four or more inputs in every Vt. The frozen flow
keeps the wide AOI and OAI gates and the small SLVT cells out through
``dont_use``, but places the nested A2O1A1I, A2O1A1O1I and O2A1O1I gates
(1,880 in the lane, 124 at the top of run top-23) and fills with the SLVT
xp5 filler. The ECO splits each nested gate into an AO21 or OA21 and a
NAND2, NOR2 or AOI21 of the same Vt, and repairs timing under the update's
12% more wire capacitance on M2 to M7. It fills with the R and L fillers
and the two-site SLVT filler; a gap of an odd number of sites beside an
SLVT cell is filled with LVT from a one-site LVT filler at its end, and
where such a gap lies between two SLVT cells one of them becomes LVT
(106 fillers and 28 hold and input buffers in the lane).

Under this ban the ECO lane signs off (run kit-e9 on lane-22,
``runs/signoff-13.rst``): SIGNOFF PASS at ``rrx_lane-eco``, setup +21.3 ps
at SS, hold +8.3 ps at FF, skew 62.2 ps, its mean clock arrival 8.6 ps later
at SS than lane-22's (297.2 against 288.7 ps), drop 0.37%, 36.9 mW. Its
hand-off (``build/handoff/eco/rrx_lane``) replaces the frozen lane's views
for a top under the update. The ECO top (run kit-t3: run kit-t2's rounds
on top-23 and the closing stages, ``runs/signoff-14.rst``) signs off
(SIGNOFF PASS at ``rrx_top-eco``; setup +3.5 ps at SS, hold +11.9 ps at
FF), and its hand-off (``build/handoff/eco/rrx_top``) is the top's under
the update.

Hand-off views
--------------

``make handoff`` collects the views of both levels for the frozen build and
for the kit-update ECO build, in ``build/handoff/frozen/LEVEL`` and
``build/handoff/eco/LEVEL``. Each folder holds a ``SHA256SUMS`` of its files.

======================= ===================================== ========================================
file                    content                               written by
======================= ===================================== ========================================
``LEVEL.gds``           layout with cells and lanes           the GDS step of the level's build
``LEVEL.v``             netlist without fill and taps         ``flow/finish.tcl``
``LEVEL_CORNER.spef``   parasitics of the routed level, one   ``flow/finish.tcl`` (ECO: updated rules)
                        file a corner (slow, fast, typical)
``LEVEL.MODE.sdc``      constraints of ``func`` and ``shift`` the timer, from the committed SDC
                                                              on the routed level and its SPEF
``LEVEL.pins``          pin order by edge, with layer         ``flow/handoff.tcl``
                        and centre
``rrx_lane.lef``        the lane's abstract                   ``flow/abstract.tcl``
``rrx_lane_CORNER.lib`` the lane's timing view at slow,       ``flow/abstract.tcl``, one session a
                        fast and typical                      corner
======================= ===================================== ========================================

The committed SDC files count the port budgets from the registers' mean
clock arrival through procedures of the sign-off command, so the hand-off
SDC is the timer's own copy, with each budget tied to the register that
stands at that mean (``-reference_pin``). The lane's Liberty is written in
one session per corner from an SDC without ``set_driving_cell``. The top has
no abstract of its own in the hand-off. ``handoff-frozen`` and
``handoff-eco`` make one build each.
