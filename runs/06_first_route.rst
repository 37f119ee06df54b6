First route
===========

The route stage ran on the clock tree of run 6 (the speed-script netlist of
run 5), to try the routing script before the netlist settles. It global-routes
on M2 to M7, repairs setup and hold on the global-route parasitics, and routes
in detail on the same layers.

.. code-block:: text

   Total          3263991        722057           22.12%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 538683 um
   final |  24 | 368 | 134 | 10 | 64 | +0.1% |  -5.555 | ... | -7.5 | 2 | u_cull.u_far_reciprocal.g_candidate\[1\].first_term\[16\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 736 hold buffers.

==========================  ===============  ==================
Figure                      After the tree   After global route
==========================  ===============  ==================
Setup WNS at SS (ps)        -69.5            -5.6
Setup TNS at SS (ns)        -1.6             -0.0075
Failing setup endpoints     34               2
Hold WNS (ps)               +6.5             +10.0
Global-route overflow                        0
==========================  ===============  ==================

Detailed routing was stopped after its third iteration, about two and a half
hours in. The iterations ran on 8 threads, with a peak of 28 GB:

=========  ==========  =============
Iteration  Violations  Elapsed (min)
=========  ==========  =============
0          27,597      45
1          7,421       56
2          6,118       40
=========  ==========  =============

At this rate the router needs several more hours, which is more than the
closing notes report for a flat 59,000-cell ASAP7 block (about 100 minutes to
GDS). The likely causes are the pin density that about 9,200 hold buffers add
in the rows, and the bank channels, which the congestion map already showed
as the hot spot. Raising the global-route adjustment on M2 and M3 and cutting
the scan-path hold buffers are the next steps, and the stage is to be run
again on the current netlist.

Not checked here: DRC, extracted timing, the final, GDS and view stages on a
routed database (the GDS and view scripts ran on an unrouted copy only).
