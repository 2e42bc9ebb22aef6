Runs
====

Each row is one run of the flow as it stood at the time, timed at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, on
estimated placement parasitics up to the clock tree, global-route parasitics
at global route and the flow's extraction after detailed routing. The sign-off
row gives the command's own figures. Hold is at FF and is not judged before
the clock tree (ideal clocks). DRC counts the router's markers.
Overflow comes from a trial global route where one was made. Area is the
standard cell area with taps. The record in the last column gives the
tool's lines, the diagnosis and the fix.

======= =============== ======== ======== ==== ======== === ========== =======================
run     stage reached   WNS (ps) TNS (ps) hold overflow DRC area (um2) record
======= =============== ======== ======== ==== ======== === ========== =======================
lane-s1 global place    diverged n/a      n/a  n/a      n/a n/a        lane-gpl-region.rst
lane-1  repair          -485.2   -379,437 n/a  n/a      n/a n/a        lane-scan-enable.rst
lane-2  placed          -151.9   -6,680   n/a  n/a      n/a 3,697.5    lane-fence-eviction.rst
lane-3  placed          -151.9   -6,680   n/a  n/a      n/a 3,697.5    lane-fence-eviction.rst
lane-4  placed          -8.0     -22.5    n/a  n/a      n/a 3,697.5    lane-fence-eviction.rst
lane-5  placed          -0.1     -0.1     n/a  0        n/a 3,690.3    lane-outline.rst
lane-6  placed          +26.6    0.0      n/a  0        n/a 3,688.4    carry-map.rst
lane-7  clock tree      -108.1   n/a      n/a  n/a      n/a 4,096.0    lane-clock-tree.rst
lane-8  clock tree      -8.0     -40.3    -33  n/a      n/a 4,125.6    lane-clock-tree.rst
lane-9  clock tree      -5.2     -23.7    -7.7 n/a      n/a 4,124.6    lane-clock-tree.rst
lane-10 global route    -3.7     -11.6    -14  0        n/a n/a        lane-clock-tree.rst
lane-10 detailed route  +39.5    0.0      -36  0        0   4,187.1    lane-route.rst
lane-10 sign-off        -22.3    n/a      -11  0        0   4,104      signoff-1.rst
lane-11 placed          +5.6     0.0      n/a  n/a      n/a 3,687.3    lane-route.rst
lane-11 clock tree      -10.4    -23.4    -29  n/a      n/a 4,133.6    lane-route.rst
lane-11 global route    -37.4    -100.4   -24  0        n/a 4,218.9    lane-route.rst
lane-11 detailed route  +22.8    0.0      -26  0        0   4,218.9    lane-route.rst
lane-11 sign-off        -48.3    n/a      -17  0        0   4,135.8    signoff-2.rst
lane-12 placed          +5.6     0.0      n/a  n/a      n/a 3,687.3    signoff-3.rst
lane-12 clock tree      -10.4    -23.4    -29  n/a      n/a 4,133.6    signoff-3.rst
lane-12 global route    -15.4    -285.6   -22  0        n/a 4,218.9    signoff-3.rst
lane-12 detailed route  -13.5    -20.4    -24  0        0   4,218.9    signoff-3.rst
lane-12 sign-off        -16.7    n/a      -17  0        0   4,135.8    signoff-3.rst
eco2    routed repair   -3.2     -3.2     -14  n/a      0   4,238.9    lane-eco.rst
eco2    sign-off        -2.6     n/a      -14  n/a      0   n/a        lane-eco.rst
top-1   repair          -847.9   -98,174  n/a  n/a      n/a n/a        carry-map.rst
top-2   legalisation    -178.4   -37,532  n/a  n/a      n/a n/a        top-port-buffers.rst
top-3   legalisation    -178.4   n/a      n/a  n/a      n/a n/a        top-port-buffers.rst
top-4   placement check -211.4   -29,475  n/a  n/a      n/a n/a        top-port-buffers.rst
top-5   legalisation    n/a      n/a      n/a  n/a      n/a n/a        top-port-buffers.rst
top-6   placed          -83.2    -105.9   n/a  n/a      n/a 1,399.4    top-placement.rst
top-7   placed          -160.3   -183.7   n/a  n/a      n/a 1,411.7    top-placement.rst
top-8   placed          -1.6     -2.9     n/a  n/a      n/a 1,354.0    top-placement.rst
top-9   clock tree      -261.5   -1,155   -33  n/a      n/a 1,524.2    top-route.rst
top-9   global route    n/a      n/a      n/a  3,589    n/a n/a        top-route.rst
t1      global route    -478.9   -11,478  n/a  0        n/a n/a        top-route.rst
t2      global route    -402.1   -10,908  n/a  0        n/a n/a        top-route.rst
t4      clock tree      -157.1   -2,594   -54  n/a      n/a 1,553.8    top-route.rst
t9      placed          -322.0   n/a      n/a  n/a      n/a n/a        top-route.rst
t10     placed          +1.6     0.0      n/a  n/a      n/a n/a        top-route.rst
top-10  placed          +1.6     0.0      n/a  n/a      n/a 1,378.5    top-route.rst
top-10  clock tree      +1.1     0.0      -38  n/a      n/a 1,554.9    top-route.rst
top-10  global route    -165.0   -3,224   -84  0        n/a 1,609.2    top-route.rst
top-10  detailed route  +16.0    0.0      -76  0        19  1,609.2    top-route.rst
top-10  sign-off        -165.5   n/a      -271 0        19  n/a        signoff-2.rst
top-11  placed          +1.6     0.0      n/a  n/a      n/a 1,378.5    top-route.rst
top-11  clock tree      +1.2     0.0      -38  n/a      n/a 1,548.7    top-route.rst
top-11  global route    -178.5   -2,492   -40  0        n/a 1,589.9    top-route.rst
top-11  detailed route  -64.0    n/a      n/a  0        24  1,589.9    top-route.rst
top-11  sign-off        -64.0    n/a      -161 0        24  n/a        signoff-3.rst
top-12  placed          -3.3     -3.3     n/a  n/a      n/a 1,380.6    top-route.rst
top-12  clock tree      -15.2    -35.1    -28  n/a      n/a 1,548.3    top-route.rst
top-12  global route    stopped  n/a      n/a  n/a      n/a n/a        top-route.rst
top-12c placed          -3.3     -3.3     n/a  n/a      n/a 1,380.6    top-route.rst
top-12c clock tree      -15.2    -35.1    -28  n/a      n/a 1,548.3    top-route.rst
top-12c global route    -184.4   -3,025   -41  0        n/a 1,614.3    top-route.rst
top-12c detailed route  -70.6    -2,253   -119 0        20  n/a        top-route.rst
top-13  placed          -3.3     -3.3     n/a  n/a      n/a 1,380.6    top-route.rst
top-13  clock tree      -15.2    -35.1    -28  n/a      n/a 1,548.3    top-route.rst
top-13  global route    -219.8   -14,485  -4   0        n/a 1,606.9    top-route.rst
top-13  detailed route  -112.2   -3,442   n/a  0        28  1,606.9    top-route.rst
top-14  placed          -3.3     -3.3     n/a  n/a      n/a 1,380.6    top-route.rst
top-14  clock tree      -15.2    -35.1    -28  n/a      n/a 1,548.3    top-route.rst
top-14  global route    -149.4   -9,317   -38  0        n/a 1,606.9    top-route.rst
top-14  detailed route  -70.0    -2,663   n/a  0        0   1,606.9    top-route.rst
top-14  sign-off        -70.0    n/a      -136 0        0   n/a        signoff-4.rst
lane-13 sign-off        -16.7    n/a      -17  0        0   4,135.8    signoff-5.rst
top-15  placed          -3.3     -3.3     n/a  n/a      n/a 1,380.6    signoff-5.rst
top-15  clock tree      -15.2    -35.1    -28  n/a      n/a 1,548.3    signoff-5.rst
top-15  global route    -149.4   -9,317   -38  0        n/a 1,606.9    signoff-5.rst
top-15  detailed route  -70.0    -2,663   n/a  0        0   1,606.9    signoff-5.rst
top-15  sign-off        -70.0    n/a      -136 0        0   n/a        signoff-5.rst
top-16  placed          +3.7     0.0      n/a  n/a      n/a 1,489.9    lane-views.rst
top-16  clock tree      -19.3    -50.8    -25  n/a      n/a 1,663.9    lane-views.rst
top-16  global route    stopped  n/a      n/a  n/a      n/a n/a        lane-views.rst
top-16  global route    -112.4   -1,361   -44  0        n/a 1,835.4    lane-views.rst
top-16  detailed route  -81.0    -3,181   n/a  0        0   1,835.4    lane-views.rst
top-16  sign-off        -81.0    n/a      -117 0        n/a n/a        lane-views.rst
lane-14 placed          -0.1     -0.1     n/a  n/a      n/a 3,690.3    lane-clock-tree.rst
lane-14 clock tree      -12.4    -12.4    +8.5 n/a      n/a 4,104.7    lane-clock-tree.rst
lane-14 global route    -17.0    -2,159   +0.2 0        n/a 4,138.0    lane-clock-tree.rst
lane-14 detailed route  n/a      n/a      n/a  0        0   4,138.0    lane-clock-tree.rst
lane-14 routed repair   -8.8     -44.0    +8.3 n/a      0   4,140.7    lane-clock-tree.rst
lane-14 sign-off        -8.8     n/a      +8.3 0        0   4,060.7    lane-clock-tree.rst
lane-15 placed          -0.1     -0.1     n/a  n/a      n/a 3,690.3    README.rst
lane-15 global route    -17.0    -2,159   +0.2 0        n/a 4,138.0    README.rst
lane-15 routed repair   -8.8     -44.0    +8.3 n/a      0   4,140.7    README.rst
lane-16 placed          -2.0     -2.0     n/a  n/a      n/a 3,688.7    lane-closure.rst
lane-16 clock tree      -8.5     -8.5     +7.9 n/a      n/a 4,066.7    lane-closure.rst
lane-16 global route    -3.9     -35.1    +6.5 0        n/a 4,086.4    lane-closure.rst
lane-16 detailed route  -51.5    -130.3   -7.6 n/a      0   4,086.4    lane-closure.rst
lane-16 routed repair   -16.1    -28.0    +5.9 n/a      0   4,094.0    lane-closure.rst
lane-17 routed repair   -14.8    -14.8    +2.1 n/a      0   4,094.6    lane-closure.rst
lane-18 routed repair   +24.8    0.0      +8.0 n/a      0   4,095.2    lane-closure.rst
lane-18 sign-off        +24.8    n/a      +8.0 0        0   4,015.1    lane-closure.rst
lane-19 placed          -4.9     -15.4    n/a  n/a      n/a 3,637.0    signoff-6.rst
lane-19 clock tree      +0.8     0.0      +9.0 n/a      n/a 4,015.6    signoff-6.rst
lane-19 global route    -35.7    -124.0   +4.2 0        n/a 4,036.2    signoff-6.rst
lane-19 detailed route  -32.8    -176.3   -2.4 n/a      0   4,036.2    signoff-6.rst
lane-19 routed repair   +23.9    0.0      +8.2 n/a      0   4,043.6    signoff-6.rst
lane-19 sign-off        +23.9    n/a      +7.2 0        0   3,963.6    signoff-6.rst
top-17  placed          +0.8     0.0      n/a  n/a      n/a 1,750.8    top-clock-trunk.rst
top-17  clock tree      -6.7     -6.8     -25  n/a      n/a 1,913.2    top-clock-trunk.rst
top-17  global route    -57.4    -291.5   -18  0        n/a 2,093.8    top-clock-trunk.rst
top-18  placed          +0.9     0.0      n/a  n/a      n/a 1,750.6    top-clock-trunk.rst
top-18  clock tree      -7.8     -37.3    -33  n/a      n/a 1,912.8    top-clock-trunk.rst
top-18  global route    -44.5    -290.6   -22  0        n/a 2,101.1    top-clock-trunk.rst
top-18  detailed route  -123.0   -3,061   -82  n/a      0   2,101.1    top-clock-trunk.rst
top-18  sign-off        -123.0   n/a      -81  0        0   n/a        signoff-6.rst
lane-19 routed repair   +23.9    0.0      +8.2 n/a      0   4,043.6    top-balance.rst
lane-19 sign-off        +23.9    n/a      +7.2 0        0   3,963.6    top-balance.rst
top-19  placed          +5.2     0.0      n/a  n/a      n/a 1,746.7    top-balance.rst
top-19  global route    -39.6    -304.9   -40  0        n/a 2,081.6    top-balance.rst
top-19  routed repair   -68.7    n/a      -40  n/a      0   n/a        top-balance.rst
top-19  sign-off        -68.7    n/a      -26  0        0   2,042.6    top-balance.rst
kit-e1  ECO round 1     -79.1    -1,147   +4.9 n/a      0   4,099.3    kit-eco.rst
kit-e2  ECO round 2     -27.2    -37.6    +8.1 n/a      0   4,099.7    kit-eco.rst
kit-e3  ECO round 1     -12.6    -20.3    +8.6 n/a      0   4,044.7    kit-eco.rst
kit-e3  ECO round 2     +0.2     0.0      +8.6 n/a      0   4,044.7    kit-eco.rst
kit-e3  sign-off        +0.2     n/a      +8.6 0        0   3,964.7    kit-eco.rst
lane-20 detailed route  -32.8    -176.3   -2.4 n/a      0   4,036.2    signoff-7.rst
lane-20 routed repair   +23.9    0.0      +8.2 n/a      0   4,043.6    signoff-7.rst
lane-20 sign-off        +23.9    n/a      +7.2 0        0   3,963.6    signoff-7.rst
kit-e4  ECO round 1     +3.5     n/a      +8.6 n/a      n/a n/a        signoff-7.rst
kit-e4  ECO round 2     +25.2    n/a      +8.6 n/a      n/a n/a        signoff-7.rst
kit-e4  sign-off        +24.7    n/a      +8.6 0        0   3,965.1    signoff-7.rst
top-21  placed          +4.8     0.0      n/a  n/a      n/a 1,733.2    signoff-7.rst
top-21  clock tree      -0.8     -0.8     -0.5 n/a      n/a n/a        signoff-7.rst
top-21  global route    -26.5    -252.7   +6.3 0        n/a n/a        signoff-7.rst
top-21  detailed route  -81.1    -1,437.6 -37  n/a      0   n/a        signoff-7.rst
top-21  routed repair   -1.6     n/a      -0.4 n/a      0   n/a        signoff-8.rst
top-21  sign-off        -2.9     n/a      -0.4 0        0   2,035.2    signoff-8.rst
lane-21 placed          +11.1    0.0      n/a  n/a      n/a 3,694.8    signoff-9.rst
lane-21 clock tree      +1.4     0.0      +8.9 n/a      n/a 4,079.3    signoff-9.rst
lane-21 global route    -17.0    -537.6   +7.5 0        n/a 4,100.1    signoff-9.rst
lane-21 detailed route  -18.2    -103.9   -5.1 n/a      0   4,100.1    signoff-9.rst
lane-21 routed repair   +26.3    0.0      +7.8 n/a      0   4,101.2    signoff-9.rst
lane-21 sign-off        +26.0    n/a      +7.8 0        0   4,023.0    signoff-9.rst
kit-e6  ECO round 1     +10.2    0.0      +8.1 n/a      0   4,102.8    signoff-9.rst
kit-e6  ECO round 2     +24.0    0.0      +8.1 n/a      0   4,102.9    signoff-9.rst
kit-e6  ECO round 3     +23.6    0.0      +8.2 n/a      0   4,102.9    signoff-9.rst
kit-e6  sign-off        +23.2    n/a      +8.2 0        0   4,024.6    signoff-9.rst
top-22  placed          +2.2     0.0      n/a  n/a      n/a 1,726.3    signoff-9.rst
top-22  clock tree      +2.2     0.0      +8.5 n/a      n/a 1,884.3    signoff-9.rst
top-22  global route    -35.0    -175.9   +8.9 0        n/a 2,057.9    signoff-9.rst
top-22  detailed route  -66.5    -1,191.8 -44  n/a      0   2,057.9    signoff-9.rst
top-22  repair round 1  -17.9    -73.0    +5.8 n/a      0   n/a        signoff-10.rst
top-22  repair round 2  -0.1     -0.1     +5.8 n/a      0   n/a        signoff-10.rst
top-22  routed repair   +11.7    0.0      +5.8 n/a      0   2,079.4    signoff-10.rst
top-22  sign-off        +11.7    n/a      +5.8 0        0   2,011.5    signoff-10.rst
lane-22 placed          +11.1    0.0      n/a  n/a      n/a 3,694.8    signoff-11.rst
lane-22 clock tree      +1.4     0.0      +8.9 n/a      n/a 4,079.3    signoff-11.rst
lane-22 global route    -17.0    -537.6   +7.5 0        n/a 4,100.1    signoff-11.rst
lane-22 detailed route  -18.2    -103.9   -5.1 n/a      0   4,100.1    signoff-11.rst
lane-22 routed repair   +26.3    0.0      +7.8 n/a      0   4,101.2    signoff-11.rst
lane-22 sign-off        +26.0    n/a      +7.8 0        0   4,023.0    signoff-11.rst
top-23  placed          +1.4     0.0      n/a  n/a      n/a 1,752.3    signoff-11.rst
top-23  clock tree      -33.1    -33.1    +7.6 n/a      n/a 1,910.1    signoff-11.rst
top-23  global route    -24.5    -140.6   +7.2 0        n/a 2,086.6    signoff-11.rst
top-23  detailed route  -75.6    -1,630.0 -40  n/a      0   2,086.6    signoff-12.rst
top-23  repair round 1  -20.3    -123.9   n/a  n/a      0   n/a        signoff-12.rst
top-23  routed repair   +6.6     0.0      +11  n/a      0   2,110.0    signoff-12.rst
top-23  sign-off        +6.6     n/a      +10  0        0   2,042.1    signoff-12.rst
kit-e9  ECO round 1     -44.2    -483.0   +8.0 n/a      0   4,238.2    signoff-12.rst
kit-e9  ECO round 2     +5.2     0.0      +7.9 n/a      0   4,239.7    signoff-12.rst
kit-e9  ECO round 3     +21.3    0.0      +8.3 n/a      0   4,239.9    signoff-12.rst
kit-e9  finish          +16.8    0.0      n/a  n/a      0   4,239.9    signoff-13.rst
kit-e9  sign-off        +21.3    n/a      +8.3 0        0   4,161.6    signoff-13.rst
kit-t2  ECO round 1     -45.0    -693.4   -14  n/a      0   2,140.5    signoff-13.rst
kit-t2  ECO round 2     -39.4    -809.3   +0.9 n/a      0   2,162.8    signoff-13.rst
kit-t2  ECO round 3     -30.9    -454.2   +12  n/a      0   2,170.0    signoff-13.rst
kit-t2  finish          -45.8    -823.7   n/a  n/a      0   2,170.0    signoff-13.rst
kit-t2  sign-off        -31.6    n/a      +11  0        0   2,102.1    signoff-13.rst
kit-t3  closing repair  -18.8    n/a      +12  n/a      n/a 2,172.2    signoff-14.rst
kit-t3  closing route   -14.1    -34.6    +12  n/a      0   2,172.2    signoff-14.rst
kit-t3  closing swap    +10.2    0.0      +12  n/a      0   2,172.2    signoff-14.rst
kit-t3  finish          +3.5     0.0      n/a  n/a      0   2,172.2    signoff-14.rst
kit-t3  sign-off        +3.5     n/a      +12  0        0   2,104.3    signoff-14.rst
======= =============== ======== ======== ==== ======== === ========== =======================

