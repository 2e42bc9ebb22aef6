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

The design is **not signed off**. `make signoff` rebuilt both levels from
an empty build folder in a fresh clone of commit `8893ef0` (runs lane-13 and
top-15), routed them, streamed them to GDS and took each through a whole
sign-off run, which reads OPEN at both levels: every miss stands in
`signoff/pending` with its figure and cause, and routing, DRC and LVS pass
at both (`runs/signoff-5.rst`). The rebuild repeats runs lane-12 and top-14
figure for figure. The lane passes 25 checks; its setup (-16.7 ps), hold
(-17.2 ps at FF) and slew stay open, since its repair stage on the routed
database is skipped (it stopped on DRT-1231 in run lane-11). The top's
trunk is routed at default width, and its extracted stages are 7 to 24 ps
slower each than the placement estimate that balanced it, so the lanes'
registers come 27 to 115 ps after the top's and the top misses hold at the
lanes' inputs, port skew and the clock window. Its static drop (VDD 5.77%,
VSS 8.92%) is measured where the check enters each lane's current at the
middle of its pin straps; spread along the straps it reads 3.25% on VDD,
against 2.5%, and 2.28% on VSS.

The top's own timing reads setup -70.0 ps where the flat timing across both
levels reads -504.8 ps. The lanes' timing views, written for a sharp input
edge and with no slew limit on their inputs, let the top leave its
broadcast nets unbuffered across the lanes (2,056 lane pins over 320 ps),
which neither the top's timing nor its slew check sees
(`runs/lane-views.rst`). From commit `9345eed` on, after the record, the
views carry a table over the input edge and the cells' slew limit on every
lane input, the top's M8 straps reach the lanes' strap ends, and the top's
routing-stage timing repair removes no buffer (its removals broke the
incremental router once the top buffered those nets). Their trial rebuild,
run top-16, routed clean and reads setup -81.0 ps in the top's sign-off and
-101.0 ps flat, and its drop with the lanes' current spread along their
straps is within 2.5% on both rails (1.83% and 2.09%). A whole sign-off run
on its trial build reads OPEN with the misses of the record; `make signoff`
has not yet been run on these commits.

The figures below come from runs lane-13 and top-15 (commit `8893ef0`), on
the frozen RTL.

| target (specification) | measured | run |
| --- | --- | --- |
| core clock 1,066 MHz (938 ps) at SS with 5% OCV, 30 ps setup uncertainty | lane setup -16.7 ps on 24 endpoints; top -70.0 ps on 94 (lane 0's error stop to `issue_ready`); flat across the levels -504.8 ps | signoff-5 |
| hold at SS and FF | lane -17.2 ps at FF on 53 endpoints; top -135.9 ps at FF at the lanes' `rslt_` inputs | signoff-5 |
| throughput 96 operands per cycle with eight lanes (11.9 per lane at least) | 96.00 (12.0 per lane) | bench `workload` |
| issue to first operand at most 12 cycles | asserted on every bundle of every run; 12 at most seen | bench, all runs |
| about 215,000 cells, 32 SRAMs | 219,922 cells at the first synthesis (8 x 26,355 + 9,082); 32 SRAMs | synthesis |
| lane utilization 48% | 46.26% routed (fill left out) | lane-13 |
| top channels 12 um at most | 5 um | top-15 |
| SLVT at most 35% of cells per level | lane 0.23%, top 6.54% | lane-13, top-15 |
| insertion delay 595 ps (core), 714 ps (control), skew 100 ps | core_clk 659.8 to 961.3 ps across the hierarchy; ctrl_clk 776.3 to 779.5 ps | signoff-5 |
| static IR drop 3% per rail (0.5% lane, 2.5% top) | lane within 0.5%; top VDD 5.77%, VSS 8.92% at the lanes' own nodes; 3.25% and 2.28% with the lanes' current spread along their straps (`make ir-spread`) | signoff-5 |
| DRC, LVS, antennas | lane and top: DRC and LVS pass, no router marker; no antenna rules in the kit | signoff-5 |
| power | lane 36.2 mW, top 295.2 mW on the workload | signoff-5 |

![Routed top, run top-14 (run top-15 is the same layout): the eight lanes (grey) along the north edge, the shared logic in the 30 um south strip with the control block just west of the issue block](doc/top_routed.png)

The lane's clock tree and the top's trunk are described in `doc/plan.rst`
(Clock trees as built). The benches cover 100% of the RTL's lines and branches
at both levels, and coverage runs in CI. ALU latencies from 2 to 7 are all
tested (`make test-latency`, 72 runs of the top's bench and 12 of the lane's).

![Routed lane, run lane-12 (run lane-13 is the same layout): SRAMs grey along the south, flip-flops blue, logic green, buffers yellow, clock gates red](doc/lane_routed.png)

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
