Fourteenth sign-off (signoff-14): run kit-t3
============================================

Run kit-t3 takes run kit-t2's three ECO rounds of the top (``signoff-13.rst``)
through three closing stages on the routed database
(``flow/kit_close.tcl``), then the finish, and signs it off. Signoff 1.6d,
on the build folder of ``signoff-13.rst``; eight threads.

Why kit-t2 did not close
------------------------

Two causes were read from kit-t2's round-3 database and its extraction.

Setup. Each round repaired setup to +25 ps at SS on placement estimates
for the nets that it changed, then stepped port buffers to slower hold
cells and put hold cells in front of endpoints (round 3: 131 setup
endpoints repaired, 215 cells resized; then 69 port buffers stepped and 56
hold cells added), and the routed extraction read -45.0, -39.4 and
-30.9 ps. After round 3, 47 endpoints were under +10 ps in the flow's
timing: 27 issue-queue registers behind the ``issue_bundle`` ports, with
31.3 to 54.9 ps of hold at FF, and 20 swizzle-checker registers
(``distinct``, ``first_cycle``) with 84.8 to 178.1 ps of hold. The worst port path, ``issue_bundle[18]`` into
``u_issue_queue.entry[18]``, runs through two HB4xp67_R hold cells of the
frozen repair (126.6 and 126.8 ps at SS, 42.5 and 43.0 ps at FF) and an
HB1xp67 of round 2; its window is about 300 ps of data delay at SS for
setup and 70 ps at FF for hold, so the hold cells can give up delay but
each round's hold steps took back what its setup repair gave.

Slew. The net from ``clock_trunk_root_arm1`` to ``clock_trunk_root_1``
(a 231 um run on M6) kept its frozen wire through the rounds (the same
2,915.6 ohm in each extraction), but its capacitance rose from 37.3 fF on
the frozen wires with the updated rules (33.3 fF on the frozen rules) to
56.9 fF after round 1; its coupling to other nets rose from 13.6 to
36.1 fF. Round 1 routed every signal net anew with the trunk's wires
kept but not held wide, as the routing stage holds them while the other
nets are routed, so signal runs took the M6 tracks on both sides:
``literal[55]`` (86 um, 11.1 fF of coupling), ``literal[80]`` (70 um,
9.1 fF) and ``net10971`` (76 um, 8.7 fF). The slew at
``clock_trunk_root_1/A`` went to 323.0 ps at SS against the cells'
320 ps, with 37.4 ps at the driver's output.

Trials on kit-t2's round 3 (not kept)
-------------------------------------

* A search in Tcl, each candidate cell timed on the extraction with the
  design's total negative slack as a guard: about 0.7 s a candidate, up to
  73 s an endpoint. On the first seven endpoints it moved three swizzle
  endpoints by 1.8 to 8.7 ps and the port paths not at all, since its path
  walk stopped at the kept port buffer. Stopped.
* Global-route parasitics for the changed nets: ``estimate_parasitics
  -global_routing`` after ``global_route`` on the routed database stops on
  EST-0005 (no global route), so the changed nets can't be timed that way.
* The resizer, sizing and Vt only, with no parasitic estimate, so that a
  changed net keeps its extracted wire: setup +20.1 ps in 61 s, but hold
  -6.8 ps, since the resizer has no hold guard. Without the incremental
  global route started, its first Vt swap stopped the tool in the global
  router's dirty-net callback.
* The same with the cells near the hold margin kept from it and the hold
  take-back of the repair pass below: the worst endpoint at -18.8 ps. The
  timer's design-wide worst and total slack then read -1,639.6 ps and
  -1,701.4 ps, with no such path in ``report_checks`` (the worst endpoint
  -18.8 ps); the closing stages read slacks from pins.
