Twelfth sign-off (signoff-12): runs top-23 and kit-e9
=====================================================

Run top-23, the top with the mended control registers on lane-22's views,
is routed, repaired and signed off. The kit-update ECO of the lane under
the full ban (run kit-e9) gets a first round that routes clean. Signoff
1.6d, on the build folder of ``signoff-11.rst``.

Top, run top-23
---------------

``make build/rrx_top/final.odb build/rrx_top/final.gds`` from the global
route of ``signoff-11.rst`` (detailed route 1,985 s on 12 threads, routed
repair 4,627 s in two rounds, finish 96 s):

================ ======== ========= ====== ============ =========
stage            WNS (ps) TNS (ps)  hold   area (um2)   top-22
================ ======== ========= ====== ============ =========
global route     -24.5    -140.6    +7.2   2,086.6      -35.0
detailed route   -75.6    -1,630.0  -40.4  2,086.6      -66.5
repair round 1   -20.3    -123.9    n/a    n/a          -17.9
routed repair    +6.6     0.0       +11.1  2,110.0      +11.7
================ ======== ========= ====== ============ =========

The detailed route left no marker. Its worst path is the one of the clock
tree stage, the issue queue into the swizzle checker's ``read_addr_q``
(``u_issue_queue.entry[136]`` to ``u_swizzle.read_addr_q[48]``), where
NOR2xp33 and NAND2xp33 gates drive 5 to 20 fF at 100 to 205 ps of slew.

Routed repair (``flow/eco.tcl``, 12 ps of hold margin), timing on each
round's extraction:

===== ========================================================= ====================
round changes                                                   after the round
===== ========================================================= ====================
1     three delay buffers on ``clock_control``; 38 slew buffers  setup -20.3 ps (52
      and three nets repaired by length (6 cells); setup from    endpoints); route
      -75.6 ps: 34 buffers, 247 cells resized (69 up, 178 Vt),   clean in 7
      60 pin swaps, one clone; hold from -16.3 ps at 87          iterations
      endpoints under the margin: the resizer's repair added
      nothing (RSZ-0064), 5 hold cells in front of endpoints;
      414 cells changed, wires of 878 nets cleared (172 changed
      nets had none)
