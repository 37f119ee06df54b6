Release 1.1 ECO: line-end patches
=================================

Runs 26 and 27 are the cone stage of release 1.1 (``make eco1-route``) on
run 23's final database, in a copy of run 23's build folder (the release 1.0
stages up to date). Both take their first route and its check from run 25
(``ECO1_RESUME``, the same inputs and the same route), so their first
figures are run 25's. Run 28 is the committed stage from the start on twelve
threads. They are development runs, not the release run.

Probe
-----

Run 25's probe had found one corner-spacing marker with the held net
special and not with the routed net special. Run 26's probe repeated it on
twelve corner markers drawn at random from the 292 corner markers of run
25's first route that lie between one routed and one held net, each in a
box of 3 um around the marker, on run 25's first routed database, with the
router's design-rule check (``drt::check_drc``) in four arrangements:

.. code-block:: text

   every net regular                                   12 of 12 found
   every held net special, as in the route session     0 of 12 found
   the marker's held net special, the rest regular     0 of 12 found
   the marker's routed net special, the rest regular   12 of 12 found

With the held net as fixed metal, as the route session holds it, the router's
check finds none of these corner errors, so the router cannot avoid them
while it routes. That is why each repeated route of runs 24 and 25 laid new
corner markers next to other held line ends.

Change
------

After each route's check, the cone stage now mends each corner marker
between a routed net and another net on the routed net alone. Of the two
nets' shapes on the marker's layer that stand corner to corner within the
layer's corner spacing (20 nm on M2 and M3, 40 nm on M4 and M5), the pair
whose gap is the marker's box is taken, and the routed shape is lengthened
along its layer's direction until it runs 1 nm beside the other shape: the
two then face each other across their plain spacing (18 nm on M2 and M3, 24
nm on M4), which the layer allows, instead of corner to corner. A patch is
made only where the shapes stand at least that spacing apart across the
lengthening and the lengthened shape has the layer's minimum width. The
patch is a rectangle of the routed net's wire that overlaps the shape that it
lengthens, as the router writes its own patches; held nets keep their
wires. The check runs again on the tiles of the nets routed and patched, and
what it finds goes to the marker loop as before.

Run 26 chose the pair of shapes with the smallest gap. On run 25's first
route that made 264 patches; 5 of them made new end-of-line markers where the
pair was not the marker's, and 28 markers on routed nets were left. With the
pair whose gap is the marker's box (as committed), 263 patches left 18, and
none of the patches made a marker.

Run 26 then went on with the loop as it stood (routes 2 and 3) and was stopped
in its fourth route. Two things were left after three routes:

- One net (``net7420``) at three neighbouring pins of one release 1.0 cell met a
  new held neighbour in each route (``_059494_``, ``_004954_``,
  ``_059496_``): the pins leave room for all of them only when they are routed
  together.
- Two nets (a clock leaf net and ``net7368``) had markers of their own shapes
  alone (metal spacing and end-of-line keep-out inside one net), which came
  back in the same shapes after each route.

The loop was changed for both (run 27): a routed net that had a marker in
the last check too now routes again with every held net that it has met in a
marker so far, without marker boxes; and a marker of one routed net alone is
listed in the stage's report and not acted on, as the release 1.0 ECO stage
does, since sign-off's routing check reported none of the six such markers of
run 22 and none of those of run 24's first route (every one of run 24's 261
routing markers lies between two nets, runs/17_release_1_1_eco.rst).

Routes
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run 26
     - Route 1
     - Route 2
     - Route 3
   * - Nets routed
     - 1,314
     - 12
     - 3
   * - Router violations after each pass
     - run 25's (9 at the end)
     - 123, 9, 7, 5, 5, 5
     - 69, 8, 12, 7, 7, 7
   * - Route time
     - run 25's (33 min)
     - 8 min 20 s
     - 4 min 39 s
   * - Markers on routed nets in the check
     - 279
     - 17
     - 14
   * - Line-end patches (nets)
     - 263 (202)
     - 15 (7)
     - 9 (3)
   * - Markers on routed nets after the patches
     - 18
     - 6
     - 5

Run 27 is the stage as committed (982d3bc): from route 1's check on, the
markers that it acts on are those between two nets, and its report lists the
markers of one routed net alone (8 after route 3).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run 27
     - Route 1
     - Route 2
     - Route 3
   * - Nets routed
     - 1,314
     - 7
     - 3 (2 of them held before)
   * - Router violations after each pass
     - run 25's (9 at the end)
     - 63, 9, 7, 5, 5, 5
     - 22, 1, 0
   * - Route time
     - run 25's (33 min)
     - 6 min
     - 53 s
   * - Markers on routed nets in the check (one-net markers included)
     - 279
     - 13
     - 11
   * - Line-end patches (nets)
     - 263 (202)
     - 8 (4)
     - 3 (1)
   * - Markers between two nets, one of them routed, after the patches
     - 7
     - 3
     - 0
   * - Markers of one routed net alone, listed
     - 11
     - 5
     - 8

Route 3 routed ``net7420`` with the two held nets that it had met at its
cell's pins (``_059494_`` and ``_004954_``), and the router ended at 0
violations. The stage ended with 0 markers between a routed net and another
net, 1,316 nets routed (the 1,314 of the cone and the nets that cross the
new cells, and the 2 neighbours), 274 line-end patches, 8 marker boxes, and
8 markers of one routed net alone, which it lists: metal spacing and
end-of-line keep-out inside ``net7420``, ``net7427``, ``net7368`` and a clock
leaf net. It took 46 min 26 s with route 1 taken from run 25; route 1 and
its check take about 40 minutes more from the start.


