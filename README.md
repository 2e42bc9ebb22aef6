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

The placed lane (run lane-6) is drawn in `doc/lane_placed.png`.

## Status

The design is placed at both levels at full size. It is **not signed off**:
clock trees, routing, GDS and the full sign-off run are the next work, and
every sign-off group beyond function and the early constraint checks is still
to be run. Figures below name the run that made them; `runs/` holds the
records.

| target (specification) | measured | run |
| --- | --- | --- |
| core clock 1,066 MHz (938 ps) at SS with 5% OCV, 30 ps setup uncertainty | lane placed WNS +26.6 ps; top placed WNS -1.6 ps | lane-6, top-8 |
| control clock 533 MHz | worst slack +209.8 ps at placement | top-8 |
| throughput 96 operands per cycle with eight lanes (11.9 per lane at least) | 96.00 (12.0 per lane) | bench `workload` |
| issue to first operand at most 12 cycles | asserted on every bundle of every run; 12 at most seen | bench, all runs |
| about 215,000 cells, 32 SRAMs | 219,922 cells after synthesis (8 x 26,355 + 9,082), 32 SRAMs; `NUM_LANES` = 8 | synthesis |
| lane utilization 48% | 43.77% placed | lane-6 |
| top channels 12 um at most | 5 um | top-8 |
| SLVT at most 35% of cells per level | lane 0.0%, top 1.2% placed | lane-6, top-8 |
| insertion delay 595 ps (core), 714 ps (control), skew 100 ps | not measured: no clock tree yet | |
| static IR drop 3% per rail (0.5% lane, 2.5% top) | not measured: no routed grid yet | |
| hold at SS and FF | not measured: no clock tree yet | |
| DRC, LVS, antennas | not run: not routed yet | |

Placement slack is at the slow corner with ideal clocks and estimated
placement parasitics. A trial global route of the placed lane lost about 66
ps against it (WNS -39.5 ps), which repair after global routing has to
recover. The benches cover 100% of the RTL's lines and branches at both levels. ALU
latencies from 2 to 7 are all tested (`make test-latency`, 72
runs).

## Build and test

The test command, which CI runs on every landing:

    make test

It runs `signoff run --only lock,design,bench,coverage,mutants` on `rrx_lane` and
`rrx_top`, then the bench at every ALU latency. `make ci` adds the lane's flow
from RTL through placement, the project's floorplan check and its test on a
bad floorplan, the flow's own constraint and supply checks, and the early
sign-off of both levels.

Other targets: `synth-lane`, `place-lane`, `abstract-lane`, `synth-top`,
`place-top`, `check-lane-floorplan`. Every stage writes a database under
`build/` and is rebuilt when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` counts as signed off. It also uses OpenROAD and OpenSTA, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module (for the
layout picture, through `$PYTHON_EXE`) and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, all as installed.

## Layout

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | reference model and the SRAM simulation model |
| `tb/` | self-checking top-level testbench |
| `designs/`, `signoff/` | design descriptions and sign-off configurations (locked limits included unchanged) |
| `constraints/` | SDC per level and mode |
| `flow/` | the Tcl flow: common stages and each level's setup, floorplan, clock and ECO files |
| `scripts/` | the project's own checks and the layout picture |
| `tests/` | test targets and the bad inputs that the own checks are seen failing on |
| `doc/` | plan, interface, integration notes and the design review table |
| `runs/` | table of runs and the records of the runs that decided something |
