Lane: shift enable in the flow constraints
==========================================

First placement of the lane RTL (outline 110.916 x 200.07 um core). The
flow constraints leave ``scan_en`` free, as planned, and first gave it the
same 469 ps input delay as the other scan ports against the 938 ps core
clock.

What the tool said
------------------

Timing repair found every scan flop failing on its SE pin, then the stage
stopped in the flow's own supply check::

  [INFO RSZ-0094] Found 4458 endpoints with setup violations.
     1200* | ... | -185.315 | -485.2 | -379436.8 | 4458 | stage_word\[548\]$_DFF_P_/SE
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [ERROR FLW-0026] supply pin place8639/VDD is not connected

``buffer_ports`` had also picked the hold cell HB3xp67 as port buffer::

  [INFO RSZ-0027] Inserted 478 HB3xp67_ASAP7_75t_L input buffers.

Diagnosis
---------

``scan_en`` drives the SE pin of all 4,578 flops. With 469 ps of input delay,
a fanout tree over the whole lane and the SE setup time, no sizing could fit
it into one core cycle. In operation the enable changes only around shift,
whose clock runs at 10 ns. The supply check was right: cells added by repair
had no supply connection until ``global_connect``.

Fix
---

* The flow SDC gives paths from ``scan_en`` ten core cycles
  (``set_multicycle_path -setup 10`` and ``-hold 9``), with that reason in a
  comment. The sign-off modes hold ``scan_en`` by case analysis and are not
  affected.
* Port buffers are named (``BUFx2_ASAP7_75t_L``).
* The placement stage runs ``global_connect`` before its checks.

================================ ============ ============
figure                           before       after
================================ ============ ============
endpoints failing at repair      4,458        321
WNS when repair started          -485 ps      -213 ps
stage result                     FLW-0026     completed
================================ ============ ============

The completed run is the subject of ``lane-fence-eviction.rst``.
