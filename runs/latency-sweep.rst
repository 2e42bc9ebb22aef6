ALU latency sweep
=================

The hardened lane takes ``ALU_LATENCY`` from ``rrx_pkg``, and signoff runs the
bench only at the default of 6. ``make test-latency`` rebuilds the bench with
the package set to 2 to 7 and runs all twelve runs at each value.

The first sweep passed at 4 to 7 and failed at 2 and 3 in the bench itself::

    BENCH ERROR edge 4245 (3981.810 ns): coverage forward_distance_3 is 0, the test needs at least 50
    BENCH ERROR edge 185 (173.530 ns): HOOK_LATE result at edge 183 left no error stop

At latency 2 and 3, WDELAY is 2 and NEAR is 1, so forwarding at distance 3 and
the one-window wait do not exist, and the bench's own coverage demands must
follow the two numbers. The late-result hook moved the result of work-item 3
one cycle after the ALU had taken it, which at latency 2 is after the result
was already driven, so no late result was made. The hook now moves it when the
ALU takes the work-item. Neither was a fault of the RTL.

After both bench fixes all 72 runs pass (6 latencies times 12 runs).

The sweep was seen failing on a bad package: with WDELAY forced to 2 at
latency 6 the bench stops at once and then sees wrong operands::

    BENCH ERROR edge 0 (0.000 ns): NEAR 2 and WDELAY 2 of the design differ from the specification's 2 and 3
    BENCH ERROR edge 1132 (1061.347 ns): lane 0 work-item 1 operand 0 expected 3984a77d got af3e6f4a
