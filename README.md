# Guilin-RRX

Guilin-RRX is the vec4 register read and swizzle crossbar of a VLIW shader
SIMD, built on the ASAP7 kit for a 1,066 MHz core clock. Each of its eight
lanes reads four component banks (256 x 128 SRAMs) of the register file,
picks the twelve operands of a four-slot bundle from the read words, the
previous bundle's results or the bundle's literals, applies negate and
absolute value, and sends one work-item per cycle to its ALU. The top level,
`rrx_top`, holds the bundle queue, the swizzle checker, the window scheduler
with its hazard table and forwarding, and an AXI4-Lite control port; the
eight lanes are copies of one hardened partition, `rrx_lane`.

![Placed top, run top-8: the eight lanes (grey) along the north edge, the shared logic in the south strip; flip-flops blue, logic green, buffers yellow](doc/top_placed.png)

The placed lane of run lane-6 is drawn in `doc/lane_placed.png`.

## Status

The design is **not signed off**: the lane and its kit-update ECO sign off,
the top does not yet.

The lane signs off on its own. Run lane-21, made by make from an empty
build folder on the 669-row outline, reads **SIGNOFF PASS** at `rrx_lane`
(28 checks passed, the locked limits compared; setup +26.0 ps at SS, hold
+7.8 ps at FF, drop 0.35%; `runs/signoff-9.rst`), and the project's
floorplan check reads 48.51% utilization, inside its 47.5% to 50% window.
The kit-update ECO of that lane (run kit-e6) reads **SIGNOFF PASS** at
`rrx_lane-eco` (29 passed; setup +23.2 ps, hold +8.2 ps, no banned
instance).

The top is **open**. Its last sign-off is run top-21, on run lane-20's
views (`make signoff-top`, `runs/signoff-8.rst`): **SIGNOFF OPEN** at
`rrx_top` (27 checks passed, slack and electrical open, every miss listed):
setup -2.9 ps at SS on six `rslt_` inputs of lanes 6 and 7, hold -0.4 ps at
FF on one endpoint, and one pin 4.4 ps over the slew limit. Routing, DRC,
LVS, clocks with port skew (24.2 ps), the drop check (VDD 0.95%, VSS
1.56%), output setup and the port buffers pass. The routed repair now
carries a mend for each of the three: port buffers step back down the hold
ladder where the routed setup misses, endpoints short of hold get a cell on
their hold path where the setup has room, and nets whose loads the slew
repair leaves over its limit are repaired by length (that repair places
buffers by a placement estimate of the net, which stays under the limit).
None of them has been shown on a finished top.

Run top-22, the top rebuilt on lane-21's views, routes with no marker
(setup -66.5 ps, hold -44.5 ps on its routed SPEF), but the first round of
its routed repair leaves 244 to 288 router markers in the strip's middle
(M2 and M3 shorts and spacing among the issue queue's and scheduler's
nets) on four tries: with and without the length repair and the hold
cells, after a second route of every net that a marker names, and with a
free site kept beside each changed cell. Run top-21 had routed the same
round without a marker. The cause is not found, so top-22 has no final
database, no sign-off and no kit-update ECO (`runs/signoff-9.rst`).

The top's kit-update ECO was last built on run top-21 (run kit-e5): its
sign-off reads SIGNOFF FAIL at `rrx_top-eco` (28 passed) on six slew pins
of the broadcast nets (377.2 ps at most) and 2.6 ps of setup at two `rslt_`
inputs of lane 6, which had no pending row then; both now have one.

Every miss stands in `signoff/pending` with its figure and cause. The clock
insertion cap of 595 ps is missed (sinks from 631.7 to 765.5 ps on run
top-21, and `ctrl_clk` 11.9 ps over its 714 ps cap): two trunk designs were
built, and a third, with wide wires on M6 and M7, is not. Flat timing
across the levels (setup -13.4 ps, hold -8.0 ps through `rslt_` on runs
lane-20 and top-21) is open too.

No `make signoff` from one fresh clone has been run on these builds: the
runs were made target by target in one build folder. `runs/signoff.csv`
holds the lane's figures of run lane-21, the ECO lane's of run kit-e6, the
top's of run top-21 and the ECO top's of run kit-e5.

| target (specification) | measured | run |
| --- | --- | --- |
| core clock 1,066 MHz (938 ps) at SS with 5% OCV, 30 ps setup uncertainty | lane +26.0 ps; top -2.9 ps (`rslt_` into lanes 6 and 7); flat across the levels -13.4 ps on lane-20 with top-21 | lane-21, top-21, lane-20 |
| hold at SS and FF | lane +7.8 ps at FF; top -0.4 ps at FF on one endpoint (`run_stop` to `status_running`), SS +27.4 ps (-12.2 ps at FF on top-20) | lane-21, top-21 |
| throughput 96 operands per cycle with eight lanes (11.9 per lane at least) | 96.00 (12.0 per lane) | bench `workload` |
| issue to first operand at most 12 cycles | asserted on every bundle of every run; 12 at most seen | bench, all runs |
| about 215,000 cells, 32 SRAMs | 219,922 cells at the first synthesis (8 x 26,355 + 9,082); 32 SRAMs | synthesis |
| lane utilization 48% | 48.51% routed (fill left out; window 47.5% to 50%) | lane-21 |
| top channels 12 um at most | 5 um | top-19 |
| SLVT at most 35% of cells per level | lane 1.43%, top 3.60% | lane-18, top-18 |
| insertion delay 595 ps (core), 714 ps (control), skew 100 ps | core_clk 631.7 to 765.5 ps across the hierarchy (133.8 ps) on lane-20 with top-21; ctrl_clk up to 725.9 ps; lane skew 56.0 ps | lane-20, top-21, lane-21 |
| static IR drop 3% per rail (0.5% lane, 2.5% top) | lane 0.35%; top VDD 0.95%, VSS 1.56% | lane-21, top-21 |
| DRC, LVS, antennas | lane and top: DRC and LVS pass, no router marker; no antenna rules in the kit | lane-21, top-21 |
| power | lane 36.2 mW, top 297.7 mW on the workload | lane-21, top-21 |
| kit update | the update costs the frozen lane 41.9 ps of setup in the flow's timing (to -15.6 ps) and about 10 ps of mean clock arrival; the ECO lane signs off at +23.2 ps | kit-e6 |