Run lane-15 is ``make final-lane abstract-lane`` from synthesis at commit
593eeca with an empty build folder (stage times: clock tree 291 s, global
route 211 s, detailed route 1,618 s on 8 threads, routed repair 720 s). The
setup, hold and cell area figures that its placement, global route and
repair logs print equal run lane-14's, and its repair ends with no router
marker. No sign-off run was made on
lane-15, and the top was not rebuilt on its views.

The detailed-route rows up to lane-11 and top-10 come from the flow's
extraction timed in the same session, which reached the timer with far less
wire delay than the written SPEF (lane-12 read +22.8 ps that way and -13.5 ps
from its SPEF; top-11 +40.5 ps against -64.0 ps): they are optimistic and
stand only as they were recorded. From lane-12 and top-11 on, the rows give
the SPEF's figures (top-11: setup only, at SS).

WNS and TNS of runs that stopped before placement finished are the figures
at the end of timing repair, except top-1, which was stopped after nine
minutes in repair and shows the figures at its start. Lane-s1 ran on a
floorplan stub netlist with the lane's ports, banks and register counts,
before the RTL was written. Lane-6 was rebuilt twice from a clean build
folder with ``make ci-lane-place``, in 6 min 44 s and 8 min 0 s on the
shared machine, and top-8 once with ``make place-top`` (7 min 12 s with the
lane's abstract and the tests); both gave the same figures each time.
Synthesis cell counts per level are in ``synthesis.rst``. Run top-16's
first global-route row is the stopped rebuild, its second try r5 on the
same clock-stage database; its sign-off row is a partial run (slack,
electrical, clocks, routing, LVS and IR; no DRC).

The kit update's views, its banned cells and the banned instances of the
frozen netlists are in ``kit-update.rst``. Rows kit-e1 and kit-e2 are runs
kit-eco-1 and kit-eco-2 (``kit-eco.rst``), the kit update ECO on the
routed lane of commit 2fc7c98 with the updated views, whose own routed
repair read -16.1 ps (TNS -28.0) and +5.9 ps of hold. Rows kit-e3 are run
kit-eco-3 on the lane of run lane-19. The second lane-19 rows are its
repair stage and sign-off made again by the flow with the shared round
procedures (``flow/eco_round.tcl``), which gave the same figures.

Runs lane-20, kit-e4 and top-21 were made by make at commit ``66b3e1c`` from
an empty build folder (``signoff-7.rst``). Lane-20 repeats lane-19 figure for
figure. Kit-e4's rows are the flow's own timing at the end of each round,
on that round's extraction. Top-21's detailed-route row is the repair
stage's first timing on the routed SPEF; its repair was stopped in its
second round.

Run kit-t3 is run kit-t2's three rounds followed by the closing stages
(``signoff-14.rst``). Its closing-repair row is the repair's own reading
on round 3's extraction, before the changed nets are routed again.

Runs lane-22 and top-23 were made by make from an empty build folder after
the control-port mend (``signoff-11.rst``); lane-22 has lane-21's inputs and
repeats its figures.
Top-23's detailed-route row is the repair stage's first timing on the
routed SPEF, and its repair rounds give the flow's timing on that round's
extraction (``signoff-12.rst``). Kit-e9's first row is the third try of its first
round, which split the lane's 1,880 nested gates and routed every net anew;
its finish stopped on the filler list, so it has no sign-off row.

Runs lane-21, kit-e6 and top-22 were made by make from an empty build folder
on the 669-row lane (``signoff-9.rst``). Top-22's detailed-route row is the
repair stage's first timing on the routed SPEF.

Top-22's repair rounds give the flow's timing on that round's extraction;
their DRC column is the route check's count in a fresh session, the
in-session router having left 245, 245 and 317 markers that the database
did not hold (``signoff-10.rst``).
