Guilin-RRX plan
===============

Guilin-RRX is the register read and swizzle crossbar of one VLIW shader SIMD,
built on ASAP7 for a 1,066 MHz core clock. Each of its ``NUM_LANES`` lanes
(8 planned, 6 to 8 allowed) reads four component banks of the vec4 register
file, picks each of a bundle's twelve operands from the read words, the
previous bundle's results or the bundle's literals, applies absolute value and
negate, and sends the operands of one work-item per cycle to its ALU. The
results come back on ``rslt_`` and are written to the banks when the top
commands it. At full rate every lane takes one bundle per four cycles, which is
12 operands per lane per cycle and 96 with eight lanes.

Ports, cycle timing, the hazard rules and the registers are specified in
"Guilin-RRX interface". This plan gives the structure, the floorplan, the
clocks, the power grid and the budgets, and derives the main sizes.

Levels and units
----------------

The design has two levels. ``rrx_top`` holds the shared logic in a strip along
the south edge, and ``NUM_LANES`` copies of the hardened partition
``rrx_lane`` stand in one row above it.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - level
     - unit
     - function
   * - ``rrx_top``
     - ``rrx_issue_queue``
     - bundle queue, one entry of 332 bits
   * - ``rrx_top``
     - ``rrx_swizzle``
     - two stages, the first for address compare, first appearance and
       hazard compare, the second for read cycles, operand selects and reject
   * - ``rrx_top``
     - ``rrx_scheduler``
     - window phase, admission and ``issue_ready``, hazard table, forwarding
       and waits, run/stop, error stop, soft reset sequence, window commands
   * - ``rrx_top``
     - ``rrx_ctrl_regs``
     - AXI4-Lite slave, control and status registers, ``ctl_irq``, on
       ``ctrl_clk``
   * - ``rrx_top``
     - ``rrx_reset_sync``
     - reset synchronizer, one for each clock domain
   * - ``rrx_lane``
     - ``rrx_bank_ram``
     - wrapper of ``fakeram_256x128``, one per component bank
   * - ``rrx_lane``
     - ``rrx_clock_gate``
     - wrapper of the kit's ICG, one per SRAM clock and per register group
   * - ``rrx_lane``
     - ``rrx_xbar``
     - work-item field select, component crossbar over 12 read words,
       4 literals and 8 result-buffer slots, modifiers, operand registers
   * - ``rrx_lane``
     - ``rrx_result_buf``
     - two result buffers, result check, PV and forwarding sources, bank
       write data

The lane input register and the hold and staging registers belong to
``rrx_lane`` itself.

Pipeline
--------

Every lane runs the same four-cycle bank window. A window has a command edge
C(w), three read edges and a write edge, which is also the next window's
command edge. A bundle accepted at edge h passes these edges:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - edge
     - level
     - event
   * - h
     - top
     - bundle captured in the queue entry
   * - h + 1
     - top
     - swizzle stage 1 registered
   * - h + 2
     - top
     - swizzle stage 2 registered, reject decided, counters updated
   * - C(w), at least h + 3
     - lane
     - window command captured by the lane input register
   * - C(w) + 1 to C(w) + 3
     - lane
     - bank reads 0, 1 and 2, with words 0 and 1 registered in the hold
       registers at C(w) + 2 and C(w) + 3
   * - C(w) + 4
     - lane
     - read word 2, hold registers, selects and literals loaded into staging
   * - T = C(w) + 5 to T + 3
     - lane
     - operands of work-items 0 to 3 launched on ``opnd_``
   * - T + i + L
     - lane
     - result of work-item i captured in the bundle's result buffer
   * - C(w + WDELAY + 1)
     - lane
     - bank write of the bundle's results in every lane

Latency from h to T is 8 to 11 cycles for a bundle that does not wait and
12 for one that waits a window on PV or forwarding. The top sends a command
to every lane in every window, with its enables at 0 when the window is empty.
The command is 360 bits (``bcast_`` in "Guilin-RRX interface", section Lane
ports).

Bundle queue
~~~~~~~~~~~~

The "Guilin-RRX architecture plan", section Pipeline, provided two queue
entries. Under the admission rule a bundle is accepted no earlier than the
first read edge of the bundle ahead, which is the edge after that bundle has
left the top. A second bundle can
therefore never be accepted while one is still in the queue or the swizzle
stages, and a second entry would never fill. The queue therefore has one entry. It holds
the bundle from its acceptance edge h to its command edge C(w), and the swizzle
stages carry only what they compute.

