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

The design is **not signed off**: the frozen build signs off at both
levels at its current RTL and the lane's kit-update ECO under the kit
update's full ban signs off; the top's ECO under the full ban signs off too
(run kit-t3, **SIGNOFF PASS** at `rrx_top-eco`); the project's clock
check fails on both builds, and its flat timing on the frozen build
(below).

The lane signs off on its own. Run lane-22, made by make from an empty
build folder with the inputs of run lane-21, repeats it figure for figure
and reads **SIGNOFF PASS** at `rrx_lane` (28 checks passed, the locked
limits compared; setup +26.0 ps at SS, hold +7.8 ps at FF, drop 0.35%;
`runs/signoff-11.rst`). The project's floorplan check reads 48.51%
utilization, inside its 47.5% to 50% window.

The top, run top-23, is laid out from the current RTL, with the mended
control port (commit `7c6a81e`: `ctl_bvalid` and `ctl_rvalid` fall with
`ctrl_rst_n`, as the AMBA AXI and ACE Protocol Specification, A3.1.2, asks
of a slave in reset), on lane-22's views, and reads **SIGNOFF PASS** at
`rrx_top` (29 checks passed; setup +6.6 ps at SS, hold +10.4 ps at FF, no
pin over the slew limit, drop 1.35%, clock skew 41.2 ps, port skew
26.3 ps, DRC and LVS clean; `runs/signoff-12.rst`). Its layout was made by
the flow at commit `46c98dd` up to global route, its detailed route at
`be107d5` and its routed repair at `90a1ac3`; the commits between them
change no input of the stages that the top had made by then.

The kit update bans every inverting AND-OR gate of four or more inputs
in every Vt, the nested A2O1A1I, A2O1A1O1I and O2A1O1I included, and the
SLVT xp5 filler (`runs/kit-update.rst`). The frozen layouts hold 1,880
nested gates in the lane and 124 at the top, which the ECO splits into an
AO21 or OA21 and a NAND2, NOR2 or AOI21 of the same Vt. A round that splits
or swaps cells routes every net anew, globally and in detail. The ECO fills
with the R and L fillers and the two-site SLVT filler; each gap of an odd
number of sites beside an SLVT cell first gets a one-site LVT filler, and
`make check-banned` reads the placed DEF, fillers included.

The lane's ECO under the full ban, run kit-e9 on lane-22, reads **SIGNOFF
PASS** at `rrx_lane-eco` (29 checks passed; setup +21.3 ps at SS, hold
+8.3 ps at FF, drop 0.37%, skew 62.2 ps, DRC and LVS clean;
`runs/signoff-13.rst`), compared with the RTL synthesized on the updated
Liberty. Its three rounds were made by the flow at commit `fe2165c` and
its finish at `26ee754`; the commits between them change nothing that the
rounds read but the finish's filler list. The first round's timing changed
after that (commit `b8be46d`, for the top), so `make eco-lane` at the
current commit runs the lane's rounds again, then the closing stages that
kit-e9 did not have, and no lane was made that way. For the same reason
the top's closing stages, finish and sign-off of run kit-t3 were run with
the make recipes' commands by hand: make would run the lane's rounds
first, `make -o` on the lane's files included.

The top's ECO under the full ban, run kit-t3, is run kit-t2's three
rounds on top-23 with the ECO lane's views (`runs/signoff-13.rst`), which
split the top's 124 nested gates and routed clean but ended at -30.9 ps of
setup, followed by the closing stages of commit `4b2f13f`
(`flow/kit_close.tcl`): a setup repair by sizing and Vt timed on the
extraction with a hold guard, a detailed route with the tracks beside the
clock trunk's two arms blocked, and same-footprint swaps. The flow's timing
reads +3.5 ps of setup at SS at the finish and +11.9 ps of hold at FF, and
the trunk root pin that kit-t2 left at 323.0 ps of slew reads 198.4 ps
(`runs/signoff-14.rst`). Its first sign-off run failed slack and
electrical only because their pending rows found nothing left to fail:
setup +3.5 ps at SS, hold +11.9 ps at FF, worst slew 303.3 ps, and every
other check that it reached passed (LVS and IR among them). With the two rows
removed, the second full run reads **SIGNOFF PASS** at `rrx_top-eco`
(`runs/signoff-14.rst`).

Open, each with its row in `signoff/pending` where a figure exists:

- Flat timing across the levels (`make flat-timing`, runs lane-22 and
  top-23): setup passes at SS (+3.5 ps); hold misses by 2.8 ps at FF at
  lane 0's result buffer through `rslt_`, where the lane's capturing clock
  comes 73 ps after the lane register that the top's budget for the port
  is launched against. The 12 ps hold margin of the top's routed repair
  does not cover it.
- The clock insertion cap: `core_clk` sinks reach 754.5 ps against 595 ps
  and spread over 124.3 ps against a 100 ps window, and `ctrl_clk` reaches
  720.4 ps against 714 ps (`make clock-check`, runs lane-22 and top-23).
  Two trunk designs were built; a third, with wide wires on M6 and M7, is
  not.