2     setup repair stopped on RSZ-0074 (``u_issue_queue.         setup +6.6 ps, hold
      entry[45]``'s net) and repaired again without buffering    +11.1 ps at FF
      (``FLW-0090``): 86 cells resized (19 up, 67 Vt), 36 pin    (+19.7 ps at TT);
      swaps; two hold buffers; 159 cells changed, and all 511    route clean
      changed nets had no wires left to clear
===== ========================================================= ====================

The stage ends after round 2, whose slack is met. No route of the stage
stopped on DRT-1231, so the route check in a fresh session did not run.

``make signoff-top`` (``-j 12``, ``--record``; its last group ended at
about 5,950 s, beside the lane's ECO)::

   SIGNOFF PASS rrx_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

==================== =========== =========== ==================
figure               top-23      top-22      limit
==================== =========== =========== ==================
setup at SS          +6.6 ps     +11.7 ps    0
hold at FF           +10.4 ps    +5.8 ps     0
hold at SS           +15.0 ps    +10.9 ps    0
clock skew           41.2 ps     37.3 ps     100 ps
port skew            26.3 ps     20.4 ps
clock slew           25.8 ps     33.1 ps     60 ps
clock arrival, mean  689.5 ps    679.7 ps    (SS; TT 563.9 ps,
(core_clk)                                   FF 494.1 ps)
static drop          1.35%       1.35%       2.5%
power (workload)     297.5 mW    297.5 mW    n/a
cell area            2,042.1 um2 2,011.5 um2 n/a
DRC, LVS             pass        pass        n/a
==================== =========== =========== ==================

``runs/signoff.csv`` holds the figures under ``rrx_top``.

Own checks of run top-23
------------------------

``make own-signoff-checks`` on lane-22 and top-23:

* floorplan checks of both levels: pass.
* scan flush: 5 chains in the lane and 43 across the top (444, 443 and 56
  flip-flops in the top's own), all zero, all one and random starts: pass.
* four-state simulation: every control output known at 309 core edges.
* SLVT share: lane 1.39%, top 2.53%: pass.
* flat timing (661 s): setup passes at SS (+3.5 ps at ``scan_out[27]``) and
  TT; hold fails at FF in both modes, -2.8 ps (-8.1 ps in all) at lane 0's
  ``u_result_buf.g_buffer[1].g_item[2].data[78]``, from ``rslt_data[78]``
  through the top's port buffer (HB2xp67_L, the first step of the hold
  ladder) and the lane's ``hold12924``. The input is budgeted against the
  lanes' registers at the top; the capturing register's clock in lane 0
  comes through its result buffer's clock gate 73 ps after the lane-4
  operand register that the path is launched against. The 12 ps hold
  margin of the top's repair did not cover it: flat hold is 13.2 ps below
  the top's own +10.4 ps (7.5 ps below on top-22).
* clock check: ``core_clk`` from 630.2 to 754.5 ps (124.3 ps) against the
  595 ps cap and the 100 ps window, ``ctrl_clk`` up to 720.4 ps against
  714 ps: fail, as on top-22.

Both misses stay in ``signoff/pending`` with the new figures.

``make handoff-frozen`` wrote the frozen top's hand-off again from top-23
and the lane's from lane-22 (8 and 12 files with their checksums).
``make test-route-check`` shows the route check, now at
``flow/route_check.tcl``, failing on both spoiled copies of the routed
lane (``1 nets with two or more pins have no wires``, and ``reads 3
violations and leaves 3 markers``).

Kit-update ECO of the lane, run kit-e9
--------------------------------------

Two changes to the kit-update ECO came from run kit-e8's stop
(``signoff-11.rst``):

* The round's route wrappers of the top's repair, a free site on either
  side of each changed cell and the route check in a fresh session where
  the route leaves markers, now serve the kit-update ECO at every level
  (``flow/eco_room.tcl``, ``flow/route_check.tcl``).
* A round that replaces banned cells clears the wires of every signal net
  and routes them anew (``FLW-0105``).

The first try (``make eco-lane ECO_THREADS=6``, both changes but
incremental global routing) stopped its route on DRT-1231 at the same
``hold_second[477]/D`` as run kit-e8, and again at ``stage_word[1009]/SI``,
and was stopped by hand. On the frozen layout no nested gate lies within
1 um of ``hold_second[477]``, in its row or the rows beside it; the other
pins were not looked at.

The second try (``ECO_THREADS=8``, every signal net routed anew on the
incremental global route's guides) routed clean in five iterations with no
DRT-1231, but setup fell to -298.7 ps at SS. The incremental global route
had detoured the changed nets: ``net9389`` (a BUFx2 to 11 loads) went from
12.9 fF on the frozen layout to 56.2 fF, on guides over a box of 90 by
86 um around pins that span 36 by 16 um, and 184 nets carried over 30 fF
against 51 before. It was stopped after its first round. So a round that
replaces cells now also routes every net globally anew with the routing
stage's settings (``flow/kit_eco.tcl``).

The third try, on the same settings:

===== ========================================================= ====================
round changes                                                   after the round
===== ========================================================= ====================
1     1,880 nested gates split (``FLW-0084``); on placement      setup -44.2 ps
      estimates: setup repair at 292 endpoints (2 buffers, 101   (TNS -483.0 ps), hold
      resized), hold repair at 200 endpoints (201 hold           +8.0 ps at FF
      buffers); 4,052 cells changed, legalised with a free site  (+15.4 ps at TT)
      on either side; every net globally routed anew (380,919
      um, against 388,031 um at the frozen global route); the
      wires of 27,943 more signal nets cleared; detailed route
      clean in 7 iterations, no DRT-1231 (3,941 s on 8 threads)
2     on round 1's extraction: setup repair at 89 endpoints (2   setup +5.2 ps, hold
      buffers, 78 resized: 8 up, 70 Vt); no hold miss; 86 cells  +7.9 ps at FF
      changed, wires of 247 nets cleared; incremental route      (+15.3 ps at TT)
      clean in 4 iterations, no DRT-1231 (1,602 s)
3     sizing only: 27 cells resized (8 up, 19 Vt); 28 cells      setup +21.3 ps, hold
      changed, whose 89 nets had no wires left to clear; route   +8.3 ps at FF
      clean in 4 iterations (1,479 s); no banned instance at     (+15.6 ps at TT)
      the start or the end of the round
===== ========================================================= ====================

The finish stage (``flow/finish.tcl`` with the kit update's settings)
stopped twice on the filler list:

* ``[ERROR DPL-0050] No fillers found for SLVTN``: the update bans the only
  SLVT filler in the list (FILLERxp5_ASAP7_75t_SL), and the placer fills
  beside each Vt's cells with that Vt's fillers. The kit update's settings
  now put the kit's x1 filler of the same Vt (FILLER_ASAP7_75t_SL, two
  sites wide and not banned) in its place. The three rounds do not read
  the filler list, so their outputs' dates were set after that change
  rather than made again.
* ``[ERROR DPL-0002] Could not fill gap of 3 sites (0.16x0.27 um) at
  (14.80, 0.54) um between hold12771 and hold12820``: an SLVT gap of an odd
  number of sites needs a one-site SLVT filler, which is the banned one.

So run kit-e9 has its three rounds (``9_eco.odb``: setup +21.3 ps, hold
+8.3 ps, no banned instance) but no final database, views, GDS or sign-off.
The ways left are to keep every SLVT gap an even number of sites when the
rounds legalise, or to move the lane's SLVT cells (1.3%) to LVT where
timing allows so that no SLVT gap is left; neither was tried.

ECO sign-off configuration
--------------------------

``signoff run --only frozen`` on the second try's first-round database,
against lane-22's, read ``fail logic: 4069 changes``, starting with the
split gates (``_25559_ (removed)``). With the 1,880 split gates listed
under ``except``, 2,189 changes stayed: the SRAMs and registers whose
inputs now come through a split gate (``g_bank[0].u_bank.u_ram (its cell or
an input differs)``, ``hold_first[18]``). The item logic allows only sizes,
buffers, inverter pairs, cloned gates and pin swaps, so it cannot hold a
split gate. Both ECO configurations therefore keep ports, pins, pin order
and outline; the function is proved by equiv against the synthesized
netlist, and the macros' places by the ECO itself (``FLW-0085``).

Not done
--------

* The finish of run kit-e9 (odd SLVT gaps without an allowed one-site
  SLVT filler), its views, GDS and sign-off.
* The ECO top under the full ban, its sign-off and own checks, and the
  hand-off of both builds.
* Flat hold at FF through ``rslt_`` (-2.8 ps) and the clock caps.
