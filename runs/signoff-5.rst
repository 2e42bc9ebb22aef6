Fifth whole sign-off (signoff-5): make signoff from a fresh clone
=================================================================

Both levels were rebuilt from an empty build folder in a fresh clone and
taken through a whole ``signoff run`` each (signoff 1.6d, the locked limits
beside the clone), then through the project's own checks. The lane is run
lane-13 and the top run top-15.

How the run went
----------------

``make -j2 -k signoff`` started on commit ``0776746``. The lane went from
synthesis to GDS (detailed routing on twelve threads) and through its
sign-off run with ``--record``. Commits ``c0fbf87`` and ``c850dc9`` (the
lane views with input slew tables and the top's M8 offset,
``runs/lane-views.rst``) were pulled into the clone while the lane was in
detailed routing, and the lane's view stage was stopped and begun again so
that every view came from one script. The top's rebuild on those commits
stopped in global routing, and both commits were taken back (``7d52bad``
and ``8893ef0``). The clone was brought to ``8893ef0`` and ``make -k
signoff-top own-signoff-checks`` ran the rest: the lane's views again, the
whole top from its scan stage (its synthesis inputs had not changed), its
sign-off run with ``--record``, and the own checks. The lane's stages and
its sign-off run count for ``8893ef0`` too: none of their inputs differs
between the two commits, which changed only the view stage's script, the
top's grid script and this record. The drop with spread lane current
(``make ir-spread``) ran by hand on the same build after ``make`` ended,
since the sign-off target of that commit did not yet call it.

Stage times of the top: clock tree 316 s, detailed routing 903 s on twelve
threads, sign-off 3,130 s on twelve jobs (DRC the last to end). Run lane-13
gives every figure of run lane-12 and run top-15 every figure of run top-14,
to the tenth of a picosecond: the flow repeats exactly with its thread
counts pinned. ``runs/signoff.csv`` came out unchanged.

Lane (run lane-13)
------------------

::

   SIGNOFF OPEN rrx_lane (not signed off): 25 passed; open: slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults, record

Open: setup -16.7 ps at SS on 24 endpoints, hold -17.2 ps at FF on 53 and
-2.2 ps at TT on 3, and 46 pins over 320 ps at SS (worst 380.2 ps). The
``record`` check reads not applicable, since ``--record`` writes the figures
rather than comparing them. Signoff-4's lane run, without ``--record``,
passed 26 with ``record`` among them.

Top (run top-15)
----------------

::

   SIGNOFF OPEN rrx_top (not signed off): 24 passed; open: ir, slack,
   clocks, electrical, levels; not applicable: frozen, antenna, rebuilt,
   faults, record

Every failure matched its row in ``signoff/pending``; routing, DRC (3,130 s)
and LVS passed with no row.

=========== ======= ==============================================================
check       result  figure or cause
=========== ======= ==============================================================
routing     pass    no router marker, no open or short
drc         pass    the deck on 433 of the die's 2,162 windows; 109,479 markers
                    in 18 rules that stock blocks break too are not judged
lvs         pass    the GDS's metal and vias traced to the cells' pins (the kit
                    has no LVS deck); the lanes traced to their pins only
slack       open    setup -70.0 ps at SS on 94 endpoints (lane 0's ``stat_error``
                    to ``issue_ready``); output setup -50.1 ps on 14 (lane 7's
                    scan outputs); hold -80.6 ps at SS, -118.1 ps at TT, -135.9
                    ps at FF (``rslt_data[917]`` into lane 7)
clocks      open    port skew 128.9 ps at SS (lane 7's reset register at 889.7
                    ps against a mean of 760.8 ps), 130.1 ps at TT, 126.0 ps at FF
electrical  open    27 slew pins at SS (worst 371.3 ps at ``place8442/Y``), 1 at
                    TT and FF; 4,168 ports meet a lane pin with no buffer
ir          open    VDD 5.77% (40.4 mV), VSS 8.92% (62.4 mV) at lane 0's own
                    node, limit 2.5%
levels      open    the lane's run is OPEN
power       pass    295.2 mW on the workload
=========== ======= ==============================================================

The slack check notes that the lanes are timed through their Liberty views
as given, not flat. ``runs/lane-views.rst`` shows that those views let the
top leave 2,056 lane pins over 320 ps, which the slew check does not count,
since the views set no limit on their inputs.

The project's own checks
------------------------

============== ======= ========================================================
check          result  figure
============== ======= ========================================================
floorplan      pass    lane 46.26% (limit 48%), channels 22.0 um, chains of 916
                       to 920 flops; top lanes in order, channels within 12 um,
                       chains of 444, 443 and 56 flops
scan-flush     pass    5 lane chains, 43 top chains, from all zeros, all ones
                       and a random start
xcheck         pass    every control output known at 309 core edges
check-vt       pass    SLVT 0.23% of the lane, 6.54% of the top (limit 35%)
flat-timing    fail    SS setup -504.8 ps (lane 7's ``command_read_enable[9]``),
                       hold -50.3 ps (lane 3's reset register); FF setup -97.7
                       ps, hold -87.8 ps; TT setup -272.1 ps, hold -72.9 ps
clock-check    fail    core_clk 659.8 to 961.3 ps (limit 595 ps, window
                       100 ps); ctrl_clk up to 779.5 ps (limit 714 ps)
ir-spread      fail    VDD 3.25% at the north end of lane 0's straps (limit
                       2.5%); VSS 2.28%; the strip's cells 0.95% (VDD), 1.10% (VSS)
============== ======= ========================================================

Each miss stands in ``signoff/pending``. The figures are those of
signoff-4, so the causes given there hold.