ALU round trip
~~~~~~~~~~~~~~

Results are captured straight from ``rslt_`` into the result buffers, with no
separate capture register, so every ``ALU_LATENCY`` (L) from 2 to 7 works.
Both derived numbers follow from the timeline above.

* A bundle d windows later launches work-item i at T + 4d + i. It can take the
  writer's result of that work-item from the buffer only if the result was
  captured at an earlier edge, so T + i + L < T + 4d + i, which gives
  4d >= L + 1 and NEAR = ceil((L + 1) / 4). A PV user or a distance-1
  forwarder waits one window when NEAR is 2.
* The bank write of the bundle in window w is at C(w) + 4*WDELAY + 4. It must
  come after the capture of work-item 3 at T + 3 + L = C(w) + 8 + L, so
  4*WDELAY > L + 4 and WDELAY = ceil((L + 5) / 4).
* It must also come before the bundle after next overwrites the buffer. That
  bundle is at least two windows later and captures its first result no earlier
  than C(w) + 13 + L. Since 4*WDELAY <= L + 8, the write is always in time,
  and the forwarding reads at T + 4d + i, d <= WDELAY, are too.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 24 22 24

   * - L
     - NEAR
     - WDELAY
     - last capture, C(w) +
     - bank write, C(w) +
     - earliest overwrite, C(w) +
   * - 2
     - 1
     - 2
     - 10
     - 12
     - 15
   * - 3
     - 1
     - 2
     - 11
     - 12
     - 16
   * - 4
     - 2
     - 3
     - 12
     - 16
     - 17
   * - 5
     - 2
     - 3
     - 13
     - 16
     - 18
   * - 6
     - 2
     - 3
     - 14
     - 16
     - 19
   * - 7
     - 2
     - 3
     - 15
     - 16
     - 20

With a capture register in front of the buffers every capture moves one edge
later. At L = 7 the last capture would fall on the write edge C(w) + 16 and a
reader at distance 2 would need the result one edge before it arrives, which
is why that stage was removed.

Resets
~~~~~~

Each domain's synchronizer asserts its first pair of flops at once and follows
them with two plain flops, so the domain's logic takes reset and leaves it at a
clock edge. The core synchronizer sits in the middle of the strip. One register
stage under each lane drives that lane's ``core_rst_n``, and an identical stage
drives the top's core logic, so the top and every lane take reset at the same
edge. The asynchronous stage clears the ``issue_ready`` register and gates the
AXI readies, so every ready output falls with its reset pin. The soft reset uses the same per-lane stages once the bundles in
flight have finished. The control synchronizer sits with the control block. The edge
counts are given in "Guilin-RRX interface", section Resets.

Floorplan
---------

Lane
~~~~

The lane is planned at 110.88 x 200 um. The final outline comes from trial
placement at 48% utilization and is recorded in the runs.

From south to north the lane has a row strip, a row of four SRAMs and the
logic area:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - region
     - size (um)
     - contents
   * - south row strip
     - 110.88 x 10
     - lane input register, clock root, ICGs and reset fan-out, with the
       ``bcast_``, ``stat_``, ``scan_``, ``core_rst_n`` and ``core_clk``
       (middle) pins
   * - SRAM row
     - 110.88 x 84
     - four ``fakeram_256x128`` in two facing pairs, a 22 um pin channel in
       each pair
   * - logic area
     - 110.88 x 106
     - hold and staging registers at the channel mouths, the crossbar above
       them, and the result buffers and operand registers along the north
       edge under the ``opnd_`` and ``rslt_`` pins

**Width.** The SRAMs are 16.72 x 84 um with every pin on one long edge on M4.
The two macros of a pair face each other across their channel. The outer
macros are flush with the west and east edges, and the two inner ones abut, so

   width = 4 x 16.72 + 2 x 22 = 110.88 um.

The macros are mirrored so that address and control pins are at the south end
and read data at the north end, and they are placed on the M4 track grid.

**Height.** Utilization counts cells, taps and macros over the core. The four
SRAMs take 4 x 16.72 x 84 = 5,618 um2. For about 25,000 cells the estimate counts about
0.2 um2 a cell once scan, buffers and the clock tree are in (a scan flop is
0.36 um2, and about a fifth of the cells are flops), which is about
5,000 um2. The core needed at 48% is then

   (5,618 + 5,000) / 0.48 = 22,120 um2, and 22,120 / 110.88 = 199.5 um,

