Third full pass
===============

Run 18 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh checkout of
commit 1c9e9a7 with an empty build folder. It carries the constant flops
removed in the RTL, the assertions armed by a sampled reset, the cloning by
the loads behind repeaters, the hold margins at global route and the new
bench cases. It has not reached sign-off.

Stages
------

=====================  ==========  ========================================
Stage                  Time (s)    Result
=====================  ==========  ========================================
Synthesis              285         65,592 cells, 9,107 flops, none with a constant input
Floorplan, grid        138         frozen outline (179.064 x 149.580 um)
Placement              661         123 registers cloned into 158 clones (125 inverter copies)
Clock tree             278         9,265 flops in 21 chains of at most 447
Global route           650         overflow 0, 550,465 um of wire
=====================  ==========  ========================================

==================  ==========  ==========  ==========  ==========
Slack (ps)          SS setup    SS hold     FF setup    FF hold
==================  ==========  ==========  ==========  ==========
Placement           +22.1       +11.0       +253.0      -11.6
Clock tree          +1.0        +10.8       +176.7      +9.7
Global route        +0.1        +33.5       +167.9      +15.0
==================  ==========  ==========  ==========  ==========

Against run 13 at global route, setup is the same (0.0 ps there), hold at
SS rose from 11.3 to 33.5 ps and at FF from 10.0 to 15.0 ps, which the
margins of the hold-class record ask for. The area at global route fell
from 14,577 to 14,445 um2 (55%), since the RTL holds 206 fewer flops.

Detailed route
--------------

The first two router passes matched run 13's (21,905 and 4,063
violations, against 22,159 and 3,954). In the third pass the router was
killed at 17:11 for lack of memory:

.. code-block:: text

       Completing 30% with 3745 violations.
       elapsed time = 00:08:52, memory = 28927.65 (MB).
   Killed
   6_route: failed

The router holds about 29 GB at this size, and a sign-off check of run 17
and a trial route of the ECO stage were run beside it on the same machine.
make was started again at 17:23 from the route stage, in the same checkout
moved to commit e37aa5d, which changes only the ECO stage, the views and
the documents; every earlier stage was up to date. From then on only a CI
trial at low priority shared the machine with the router. Started again, the
router repeated its passes exactly and went further:

=======  ============  ============
Pass     Run 13        Run 18
=======  ============  ============
1        22,159        21,905
2        3,954         4,063
3        3,222         3,490
4        97            190
=======  ============  ============

The first three passes took 35 to 45 minutes each on twelve threads. The
fifth pass was running at 19:39, 2 hours 16 minutes after the restart.

End of the run
--------------

The session that ran it ended at 19:39 with the router in its fifth pass,
and the run ended with it. Its route was started once more at the next
session's start, from the same cached global-route database, and stopped
after a minute, in favour of run 19 (runs/14_release_run.rst): a clean
checkout with an empty build folder, so that the release figures come from
one uninterrupted ``make signoff``. Run 19's synthesis, placement, clock
tree and global-route databases are byte for byte those of run 18 (compared
with ``cmp``), so run 18's stage figures above stand for both.

No extracted timing, DRC, LVS, IR or power figure came from run 18.
