Release 1.1 ECO: marker boxes on held nets
==========================================

Run 25 is the cone stage of release 1.1 (``make eco1-route``) again on run
23's final database, in a copy of run 23's build folder (the release 1.0
stages up to date), with a new marker loop. It is a development run of the
cone stage alone; the later stages and sign-off did not run on it, and run
24's database stays the one that was signed off (runs/17_release_1_1_eco.rst).

Cause
-----

Run 24 left 257 corner-spacing markers between a net that the ECO routed and
a neighbour that the route held as fixed (special) metal. A probe on run
24's second trial route took one such pair, ``_008186_`` and
``eco1_net_282`` (M3, corners 18 nm apart across and 2 nm along the tracks),
and ran the router's design-rule check on a 2 by 2.5 um box three times:

.. code-block:: text

   both nets regular                      Corner Spacing _008186_ / eco1_net_282 found
   _008186_ special, eco1_net_282 regular  found
   eco1_net_282 special, _008186_ regular  not found

The same two shapes give the marker with one net held and not with the
other. The router's check therefore sees a corner-spacing error between a
routed shape and fixed metal in some arrangements only, and the router does
not avoid the others. In run 24's second trial the loop routed both nets of
each marker again; each of those neighbours, routed in turn against its own
held neighbours, made new markers of the same kind (252 markers, then 211).

Change
------

``flow/eco1.tcl`` now routes again only the net of a marker that the last
route laid. The other net stays held and takes the marker's box (one unit
wider on each side) as an extra special shape in the next routes, so the
router keeps its plain spacing from it, which it judges against fixed metal
in every arrangement. A pair whose marker comes back after that, or a
marker between routed nets alone, routes both nets again. The boxes leave
with the special wires, so the written database holds none of them. The
check after each route covers the 30 um tiles of the nets that the route
laid. Held shapes more than two gcells away from the guides of the nets to
route are left out of the route session (in the first route, 589,667 of
1,250,732 held shapes were given to the router). Against run 24's same
route, the first pass took 8 min 47 s instead of 9 min 57 s, the whole route
33 min 26 s instead of 33 min 34 s, and the counts matched after passes 0
and 1 (2,294 and 303), differed after pass 2 (226 against 224) and ended at
9 in both: the saving is small.

Routes
------

Route 1 routes the same 1,314 nets as run 24's third attempt (nine passes,
33 min 26 s on six threads). Route 2 and its check
ran in a second start of the stage with ``ECO1_RESUME``, which takes route
1's database and marker report from the first start of the same inputs.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Route
     - 1
     - 2
     - 3
   * - Nets routed
     - 1,314
     - 206
     - 114 (21 of them held before)
   * - Marker boxes on held nets
     - 0
     - 302
     - 445
   * - Router violations after passes 0, 1, 2, 3
     - 2,294, 303, 226, 29
     - 1,196, 194, 168, 81
     - 903, 184, 153, 22
   * - Router violations at the end
     - 9 (9 passes)
     - 34 (12 passes)
     - 12 (11 passes)
   * - Route time
     - 33 min
     - 77 min
     - 53 min
   * - Markers on routed nets (tile check)
     - 279
     - 153
     - 91
   * - Markers between held nets alone (left)
     - 566
     - 566
     - 554

Of route 2's 34 router violations, 32 lie within 50 nm of a box of route 1's
markers: the router met the boxes where a routed net's pin or via left it no
other way, and its stubborn-tile passes 7, 9 and 11 took 12 to 13 minutes
each (23 GB at their peak) without changing the count. Repeated routes now
stop after pass 6 (``-droute_end_iter 7``); the check after each route judges
the real shapes, without the boxes. Routes 2 and 3 ran with the earlier
setting of twelve passes. A third start of the stage as committed (again
with route 1 taken by ``ECO1_RESUME``) ran route 2 with seven passes: 1,196,
194, 168, 81, 52, 41 and 41 router violations, 43 min, and its check found
152 markers on routed nets (113 nets to route again, 20 of them held
before), against 153 after twelve passes in 77 min. Its route 3 (113 nets,
seven passes, 31 min, 12 router violations at the end) left 95 markers on
routed nets (61 nets to route again, 7 of them held before, 89 more
boxes), against 91 in the second start, and it was stopped there. The
second start's route 4 (60 nets) reached 24 router violations after pass 10
and was then ended by the kernel's out-of-memory kill during pass 11 (22 GB,
beside the third start's route), so the stage stopped with an error and no
check of route 4 ran.

Of route 2's markers on routed nets, corner spacing on M3 between pairs that
route 1 had not marked makes the largest share (119 of the 230 corner-spacing
markers of the report, pairs between held nets included): each route moves
a net's line ends next to other held line ends on the neighbouring tracks,
and the router again misses some of them. The markers fell by 45% from route
1 to route 2 and by 41% from route 2 to route 3 (279, 153, 91; the third start, with
seven passes, 279, 152, 95). At that rate the loop ends its six routes with some 20 to 30 markers left, not 0.
In the second start, route 3's check repeated 60 nets, 5 of them held
until then, with 81 more boxes.

Result
------

The marker boxes make the markers fall faster than in run 24's loop (279,
153, 91 against 252, 211), and it routes far fewer neighbours again (21 and 5
held nets brought in, against 148 in run 24's second route), but not to 0
markers in six routes, and each route takes 33 to 43 minutes whatever its
number of nets, because the router's first passes visit every region of
the die. This is the fourth approach to the routing of the ECO (after cone
nets alone, padding, and crossing nets with both nets of each marker routed
again); its cause, the router's partial judgement of corner spacing against
fixed metal, is not removed by any of them. Neither start reached its
fourth check.

The routing, drc and record items of ``meshlet_binner_eco1`` stay in
signoff/pending with run 24's figures. Not run: the later stages and
sign-off on this database, and the release run of 1.1.