* The first full try routed the repair's changes in the same session,
  with the trunk held as special wiring, as the routing stage holds it:
  the route ended with no violation, and the session then stopped on a
  corrupted heap. Split into a repair and a route session, the route
  session stopped the same way (``double free or corruption``), in
  ``odb::dbITerm::setAccessPoint`` under
  ``drt::io::Writer::updateDbAccessPoints``, the router's write-back of pin
  access points. The route pass therefore keeps the trunk's wires and
  blocks the tracks beside them instead.
* The first complete try of the three passes blocked the tracks beside
  all 14 trunk nets and cleared the 273 nets that coupled to them. The
  route ended with no marker; setup -11.2 ps after the route and +11.2 ps
  after 43 swaps, hold +11.9 ps, and the slew at
  ``clock_trunk_root_1/A`` 197.5 ps (38.7 fF on its net). But
  ``net10655``, a BUFx2 to lanes 6 and 7 beside a leaf of the trunk, came
  back from its new route at 36.7 fF (30.2 fF before) and 341.9 ps at
  ``g_lane[7].u_lane/bcast_sel[32]``; its driver's SLVT cell gives
  315.4 ps. Only the two arms from the trunk's middle to its roots read
  within 40 ps of the limit after round 3 (311.9 and 323.0 ps; the next
  221.5 ps), so the route pass now clears beside those alone, and the swap
  pass also swaps the driver of any load within 10 ps of the limit.

The closing stages
------------------

``flow/kit_close.tcl``, three passes, each in a process of its own, between
the last round (now kept as ``9_eco_3``) and the finish:

* repair: the resizer sizes and swaps Vt without buffers, pin swaps or
  gate clones, to +20 ps at SS, on round 3's extraction with no estimate,
  so that a changed net keeps its extracted parasitics in the timer. The
  resizer removes the wires of every net of a cell that it changes, so
  all of them are routed again.
  Cells through which the hold slack at FF is under the rounds' 12 ps
  hold margin with 25 ps to spare are kept from it, and a change that
  takes the hold slack through its cell under the margin (and under its
  own before) is taken back. Changes of the same footprint keep their
  place; the rest are legalised with a free site on either side. The
  changed nets are routed globally.
* route: a fresh session takes the trunk nets whose load slew on round
  3's extraction is within 40 ps of the 320 ps limit, clears every net
  that couples to them there, blocks the tracks beside their runs on the
  trunk's layers (the band of the routing stage's wide drawing, less the
  run and its spacing) and routes every net without wires in detail; the
  blockages are then removed, and the layout is extracted.
* swap: on that extraction, cells of the worst path into each endpoint
  under +20 ps are swapped for faster cells of the same footprint and pin
  shapes, one at a time, each kept only if it raises the endpoint by
  0.5 ps or more, the setup slack at the pins that drive it stays at the
  goal (or no lower than before), and the hold slack through it keeps the
  margin. Then the driver of each load within 10 ps of the slew limit
  takes the candidate of the same footprint that gives its loads the
  least slew, under the same guards. The wires stay, so the route pass's
  extraction holds.

The stages were run with the make recipes' commands by hand, since make
at this commit would first run the ECO lane's rounds again (``make -o`` on
the lane's files still remakes their prerequisites); their stamps were
written with ``flow/stamp.sh`` from the same inputs.

Run kit-t3
----------

Run kit-t2's rounds (kept as ``9_eco_3``) with the closing stages of
commit ``4b2f13f`` and the finish; eight threads.

==================== =================================================
stage                figures
==================== =================================================
repair (271 s)       65 endpoints under +20 ps at start, worst
                     -30.9 ps; 1,585 cells kept from the resizer; 141
                     cells resized (70 larger, 71 Vt); 8 taken back
                     for hold (HB4xp67_R hold cells on the issue ports
                     that the resizer had made BUFx4_SL); 103 cells
                     changed, 39 of the same footprint; 64 legalised;
                     worst -18.8 ps, hold +11.6 ps, on the extraction
