ECO hold repair on the routed database
======================================

The ECO stage of run 13 measured the routed database and repaired nothing.
Sign-off found hold missed at SS by 10.8 ps (2 endpoints, ``scan_in[5]`` to
the scan input of ``u_binner.u_descriptors.g_slot[20].id_q[18]``) and at FF
by 5.7 ps (9 endpoints, ``replay_ready`` to ``u_replay.pop_q`` and payload
pixel registers). The stage now repairs hold on the extraction of the routed
database and routes only the nets that the repair changed. The runs below
start from run 13's ``6_route.odb`` on six threads.

Why the first repair rerouted every net
---------------------------------------

The earlier repair extracted parasitics in the session that later routed.
Extraction rewrites every wire of the block, and drops the router's patches.

.. code-block:: text

   before extract_parasitics: wired 70720 entries 3284859 guided 70720 guides 685417
   after extract_parasitics:  wired 70720 entries 601851 guided 70720 guides 685417

Every net also keeps its guides from the first global route. The router
assigns tracks to each net that has guides, over the wires it already has,
so track assignment took as many wires as in the full route, and the first
pass met the rewritten wiring everywhere (815,514 violations at 30%).

.. code-block:: text

   full route:    [INFO DRT-0184] Done with 321710 vertical wires in 7 frboxes and 230040 horizontal wires in 6 frboxes.
   ECO, guides:   [INFO DRT-0184] Done with 321855 vertical wires in 7 frboxes and 230105 horizontal wires in 6 frboxes.

Extraction now runs in sessions of its own, one on ``6_route.odb`` before
the repair and one on ``6_eco.odb`` after it is written. Removing the guides
of the nets that keep their wires brought track assignment down to 760 wires
on 142 nets (962 guides), but the router's first pass still took every
regular net in each window of the block. It ran for 59:51 and ended with 592
violations, and the second pass was as slow, so that run was stopped. The
router therefore gets every net that keeps its wires as a special net, with
its shapes and the router's patches as special wires, and routes only the
nets without wires. The special wires are removed before the database is
written, and those nets keep their own wiring. With the held nets special,
the router crashed while writing its access points (signal 11 in
``dbITerm::setAccessPoint``) after a clean route. ``pin_access`` in the same
session made the router take every net again, because the router keeps the
nets as they were at pin access. The access points are now found in a
session of their own on the database as it is, and the routing session reads
them (``detailed_route -no_pin_access``).

Repair
------

The constraints are read after the SPEF, at both corners, with
``::clock_tree_built`` set. Hold repair used only the HB delay cells, with
BUF cells barred for that step, and a margin of 10 ps.

.. code-block:: text

   [INFO RSZ-0046] Found 72 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -10.838 | -24.542 | u_binner.u_descriptors.g_slot[20].id_q[18]$_DFF_P_/SI
       final |       0 |       0 |            0 |    +0.0% |   7.378 |   0.000 | u_payload.beat_valid_q$_SDFF_PN0_/D
   eco: 70 cells added (HB4xp67_ASAP7_75t_R 70), 0 resized

Legalisation moved the 70 new cells only (all others locked), at most
17.1 um. The 140 nets whose pins changed lost their wires, and global route
ran incrementally between ``-start_incremental`` and ``-end_incremental``.

Route
-----

=============================================  ==============  ============  ==========================  ==============
Route of the 140 changed nets                  Guides          First pass    Violations by pass          Outcome
=============================================  ==============  ============  ==========================  ==============
Every net keeps its guides                     685,689         not ended     0 at 10% after 5.5 min      stopped
Guides only on nets without wires              962             59:51         592                         stopped in pass 2
Held nets special, pin access in the router    962             4:53          49, 1, 1, 0 (11:00 in all)  crash on write
Held nets special, pin access before           962             about 4:50    49, 1, 1, 0 (11:15 in all)  wires lost
=============================================  ==============  ============  ==========================  ==============

The third route added 670 um of wire and 1,044 vias on M2 to M7, and the
router's passes ended as below before the crash.

.. code-block:: text

   [INFO DRT-0184] Done with 441 vertical wires in 7 frboxes and 319 horizontal wires in 6 frboxes.
   [INFO DRT-0199]   Number of violations = 49.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:00:14, elapsed time = 00:11:00, memory = 8682.71 (MB), peak = 9644.62 (MB)
   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin

The fourth route wrote its database, but the router's writer had dropped the
wires of every special net: 70,803 of 70,945 nets in ``6_eco.odb`` had no
wire, against 155 in ``6_route.odb``. The stage now detaches each held net's
wire before the route and attaches it again after, and stops when a held
net ends without a wire. Run again on the same access-point database, that
route ended clean and every net kept its wire:

.. code-block:: text

   eco: 70648 nets held, 123730 patches
   [INFO DRT-0199]   Number of violations = 49.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   check: 70790 nets, 0 without wire
   check: HB cells 1763

No DRT-1231 stop was met in these routes, so the retry loop has not run.

Timing
------

Before the repair, by the stage's own extraction of ``6_route.odb``:

=========  ==========  ========  =======================
Corner     Setup WNS   Hold WNS  Hold failing endpoints
=========  ==========  ========  =======================
SS         +20.5       -10.8     2
FF         +167.2      -5.7      9
=========  ==========  ========  =======================

The repaired database (run 17) then went through the final stage, the GDS
and ``signoff run --only routing,lvs,slack`` on its own build folder:

=========  =====================  =====================
Corner     Before (setup, hold)   After (setup, hold)
=========  =====================  =====================
SS         +20.5, -10.8           +20.5, +14.3
TT         +123.9, -4.8           +123.9, +15.7
FF         +167.2, -5.7           +167.2, +7.2
=========  =====================  =====================

Every timing item of sign-off passed in both modes at the three corners, and
LVS passed. The slack check failed only on the pending row for hold, which
then had nothing left to cover. The repair cost no setup.

Worst paths of run 17 at sign-off (functional mode, slacks in ns):

.. code-block:: text

   SS setup  u_cull.near_select_q -> u_cull.u_radius_multiplier.s1_rows[8]/D        +0.0205
   SS hold   scan_in[18] -> u_unpacker.in_data_q[139]/SI                            +0.0143
   FF setup  payload_valid -> u_payload.u_input_gate.u_icg                          +0.1672
   FF hold   payload_valid -> u_payload.beat_valid_q/D                              +0.0072

   FF hold, data path
     0.1501 v input external delay  (reference u_unpacker.in_data_q[65]/CLK)
     0.1647 v input129/Y (BUFx2_ASAP7_75t_L)
     0.2064 v hold9694/Y (HB4xp67_ASAP7_75t_R)
     0.2202 v u_payload.beat_valid_q$_SDFF_PN0_/D
   FF hold, capture
     0.2001 ^ u_payload.beat_valid_q$_SDFF_PN0_/CLK  (six delaybuf stages, then the register tree)
     0.2130   data required time (8 ps uncertainty, 4.8 ps library hold)

The capture register is clocked 50 ps after the reference register that the
port budget counts from, which is what the ECO stage's delay cell makes up.

Not done
--------

- The stage ran on run 13's database in parts: the repair and the
  legalisation in the stage, then the access-point session and the route
  with the stage's own commands, then the final stage. It has not yet run
  from start to end inside ``make``.
- The repair and route took about 45 minutes on six threads, so the stage
  passes a database that already meets hold and slew on unchanged.