so the lane is 200 um tall: 10 um of row strip, 84 um of SRAM and 106 um of
logic. At 110.88 x 200 = 22,176 um2, 48% leaves 0.48 x 22,176 - 5,618 =
5,027 um2 for cells and taps. The cell-area figure is an estimate until the
first synthesis.

**As built.** The lane's core is 110.916 x 180.63 um (669 rows of 0.27 um)
inside a 0.54 um margin, a die of 111.996 x 181.71 um = 20,350.8 um2 (goal
19,800 to 21,000 um2). The rows come off the logic area north of the banks.
At 684 rows (184.68 um) the routed lanes of runs lane-19 and lane-20 used
47.17% of the core, under the 47.5% to 50% window of the 48% sizing; at 669
rows the routed lane of run lane-21 uses 48.51% (``scripts/check_floorplan.tcl``
on its final database).

**Channel width.** Each channel carries 256 read-data and 256 write-data nets
between its two macros and the logic north of them. They run north on the
vertical layers M3 (pitch 0.036 um) and M5 (pitch 0.048 um), since the macros
block M1 to M4. The estimate counts 75% of the tracks as usable, which is the platform's
global-route layer adjustment of 0.25 and leaves room for the M5 straps.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 20 20

   * - channel
     - M3 tracks
     - M5 tracks
     - usable (75%)
     - 512 nets
     - 1,024 nets
   * - 15 um
     - 416
     - 312
     - 546
     - 94%
     - 187%
   * - 22 um
     - 611
     - 458
     - 802
     - 64%
     - 128%

The 15 um row matches the 547 tracks and 94% of "Design review of the
architecture plan", serious finding 8. At 22 um the data nets use about two
thirds of the usable tracks, which leaves room for pin access and the address
nets at the south end. Hold registers inside the channel would double the count
to 1,024 nets and overflow even 22 um, so they stay north of the mouths.

**Pins.** The 360 ``bcast_`` inputs and the scan, status, reset and clock pins
lie on the south edge. The 516 ``opnd_`` and ``rslt_`` pins lie on the north
edge, ordered slot by slot (X, Y, Z, W) so that each slot's three operands and
its result sit together. The edge has 2,310 M5 tracks, so the north pins take
about one track in four. The lane routes on M1 to M5 and leaves M6 and M7 to
the top.

Top
~~~

The top is planned at about 935 x 225 um. The lanes stand in lane order along
the north edge, lane 0 at the west end, separated by channels of about 5 um
that carry wiring only (12 um at most). The strip along the south edge is
20 um tall in this sizing; as built it is 30 um tall (see below).

   width = 8 x 110.88 + 7 x 5 + about 13 of margin = 935 um

   height = 200 + 20 + about 5 of margin = 225 um

