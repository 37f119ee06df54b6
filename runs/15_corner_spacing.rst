Corner spacing after the ECO route
==================================

Run 20's sign-off failed routing and drc on three M3 corner-spacing markers,
each between a net that the ECO stage routed again and a neighbour that the
stage had held as special (fixed) metal; the ECO route itself had reported 0
violations (runs/14_release_run.rst). Run 21's twice-spacing rule on the
routed nets did not converge. This record covers the third attempt, the
router's own design-rule check after the held route (commit 46f41b6), tried
as run 22 on run 20's routed database, and the trace of the final stage's
timing report.

Diagnosis
---------

The router reads the held nets as special wires, and it does not judge
corner spacing between a net that it routes and a special wire. Read with
every net regular, the same database shows the markers: OpenROAD's
``drt::check_drc`` on run 20's ECO database, in a 6 um box around two of the
markers, found exactly the corner-spacing pairs of sign-off's routing check
(``_003651_`` and ``net9707`` at 81.342 146.491 um, ``payload_data[29]`` and
``net9699`` at 82.854 146.477 um, ``_019147_`` and ``net10852`` at
101.898 49.387 um), in 15 s.

Fix
---

After each held route, the ECO stage reads the written database in a session
of its own and runs ``drt::check_drc`` in a box one micron around each routed
net (the bounding box of its wire). A marker that names a routed net and
another net brings the other net into the next route as a regular net: the
route starts again from the placed database with those nets' wires removed,
so that the router sees both sides of each marker. Markers on one net alone
are counted and not acted on, and markers between held nets alone are left
out, since the stage changed neither side. The loop ends when no marker names
a routed net and another net, or when every net of the markers was routed
already (the markers then stay and are reported), within six route attempts.
``6_eco.rpt`` gains the count of markers left and of neighbours routed again;
each attempt's markers are in ``6_eco.markersN.rpt``.

Run 22
------

Checkout of 46f41b6 whose build folder held run 20's stages up to detailed
route (hard links, so byte for byte run 19's route); ``make gds``, then
``signoff run --only routing,drc`` with its own output folder. The ECO stage
ran at ``nice`` 10 beside run 23's synthesis, placement and detailed route,
so its times are longer than alone.

.. code-block:: text

   eco: route 1 left 3 markers between a routed net and another net: Corner Spacing: _003651_ and net9707; Corner Spacing: _019147_ and net10852; Corner Spacing: payload_data[29] and net9699
   eco: route 1 left 0 markers on a routed net alone (not acted on)
   eco: route 1 is repeated with 3 neighbours routed too: _019147_ _003651_ {payload_data[29]}
   eco: route 2 left 0 markers between a routed net and another net:
   eco: route 2 left 0 markers on a routed net alone (not acted on)
   eco: 0 routing violations left

=========================  ============  ============
Route attempt              1             2
=========================  ============  ============
Nets routed                76            79
Nets held                  69,462        69,459
Router, pass 0 / last      9 / 0         13 / 0
Wire routed (um)           371           412
Pin access session (min)   10.8          8.0
Route session (min)        6.8           6.5
Check session (min)        5.9           6.3
Markers on routed nets     3             0
=========================  ============  ============

The check also listed markers that name no routed net (a metal-spacing and
three end-of-line markers on ``_037140_`` alone, and two end-of-line markers
between ``net5891`` and its neighbours); the stage leaves them, and
sign-off's routing check, which reads the nets from a DEF, does not report
them.

``6_eco.rpt`` of run 22:

.. code-block:: text

                                        before      after
   slow setup worst slack ps              -2.7        5.0
   slow hold worst slack ps               13.4       30.7
   slow hold failing endpoints               0          0
   fast setup worst slack ps             167.1      170.9
   fast hold worst slack ps               -4.3       10.4
   fast hold failing endpoints               2          0
   slow setup failing endpoints              3          0
   slow max slew violations                  0          0
   cells added 11 (HB4xp67_ASAP7_75t_R 11), resized 27
   nets routed again 79, route attempts 2
   routing violations 0
   design-rule markers between a routed net and another net after the last route 0, on a routed net alone 0
   neighbours routed again for markers 3

The stage took 3,036 s. Sign-off on run 22's final database, routing and
drc only:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 973 s
           note: the deck ran on 54 of the die's 270 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 1152 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: wire_length_um=4.3067e+05
   SIGNOFF PARTIAL meshlet_binner (not signed off): 2 passed; not run: lock, design, ...

Run 22 checked routing and drc alone; the rest of sign-off was not run on
it. The full sign-off of the fix is run 23's.

The final stage's timing report
-------------------------------

Runs 19 and 20 left open why the final stage's report read setup +11.2 ps
at SS where the ECO stage's extraction read -2.8 ps (run 19) and +4.9 ps
(run 20). The final stage reads the constraints before the parasitics, and
the constraints set the port budgets from the mean clock arrival at the
time they are read (``at_mean_arrival``), so that its port budgets count from
the arrivals before extraction. Two timing sessions on run 22's final
database and SPEF, differing only in that order:

=========================  ================  ================
Order                      SS setup / hold   FF setup / hold
=========================  ================  ================
constraints, then SPEF     +11.2 / +30.7     +181.7 / +9.9
SPEF, then constraints     +5.0 / +30.7      +170.9 / +10.4
=========================  ================  ================

With the SPEF read first, the figures equal the ECO stage's extraction
(+5.0 ps setup at SS on ``u_payload.beat_q[16]``); with the constraints
first, the worst setup path is an internal multiplier path (+11.2 ps) and
the payload input paths read better than at sign-off. The final stage's
report is therefore not sign-off's view of the port paths; the flow file
was not changed, since the release run (run 23) was already under way, and
the difference stays listed in the README.