Run 28 ran the same stage with its sessions on twelve threads instead of
six, in a build folder of its own that holds run 23's release 1.0 stages,
with route 1 routed afresh (no ``ECO1_RESUME``), beside a CI run. Route 1's
router counts after each pass (2,294, 303, 226, 29, 9, 9, 9, 9, 9) equal run
25's on six threads, and its written database and its check's marker report
equal run 25's byte for byte; the route took 23 min 56 s against 33 min 26 s
(pass 0: 7 min 12 s against 8 min 47 s), and the check after it 6 min.
The stage went on as in run 27 (routes 2 and 3 with 7 and 3 nets, 274
patches, 0 markers between a routed net and another net) and ended in 4,434 s
(73 min 54 s) with a routed database and a report equal to run 27's byte for
byte, so run 27's database is the one that the stage writes from the start.
The cone stage's sessions now run on twelve threads (60afad2).

Later stages
------------

The release 1.0 ECO stage (as release 1.1's patched copy), final, GDS and
views stages then ran on run 27's database by ``make eco1-views`` (stage
times: ECO 2,015 s, final 157 s, GDS 93 s, views 384 s). The ECO stage found
one setup miss at SS (-6.4 ps, ``payload_desc_slot[0]`` to
``u_payload.tri_count_q[2]``; an earlier version of this record named
``payload_data[126]``, the worst endpoint after the repair), mended it by
giving 3 cells their SLVT twins (+5.8 ps), routed 9 nets, whose check found 2 corner markers against
held nets; its second route, with those 2 neighbours, left 0. Its report:

.. code-block:: text

                                        before      after
   slow setup worst slack ps              -6.4        5.8
   slow hold worst slack ps               29.7       29.7
   fast setup worst slack ps             170.6      170.6
   fast hold worst slack ps               10.3       10.3
   cells added 0 (), resized 3
   nets routed again 11, route attempts 2
   design-rule markers between a routed net and another net after the last route 0, on a routed net alone 0

``signoff run signoff/meshlet_binner_eco1.toml`` (1.6d, without
``--record``) on this build folder then passed every check but three:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1006 s
           fail pending/*: nothing fails under the pending row meshlet_binner_eco1:drc: remove the row
           note: the deck ran on 54 of the die's 270 windows; --seed draws others
   FAIL  routing      6 of 7 items passed, 1075 s
           fail pending/*: nothing fails under the pending row meshlet_binner_eco1:routing: remove the row
   PASS  goals        8 of 8 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL meshlet_binner_eco1 (not signed off): 28 passed; failed: routing, drc; open: record; not applicable: antenna, rebuilt, levels

Routing (0 violations, 0 shorts, 0 opens) and the deck (0 judged markers)
passed; they failed only on their pending rows, which no longer held a miss,
so the two rows were taken out of signoff/pending. A second run with
``--only routing,drc,record`` and the pending list so changed then gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 600 s
           note: the deck ran on 54 of the die's 270 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 761 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF PARTIAL meshlet_binner_eco1 (not signed off): 2 passed; open: record; not run: lock, design, ...

Together the two runs passed every check of release 1.1's configuration but
the record, which stays open until the release run writes it with
``--record``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 24
     - Run 27
   * - Setup at SS, TT, FF (ps)
     - +7.1, +115.8, +172.5
     - +5.6, +115.5, +169.7
   * - Hold at SS, TT, FF (ps)
     - +29.7, +19.0, +10.3
     - +29.7, +19.0, +10.3
   * - Cells added, removed, resized, moved
     - 422, 13, 2, 0
     - 422, 13, 3, 0
   * - Nets routed again (goal at most 1,544)
     - 1,319
     - 1,324
   * - Routing markers (sign-off)
     - 261
     - 0
   * - DRC markers judged (54 windows)
     - 100
     - 0
   * - Static IR (VSS), power
     - 1.42%, 52.8 mW
     - 1.42%, 52.8 mW

Setup is worst on ``payload_data[126]`` to ``u_payload.beat_q[126]`` in
both runs (the payload input path of release 1.0's open list). The shift
mode's slack: setup +4,595.6 ps at SS, hold as in func. Frozen: ports, pins,
pin order, outline, clock tree and placement unchanged, and every listed
exception matched a change. The release 1.1 cells stand where run 24 put
them: the picture of run 27's final layout drawn by
``scripts/eco1_picture.tcl`` is byte for byte runs/eco1_cells_run24.png.

The own checks on run 27's layout passed (``make eco1-checks``, with the
views check reading this sign-off run's report): floorplan check, scan shift
(21 chains, 9,265 flops, longest 447), reset on the netlist (no control
output unknown), fanout (worst 32 sinks over 3,408 cull registers) and SLVT
share (13.4%, 9,271 of 69,144 cells), the views check (every port of the
timing models within 5.0 ps of flat timing) and the LEF comparison (release
1.1's LEF equals release 1.0's). Every release 1.0 bench run passed on the
patched RTL (``make eco1-bench-1.0``: design 14 of 14, bench 15 of 15).

Not run: the release run of 1.1, and ``--record``. Run 27's figures come
from a development build: its cone stage took route 1 from run 25
(``ECO1_RESUME``), a development setting.

