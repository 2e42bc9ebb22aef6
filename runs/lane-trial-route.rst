Lane: trial global route of the placed lane
===========================================

A scratch session read the placed lane (``5_place.odb``), routed it
globally on M2 to M5 with a layer adjustment of 0.3, and timed it on the
global-route parasitics. It is not a flow stage; it checks the channels and
the placement's timing estimate ahead of the clock tree. It was made twice,
on the placements of runs lane-5 and lane-6.

What the tool said
------------------

On lane-6::

  M2              381286        111309           29.19%             0 /  0 /  0
  M3              506808        266479           52.58%             0 /  0 /  0
  M4              375781         69155           18.40%             0 /  0 /  0
  M5              361398        120146           33.24%             0 /  0 /  0
  Total          1625273        567089           34.89%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 384372 um
  wns max -39.51
  tns max -434.10

The router needed six extra iterations before the overflow reached 0 (twelve
on lane-5).

Diagnosis
---------

The 22 um channels route without overflow, with M3 the busiest layer at 53%.
The placement estimate of wire delay is optimistic by 65 to 110 ps on the
worst paths, which start at the crossbar's work-item counter: the routed
wires of its select legs are longer than the estimate.

What follows
------------

Setup repair after global routing has to recover about 40 ps on lane-6.
The counter's fanout is better cut in the RTL, with registered copies of the
work-item index.

============================ ============ ============ ============ ============
figure                       lane-5 place lane-5 route lane-6 place lane-6 route
============================ ============ ============ ============ ============
setup WNS at SS (ps)         -0.1         -110.0       +26.6        -39.5
setup TNS at SS (ps)         -0.1         -12,034      0.0          -434
overflow                     n/a          0            n/a          0
wire length (um)             n/a          400,339      n/a          384,372
============================ ============ ============ ============ ============