![Routed top, run top-20 (run top-21 draws the same picture): the eight lanes (grey) along the north edge, the shared logic in the 30 um south strip, port buffer rows along the north edge](doc/top_routed.png)

The lane's clock tree and the top's trunk are described in `doc/plan.rst`
(Clock trees as built). The benches cover 100% of the RTL's lines and branches
at both levels, and coverage runs in CI. ALU latencies from 2 to 7 are all
tested (`make test-latency`, 72 runs of the top's bench and 12 of the lane's).

![Routed lane, run lane-21: SRAMs grey in the south half with the input register strip under them, flip-flops blue, logic green, buffers yellow, clock gates red](doc/lane_routed.png)

![Lane congestion after global route, run lane-10: GCell usage under 50% pale, 50 to 70% blue, 70 to 85% yellow, 85 to 100% orange (the SRAMs read as full); no overflow](doc/lane_congestion.png)

## RTL freeze

The RTL and the reference model are frozen at commit `c4ed69b` (Lane:
work-item index copies and a load-enabled input register). Its two changes
came from the first clock-tree runs (`runs/lane-clock-tree.rst`). Every
figure of the routed runs comes from that RTL. A later RTL change needs a
reason from a report, a review or a failing test. The lane's own bench was
added after the freeze, for mutants that the top's bench left alive; it
changes no RTL.

## Build and test

The test command, which CI runs on every landing:

    make test

It runs `signoff run --only lock,design,bench,coverage,mutants` on `rrx_lane` and
`rrx_top`, then the bench at every ALU latency. `make ci` adds the lane's flow
from RTL through placement, the project's floorplan check and its test on a
bad floorplan, the flow's own constraint and supply checks, and the early
sign-off of both levels.

Other targets: `synth-lane`, `place-lane`, `cts-lane`, `route-lane`,
`final-lane` (database, DEF, netlist and GDS), `abstract-lane` (LEF and one
Liberty view a corner from the routed lane), the same for the top, and
`pictures`. Every stage writes a database under `build/` and is rebuilt when
the content of its inputs changes.

`make -k signoff` rebuilds both levels from the committed files to GDS, runs
the sign-off command on each level, then the project's own checks:

| target | checks |
| --- | --- |
| `scan-flush` | every scan chain of both final netlists flushed in Verilator, with the scan enable's timing asserted |
| `xcheck` | four-state simulation of the RTL in Icarus: no control output unknown after reset (also in CI) |
| `flat-timing` | both levels' netlists and extracted parasitics linked flat in OpenSTA, every mode and corner |
| `clock-check` | insertion delay and skew of every clock sink across the hierarchy at SS |
| `check-vt` | SLVT share of each level |
| `ir-spread` | the top's static drop with each lane's current spread along its M5 pin straps |
| `check-*-floorplan` | utilization, channels, pin sides, macro orientation, chains and routing layers |

Each of them has a `test-` target that shows it failing on a bad input. The
run takes hours and stays out of CI.

The kit update (`make kit-update`, `runs/kit-update.rst`) is applied as an
ECO on the frozen routed databases: `make eco-lane` and `make eco-top` write
the ECO builds to `build/eco/LEVEL` with the updated views
(`flow/kit_eco.tcl`, two rounds of repair and incremental routing), and
`signoff/rrx_lane_eco.toml` and `signoff/rrx_top_eco.toml` judge them
against the same limits, with a `[frozen]` table against the frozen build.
`make signoff` runs them after the frozen levels. `make handoff` collects
GDS, netlist, SPEF, SDC per mode, pin order and the lane's LEF and Liberty
for both builds (`doc/integration.rst`, Hand-off views).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` counts as signed off. It also uses OpenROAD and OpenSTA, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout (GDS stream-out through
the kit flow's `def2stream.py`, and the pictures through `$PYTHON_EXE`),
OpenROAD's GUI without a display (`QT_QPA_PLATFORM=offscreen`, for the
congestion map) and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, all
as installed. No sign-off check needed a 'tool:' row so far.

## Layout

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | reference model and the SRAM simulation model |
| `tb/` | self-checking testbenches of the top and of the lane alone |
| `designs/`, `signoff/` | design descriptions and sign-off configurations (locked limits included unchanged) |
| `constraints/` | SDC per level and mode |
| `flow/` | the Tcl flow: common stages and each level's setup, floorplan, clock and ECO files |
| `scripts/` | the project's own checks and the layout picture |
| `tests/` | test targets and the bad inputs that the own checks are seen failing on |
| `doc/` | plan, interface, integration notes and the design review table |
| `runs/` | table of runs and the records of the runs that decided something |