As built, the strip is 30 um tall and the die 932.094 x 214.65 um (the lanes are
181.7 um tall; run top-22's floorplan). At 20 um the strip's middle, where the queue and swizzle send the
window command east and west, overflowed global routing by up to six tracks
a GCell on M6 (run top-9); at 30 um, with the queue and swizzle placed at a
density of 0.4, global route has no overflow (trial t1, ``runs/top-route.rst``).

The aspect is about 4.2:1. Channels at their 12 um limit would make the top
984 um wide. With fewer lanes the top shortens and its aspect falls below 4:1:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``NUM_LANES``
     - width (um)
     - aspect
   * - 8
     - 935
     - 4.2:1
   * - 7
     - 819
     - 3.6:1
   * - 6
     - 703
     - 3.1:1

Each lane's ``opnd_`` and ``rslt_`` pins at the top lie straight above the
lane's own. Queue, swizzle, scheduler and the core reset synchronizer sit in
the middle of the strip under the ``issue_`` pins. The control registers and
the control reset synchronizer sit just west of them, with ``ctl_`` and
``ctrl_rst_n`` on the south edge below, and ``core_rst_n`` beside
``issue_ready`` above the core synchronizer. The clock pins stay at the
southwest corner. (The plan had put the control block at the west end; there
the scheduler followed the control block's reads, and the error stop ran
about 1.4 mm from a lane west to the scheduler and back to ``issue_ready``'s
register, 322 ps over on placement. Beside the issue block it meets timing at
placement; ``runs/top-route.rst``.) M6 is horizontal and M7
vertical in this kit. The top runs its east-west wires (clock trunk, window
commands) on M6 over the strip and the south part of the lanes, uses M4 inside
the strip, and uses M7 for drops. The window command leaves the stage 2
registers in the middle of the strip and reaches every lane's input register
over at most about 470 um of repeated wire.

Clocks
------

``core_clk`` enters at the southwest corner, where the shader core's clock
spine fixes it. The top builds a trunk along the strip on M6 at double width
and spacing, and drops on M7 to each lane's clock pin and to the strip's
register groups. Each lane builds its own tree from the root in its row strip.
Lane 7's clock pin is about 873 um east of the corner pin, which makes its
path about 900 um long.

At SS with late derate the budget is:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - item
     - budget
   * - pin to lane 7's clock pin
     - 370 ps at most
   * - lane clock pin to its sinks
     - 170 ps at most
   * - every ``core_clk`` sink, strip and all lanes
     - one 100 ps window, 440 to 540 ps
   * - left under the 595 ps insertion cap
     - 55 ps
   * - ``ctrl_clk`` sinks
     - the same window, cap 714 ps

The far lane sets the window's end at 370 + 170 = 540 ps, and the nearer lanes
and the strip are delayed to match it. The 55 ps kept under the cap is for the
kit update's 12% more wire capacitance on M2 to M7. It covers a rise of 10% of
the whole insertion. The real rise is below 12% because part of every stage's
delay is the cell's own, and the ECO build's clock check confirms it.
``ctrl_clk`` enters beside ``core_clk`` and feeds only the control block. Its sinks fall in the same window, so the synchronous crossings
between the domains see only local skew.

SRAM clock
~~~~~~~~~~

The SRAM needs its inputs held 50 ps after its clock at every corner. Each SRAM is
clocked about 50 ps ahead of the lane registers that drive its address,
control and write-data pins. The hold check then asks only that clock-to-Q and
wire exceed the 10 ps hold uncertainty. With the clocks aligned it would take
about five hold buffers on each of the 552 SRAM inputs, 2,760 a lane. The
early clock is taken from the address and write-data paths, which have room
(see Timing budgets), and it adds to the read path's slack. The "Guilin-RRX
architecture plan", section Clocks, puts the SRAM clock 50 ps after the
registers. A later SRAM clock adds to the hold requirement instead of removing
it, so the offset is reversed here. The SRAM clock pins lie inside the 100 ps window
like every other sink.

Clock trees as built
~~~~~~~~~~~~~~~~~~~~

The lane's tree starts at its clock pin. A BUFx24 spine buffer at the pin
drives the four bank clock gates, the root of the strip's free registers
(the input register) and a BUFx24 centre buffer in the middle of the
register region, 120 um north. The centre buffer drives the twelve register
clock gates (ICGx8DC in LVT), each placed at the middle of its registers,
and the root of the free registers in the region. The tree builder builds
only the trees below these roots, and delay buffers ahead of each gate and
root bring every group's mean to the latest group's, and the banks 45 ps
ahead of it (``flow/rrx_lane/cts.tcl``). Every register behind a register
gate is placed north of the banks, so that no gated branch runs down past
them (``runs/lane-closure.rst``).

The insertion delay follows from the stages at SS. The spine buffer takes
about 33 ps, the centre buffer with the 120 um of M5 ahead of it 75 to 88 ps,
the clock gate about 30 ps, and each of the three levels that a group spread
over the whole region needs below its gate 25 to 60 ps with its wire. That
is about 240 ps from the pin at best for the latest group, so the plan's
170 ps and a 200 ps goal cannot be met with this gating. Three designs built
on the same placement (the tree builder over the whole lane, this one, and
an own bisection tree below the gates) landed within 15 ps of each other
(``runs/lane-clock-tree.rst``). In the routed lane of run lane-18 the
registers lie 270.2 to 346.8 ps after the clock port with the constraints'
port driver and the SRAM clocks 241.6 to 259.5 ps. Without the driver, as
the top sees the lane through its views, the registers' mean is 285.8 ps
and the latest 319.6 ps.

At the top the lanes come off the tree builder and take ``core_clk`` from a
trunk of the project's own (``flow/rrx_top/cts.tcl``). One run of BUFx24 repeaters
goes from the southwest clock pin to a root under the middle of the lane
row, and a binary tree of equal wire length goes from there to the eight
lane pins, all of it in the rows just below the lanes, at most 240 um a
stage on the run and 150 um in the tree. Every lane pin is the same number
of stages and the same wire length from the pin, so an error in the wire
estimate moves all lanes alike. The trunk is routed on its own on M6 and M7
before anything else, kept as routed, extracted, and its delays are
annotated for the rest of the stage. In run top-18 the 22 trunk cells put
the eight lane pins at 300.6 to 302.0 ps on the trunk's extraction.

The lane's port budgets count from its registers' mean, so every other
``core_clk`` sink of the top is brought to the lane pins' mean plus the
lanes' mean (575.5 ps on the trunk's extraction in run top-19). The lane
writes that mean beside its slow view (``abstract_clock.txt``: 275.7 ps for
run lane-19), since the view itself gives only the earliest and the latest
register. Where the sinks hang on the trunk decides how well the balance
survives routing:

- Each lane's reset register hangs on the net to its lane pin, through a
  BUFx4 head and delay buffers.
- The top's register tree hangs on the net into the last trunk node beside
  the root, through a BUFx12f head, so that it shares every trunk stage with
  the lanes but the last (about 50 ps). Hung on the root's input (run
  top-18), it shared only the run from the pin, and the routed trunk put the
  lanes about 100 ps after it. Hung on a lane pin's net (trial top-19b), its
  own tree, longer than the lanes' mean, put it 27 ps after the goal, and a
  late head cannot be brought back after routing.
- ``ctrl_clk``'s tree has a run of its own from its pin, with delay buffers
  to the same goal.

Routed, the trunk is slower than on its lone extraction: in run top-18 its
wires gained half their capacitance from the nets routed under, over and
beside them, and the lane pins came at 399 ps rather than 301 ps
(``runs/top-clock-trunk.rst``). Since the core sinks share the trunk, that
error moves them with the lanes. What is not shared (the last trunk stage
for the top's registers, the control run, the heads' own nets) is corrected
on the routed parasitics: the repair stage's first round measures the lane
pins on the routed SPEF and adds delay buffers at the end of each head's
chain until its sinks reach the lane pins' routed mean plus the lanes' mean
(``clock_tree_correct`` in ``flow/rrx_top/cts.tcl``). It only adds delay, so
the clock stage aims each head at or just below its goal.

Balanced at SS, the two levels drift apart at FF: the lane's tree has long
M5 wires, whose delay is the same at every corner, while the top's heads,
delay buffers and tree are cells, which speed up, so the lanes' registers
come about 37 ps after the top's at FF (run top-19, where the result ports'
hold read -25.6 ps). The top's sinks therefore aim 45 ps after the lanes'
registers at SS (``clock_goal_offset``), which the setup slack of the paths
across the lane boundary allows (+55 to +59 ps on run top-19). In run
top-20 the top's registers landed 33 ps after, since the correction adds a
buffer only from half a step, and the result ports' hold read -12.2 ps at
FF.

The specification's 595 ps cap is not met by this plan: the lane's own tree
reaches its latest register about 320 ps after its pin (70 ps after its
mean), and the routed trunk takes about 400 ps to the lane pins. Meeting the
cap needs a routed trunk of about 220 ps (for example wider wires on M6 and
M7, whose resistance makes most of each 100 ps stage) or a shorter lane tree;
neither has been built (``signoff/pending``).

Power grid and IR drop
----------------------

The lane has M1 and M2 rails and M5 straps, which are its power pins and cross
the SRAMs' M4 power pins. The top has an M8 and M9 mesh, with extra M8 straps
over the SRAM rows where the current is densest, and via stacks down to the
lane straps and the strip's rails. VDD and VSS bumps stand every 50 um in each
direction, and each bump is modelled as source points under its 16 um pad.

The static drop limit is 3% per rail for the block. Because the drop inside a
lane adds to the drop in the top's grid above it, the limit is split between
the levels:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - level
     - limit
     - expected
   * - ``rrx_lane``
     - 0.5%
     - about 0.2%, a block's own drop on this kit in the sign-off tool's
       notes (closing, ASAP7)
   * - ``rrx_top``
     - 2.5%
     - about 1.3% at 1.6 W/mm2 with bumps under their pads, against 2.7%
       with one source point a bump (same notes)