- The ECO builds (runs kit-e9 and kit-t3) pass the flat timing (setup
  +3.5 ps at SS, hold 0.0 ps at FF) and fail the clock check: `core_clk`
  up to 835.2 ps, spread 138.1 ps, `ctrl_clk` up to 767.6 ps.

No `make signoff` from one fresh clone has been run on these builds, and
release 1.0 is not made. `runs/signoff.csv` holds the lane's figures of run
lane-22 (equal to lane-21's), the ECO lane's of run kit-e9, the top's of run
top-23 and the ECO top's of run kit-t3.

In the table, the lane's figures come from run lane-21, which lane-22
repeats, and the top's and those across both levels from run top-23.

| target (specification) | measured | run |
| --- | --- | --- |
| core clock 1,066 MHz (938 ps) at SS with 5% OCV, 30 ps setup uncertainty | lane +26.0 ps; top +6.6 ps; flat across the levels +3.5 ps | lane-21, top-23 |
| hold at SS and FF | lane +7.8 ps at FF; top +10.4 ps at FF, +15.0 ps at SS; flat across the levels -2.8 ps at FF (lane 0's result buffer through `rslt_`) | lane-21, top-23 |
| throughput 96 operands per cycle with eight lanes (11.9 per lane at least) | 96.00 (12.0 per lane) | bench `workload` |
| issue to first operand at most 12 cycles | asserted on every bundle of every run; 12 at most seen | bench, all runs |
| about 215,000 cells, 32 SRAMs | 219,922 cells at the first synthesis (8 x 26,355 + 9,082); 32 SRAMs | synthesis |
| lane utilization 48% | 48.51% routed (fill left out; window 47.5% to 50%) | lane-21 |
| top channels 12 um at most | 5 um | top-19 |
| SLVT at most 35% of cells per level | lane 1.39%, top 2.53% | lane-21, top-23 |
| insertion delay 595 ps (core), 714 ps (control), skew 100 ps | core_clk 630.2 to 754.5 ps across the hierarchy (124.3 ps); ctrl_clk up to 720.4 ps; skew at sign-off: lane 56.0 ps, top 41.2 ps | lane-21, top-23 |
| static IR drop 3% per rail (0.5% lane, 2.5% top) | lane 0.35%; top 1.35% | lane-21, top-23 |
| DRC, LVS, antennas | lane and top: DRC and LVS pass, no router marker; no antenna rules in the kit | lane-21, top-23 |
| power | lane 36.2 mW, top 297.5 mW on the workload | lane-21, top-23 |
| kit update | in the flow's timing the update takes the frozen lane from +26.3 to -15.6 ps of setup and the frozen top from +6.6 to -31.9 ps; under the full ban the ECO lane signs off at +21.3 ps setup and +8.3 ps hold, and the ECO top reads +3.5 ps setup at SS and +11.9 ps hold at FF at sign-off | kit-e9, kit-t3 |

![Routed top, run top-23: the eight lanes (grey) along the north edge, the shared logic in the 30 um south strip, port buffer rows along the north edge](doc/top_routed.png)

The lane's clock tree and the top's trunk are described in `doc/plan.rst`
(Clock trees as built). The benches cover 100% of the RTL's lines and branches
at both levels, and coverage runs in CI. ALU latencies from 2 to 7 are all
tested (`make test-latency`, 72 runs of the top's bench and 12 of the lane's).

![Routed lane, run lane-21: SRAMs grey in the south half with the input register strip under them, flip-flops blue, logic green, buffers yellow, clock gates red](doc/lane_routed.png)

![Lane congestion after global route, run lane-10: GCell usage under 50% pale, 50 to 70% blue, 70 to 85% yellow, 85 to 100% orange (the SRAMs read as full); no overflow](doc/lane_congestion.png)

## RTL freeze

The RTL and the reference model are frozen at commit `c4ed69b` (Lane:
work-item index copies and a load-enabled input register). Its two changes
came from the first clock-tree runs (`runs/lane-clock-tree.rst`). A later RTL
change needs a reason from a report, a review or a failing test. One has
been made since: commit `7c6a81e` gates the control port's response valids
with the control reset synchronizer's asynchronous output, for a reported
breach of the AXI reset rule. It changes only the top; every routed top up
to run top-22 comes from the RTL before it, and run top-23 from the RTL
after it. The lane's own bench was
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
(`flow/kit_eco.tcl`, three rounds of repair and routing, each in a process
of its own; then three closing stages through `flow/kit_close.tcl`, which
time every change on the extraction: a setup repair by sizing and Vt with
a hold guard, a detailed route with the tracks beside the clock trunk
blocked, and same-footprint swaps; then the finish through
`flow/kit_finish.tcl`, which closes the odd gaps beside SLVT cells before
the fill). Like the frozen stages, the ECO
stages rerun when the content of their inputs changes.
`signoff/rrx_lane_eco.toml` and `signoff/rrx_top_eco.toml` judge them
against the same limits, with a `[frozen]` table against the frozen build,
and compare them with the RTL synthesized on the updated Liberty (`make
build/eco/LEVEL/1_synth.v`).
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
