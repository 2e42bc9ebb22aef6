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
  synchronized inside the block. Either may be asserted alone.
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

The block is timed at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and at
the fast corner for hold. The budgets that the block assumes of its
neighbours, counted from the mean clock arrival at the port registers:

============ ========= ========================================
interface    direction budget outside the block (func)
============ ========= ========================================
``issue_``   in, out   470 ps
``rslt_``    in        420 ps
``opnd_``    out       370 ps
``ctl_``     in, out   940 ps
scan ports   in, out   5 ns of the 10 ns shift period
============ ========= ========================================

Clock insertion from the pin to the registers is planned at 440 to 540 ps for
``core_clk`` and in the same window for ``ctrl_clk``. The specification's caps
are 595 ps and 714 ps, with 100 ps of skew per domain, which the shader core
balances against the ALUs and the sequencer.

Power
-----

VDD and VSS are on an M8 and M9 mesh fed from bumps every 50 um. The lanes
take their supplies on M5 straps through via stacks from the mesh. The static
drop limit of 3% per rail is shared as 2.5% in the top and 0.5% in the lanes.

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
``LEVEL.spef``          parasitics of the routed level        ``flow/finish.tcl`` (ECO: updated rules)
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