These are the locked limits of the two levels. The estimate takes 4 mW
per SRAM at full rate on top of the workload's power. A lane's SRAMs give
16 mW over 0.0222 mm2, and with the logic the plan's density is about
1.5 W/mm2 over the lanes, or about 33 mW a lane. These figures are estimates
until the workload run gives the power.

Timing budgets
--------------

Timing is closed at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.
Setup uncertainty is 30 ps and hold uncertainty 10 ps, so a ``core_clk`` path
has 938 - 30 = 908 ps. The SRAM has only a typical view, which is derated by
10%, so every figure that includes the SRAM is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - path
     - available
     - estimate at SS
   * - ``issue_`` pin to queue entry
     - 438 ps (908 - 470)
     - one mux level
   * - swizzle stage 1, swizzle stage 2
     - 908 ps each
     - about 25 gate levels each
   * - stage 2 register to lane input register, up to 470 um
     - 908 ps (650 top, 258 lane)
     - about 450 ps with skew
   * - lane input register to SRAM address (phase select), in the row strip
     - about 800 ps (908 - 55 setup - 50 early clock)
     - about 200 ps (estimate)
   * - SRAM clock to hold or staging register
     - 908 ps plus the 50 ps early clock
     - 240 ps (218 typical plus 10%) plus wire (estimate)
   * - staging to operand register (field select, 24-way select, modifiers)
     - 908 ps
     - about 480 ps
   * - operand register to top ``opnd_`` pin
     - 538 ps (908 - 370)
     - 478 ps in the lane plus 60 ps hop
   * - top ``rslt_`` pin to result buffer
     - 488 ps (908 - 420)
     - 60 ps hop plus 428 ps in the lane

Every level closes with about 30 ps of setup slack on paths that are mostly
M2 to M7 wire, for the kit update.

Top port budgets
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ports
     - budget
     - note
   * - ``issue_*``
     - 470 ps in and out
     - ``issue_ready`` takes the link's input budget too, a decision of this
       plan since the requirements give only the input delay
   * - ``rslt_*``
     - 420 ps in
     -
   * - ``opnd_*``
     - 370 ps out
     -
   * - ``ctl_*``
     - 940 ps in and out
     - on ``ctrl_clk`` (1,876 ps)
   * - ``scan_*``
     - 5 ns in and out
     - shift mode, 50% of the 10 ns period

Lane port budgets
~~~~~~~~~~~~~~~~~

The lane's port budgets follow from the top's paths and are kept in the lane's
own sign-off configuration. The external figure is the part of the 908 ps that
the top uses, and the rest is left inside the lane.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - port
     - external
     - in the lane
     - derivation
   * - ``bcast_*`` in
     - 650 ps
     - 258 ps
     - the top's stage 2 register and up to 470 um of repeated M6 wire to the
       far lane, leaving the lane its port buffer and the wire to the input
       register in the row strip
   * - ``rslt_*`` in
     - 480 ps
     - 428 ps
     - the top's 420 ps input budget plus about 60 ps for the hop from the top
       pin to the lane pin straight below it, ending at the result buffers on
       the north edge
   * - ``opnd_*`` out
     - 430 ps
     - 478 ps
     - the top's 370 ps output budget plus the 60 ps hop, starting at the
       operand registers
   * - ``stat_error`` out
     - 600 ps
     - 308 ps
     - the top's error stop in the middle of the strip, up to 470 um away
   * - ``core_rst_n`` in
     - 300 ps
     - 608 ps
     - from the per-lane reset register under the lane, which the lane fans
       out to every register
   * - ``scan_*`` in function
     - 549 ps
     - 359 ps
     - the top's 469 ps plus its scan port buffer and port buffer between
       the lane pin and the top's port, about 80 ps at SS
   * - ``scan_*`` in shift
     - 5 ns
     - 5 ns
     - shift mode, 50% of the 10 ns period

Hold budgets and the clock window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane port takes a minimum delay of 0 against the lane's mean, so each
level closes hold as if the other level's data changed at that mean. Inside
the lane the registers spread about 40 ps either side of the mean (270.2 to
346.8 ps against 317.9 ps at SS in run lane-18), and the lane's own hold
repair covers that spread, since its checks count from the mean. What the
top has to give at each lane pin is data no earlier than the lane's mean at
every corner.