route (2,017 s)      2 of the 14 trunk nets within 40 ps of the limit
                     (the arms at 311.9 and 323.0 ps); 55 nets beside
                     them cleared, 4 blockages; the router's
                     violations 1,269, 66, 29, 1, 1, 0; no marker;
                     setup -14.1 ps (TNS -34.6 ps), hold +11.9 ps at FF,
                     19.7 ps at TT
swap (140 s)         36 endpoints under +20 ps; 47 cells swapped (Vt of
                     the same footprint); no load within 10 ps of the
                     slew limit; setup +10.2 ps, hold +11.9 ps
finish (134 s)       473 one-site LVT fillers, 25 SLVT cells made LVT
                     by the odd-gap rule; setup +3.5 ps (TNS 0), no pin
                     over the slew limit in the flow's report; slew at
                     ``clock_trunk_root_1/A`` 198.4 ps (38.2 fF on its
                     net), at ``clock_trunk_root_0/A`` 196.2 ps; GDS 68 s
==================== =================================================

The repair's comments were corrected after the run (they had said that a
changed cell of the same footprint keeps its wires; the resizer removes
them), comment lines only, and the stamps of the closing stages and the
finish were written again for the corrected file, with the outputs'
dates set after them.

Sign-off of run kit-t3
----------------------

The first ``signoff run signoff/rrx_top_eco.toml -j 14 --record`` read
every check that it reached as passed but slack and electrical, which
failed only on the pending list (``nothing fails under the pending row
rrx_top-eco:slack:setup/func/SS: remove the row``, and the same for the
slew row): setup at SS and the slew at SS pass. Its own figures:

* setup +3.5 ps at SS (func; +128.1 ps at TT, +183.2 ps at FF), hold
  +11.9 ps at FF (+19.7 ps at TT, +26.3 ps at SS); shift mode +4,107 ps
  setup and the same hold;
* worst slew at SS 303.3 ps (``place10185/A``) against 320 ps;
* lock, size, design, equiv, structure, coverage, bench, rtl, gatesim,
  frozen, mutants, grid, placement, crossings, macros, power, LVS, IR,
  parasitics and corners passed.

With both rows removed from ``signoff/pending``, a second full run was
started under its own output folder, and the first was stopped after
about 5,360 s, in its DRC check, to free memory for the second.

Own checks of the ECO builds
----------------------------

On the ECO lane of run kit-e9 and the ECO top of run kit-t3, with the
updated Liberty, by the commands of ``make own-signoff-checks-eco`` run one
by one (make would first run the ECO lane's rounds again):

* floorplan check of the ECO top: passed (scan chains 444, 443 and 56);
* ``make check-banned`` on both placed DEFs: 0 banned instances of
  701,940 in the lane and of 1,765,987 at the top, fillers included;
* scan flush of both ECO netlists: 5 lane chains and 43 top chains pass
  from all-zero, all-one and random starts;
* flat timing (686 s), on the first sign-off run's output: passes in both
  modes and all corners; setup +3.5 ps at SS (``u_swizzle.distinct[3]``),
  hold 0.0 ps at FF (lane 0's ``g_item[2].data[82]``), +15.6 ps at TT;
* clock check (285 s): fails, as on the frozen builds: ``core_clk`` up to
  835.2 ps against 595 ps, sinks spread over 138.1 ps (697.0 to 835.2 ps)
  against 100 ps, ``ctrl_clk`` up to 767.6 ps against 714 ps (kit-t2:
  880.5 ps, 135.7 ps, 767.6 ps);
* SLVT share: lane 1.32%, top 4.33%, limit 35%: passed.

The ECO top's hand-off (``build/handoff/eco/rrx_top``, 8 files with
``SHA256SUMS``) was written by the commands of ``make handoff-eco``.

Second sign-off run
-------------------

``signoff run signoff/rrx_top_eco.toml -j 12 --record`` with the two rows
removed, in an output folder of its own (6,034 s)::

   SIGNOFF PASS rrx_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