The top is balanced at SS, so the lanes' mean and the top's registers can
drift apart at FF by some offset d. A path from a top register or a top
input port (minimum 0 against the top's mean) to a lane pin then needs a
minimum delay of d plus nothing else. The broadcast nets have hundreds of
picoseconds of wire and repeaters. The ``rslt_`` nets have only the port
buffer, so each is an HB2xp67 of 21.9 ps at FF rather than a BUFx2 of
13.3 ps, which holds while d stays under about 20 ps with the lane pins'
own spread (1.4 ps on the trunk). Outputs are the mirror case: ``opnd_``
and ``stat_error`` leave a lane register through the lane's own output
path, which exceeds d by far.

The maximum budgets hold as long as the top's registers sit at the lanes'
mean at SS, which the balance sets to within a few picoseconds (585.2 ps
against 587.1 ps in run top-18); the top closes its side of each budget
against its own mean. Flat timing at SS and FF across both netlists checks
the whole derivation (``make flat-timing``).

Scan
----

The design has full scan with mux-D flip-flops and synchronous resets. A chain
holds at most about 1,200 flip-flops and one clock domain, and no chain ends
on a synchronizer's first stage. The reset synchronizer flops are left out of
the chains. The two clocks are synchronous, so the reset synchronizers are the
only synchronizers. ICG test enables are driven by ``scan_en``, which the
flow's constraints leave free and the sign-off modes hold by case analysis.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - level
     - chains
     - clock
     - flip-flops a chain
   * - ``rrx_lane``
     - 5
     - ``core_clk``
     - about 940 (about 4,700 in all)
   * - ``rrx_top``
     - 2
     - ``core_clk``
     - up to 1,200
   * - ``rrx_top``
     - 1
     - ``ctrl_clk``
     - control registers

Every chain is brought out to the top's ports, so ``scan_in`` and
``scan_out`` are ``[3 + 5*NUM_LANES - 1 : 0]``, 43 bits with eight lanes.
Bits 0 and 1 are the top's core chains, bit 2 its control chain, and bits
3 + 5n to 7 + 5n those of lane n. Shift runs at 100 MHz on both clocks.

Kit update ECO
--------------

After freeze the kit update bans two groups of cells and raises wire
capacitance:

* SLVT cells below x1 drive (xp33, xp5 and xp67), the xp5 filler included.
* AOI and OAI gates with four or more inputs in every Vt. Every inverting
  AND-OR gate counts, the nested A2O1A1I, A2O1A1O1I and O2A1O1I included, so
  of the kit's inverting AND-OR gates only AOI21 and OAI21 remain.
* Wire capacitance per unit length rises 12% on M2 to M7.

A build-time script copies the installed kit's views into the build folder and
applies the update to that copy, so the installed kit stays as it is. It
removes the banned cells from the Liberty and scales the M2 to M7 capacitance
by 1.12 both in the flow's layer RC settings and in the extraction rules.

The ECO is a script on the frozen routed databases of both levels. The frozen
RTL and scripts stay unchanged so that make still rebuilds them, and any RTL or
test change goes in as a patch applied to a copy. Lane outlines, macro
placement and pins stay as frozen. The script replaces each banned instance in
place with allowed cells of the same function (a nested gate becomes an AO21
or OA21 and a NAND2, NOR2 or AOI21, a wide AOI or OAI its non-inverting twin
and an inverter, an SLVT cell below x1 its LVT twin), using the free area that 48%
utilization leaves, then repairs timing under the new capacitance. A round
that replaces cells routes every net anew, globally and in detail, since the
split gates change nets all over a level, and times the nets that touch no
replaced cell on the round's start extraction; the later rounds reroute only
the nets that they change. Three closing stages follow the rounds and time
every change on the extraction rather than on placement estimates: a setup
repair by sizing and Vt with the hold slack through each changed cell as a
guard, a detailed route of the changed nets and of the nets beside the
clock trunk with the tracks beside the trunk blocked (the first round's
whole route puts signal runs there), and swaps of the same footprint
(``flow/kit_close.tcl``). The finish fills with the R and L fillers and the
two-site SLVT filler; since the one-site SLVT filler is banned, each gap of
an odd number of sites beside an SLVT cell first gets a one-site LVT filler
at its end, so that it is filled with LVT (``flow/kit_finish.tcl``). The ECO builds
have their own sign-off configurations with the same locked limits and a
``[frozen]`` table, and no banned instance, physical cells included, may
remain at any level. The margins kept for it are the 55 ps under the insertion
cap and about 30 ps of setup slack on wire-dominated paths.
