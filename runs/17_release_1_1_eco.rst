Release 1.1 ECO: the clear of the error flags on the release 1.0 layout
========================================================================

Run 24 is the first build of release 1.1 on run 23's final database: the
patched RTL synthesized with the release 1.0 script, the cone stage
(``flow/eco1.tcl``) in three attempts, and the later stages on the third
attempt's first route. It ran on a copy of run 23's build folder, whose
release 1.0 stages ``make`` found up to date. It is a development run and
not the release run of 1.1.

Cone
----

``make eco1-synth`` synthesized the patched RTL in 187 s to the same netlist
as a first trial (byte for byte), 66,264 cells against release 1.0's
65,582, since the change moves ABC's mapping throughout the block. The cone
script reads the four flag registers' fan-in from that netlist:

.. code-block:: text

   eco cone: 422 cells, 245 inputs, 4 registers
   eco1: 95328 fill and decap cells removed
   eco1: 422 cone cells added, 13 cells of the old cones removed

Every cone input is a register output that the release 1.0 final netlist
holds under the same name (245 of 245, none a port or macro). The cone is
large because the refused-header and index-error conditions reach back to
the descriptor states of all 32 slots and to the payload beat register;
only 13 release 1.0 cells (12 gates and one buffer) drive nothing once the
flags take the new cones, since the rest of the old logic feeds other
registers. Matching the new netlist's gates to release 1.0's gates by
master and inputs would have replaced only 168 of the 422 with existing
gates (ABC's mapping differs throughout), so the whole cones are copied, as
the plan says. Placed at the mean of the pins that they
reach and legalized alone, the new cells moved 2.4 um at most.

Route attempts
--------------

The held route of release 1.0's ECO stage (every net with wires held as
special metal) took the cone's nets alone in the first attempt. The router
left shorts on M2 at the new cells:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Attempt
     - 1
     - 2
     - 3
   * - Change
     - cone nets only
     - one site of padding at each new cell
     - nets crossing a new cell routed too, with guides from their wires
   * - Nets routed
     - 689
     - 689
     - 1,314
   * - Violations after pass 0, 1, 2, 3
     - 1,108, 315, 313, 162
     - 1,099, 340, 276, 160
     - 2,294, 303, 224, 27
   * - Violations at the end
     - 42 (39 shorts)
     - 60 (51 shorts)
     - 9 (no short)
   * - Route time
     - stopped in the check
     - stopped in the check
     - 34 min on six threads

The new cells stand on sites that held fill when release 1.0 was routed,
and release 1.0's wires cross those sites on M1 and M2, so the pins of a new
cell had no access while the crossing wires were held. Padding did not help,
because the cell itself, not its neighbours, lies under the held wires. In
the third attempt every net with a shape on M1, V1 or M2 over a new cell
(625 nets) lost its wires and was routed with the cones. Release 1.0's
final database keeps route guides only for the nets that its ECO stage
routed, so each such net gets guides from the gcells of its old wire and
their neighbours. The route then ended at nine end-of-line and spacing
violations on M2 and M3, with no short.

Marker check
------------

Release 1.0's marker check draws a box one micron around each routed net.
With 1,314 nets it took about four seconds a box (83 boxes in six minutes),
so it would have taken an hour and a half, and it was stopped. Its first 83
boxes already held 1,179 markers, 679 of them corner spacing. One box over
the whole die took 38 GB within eight minutes and was stopped. The check now
runs on 30 um tiles that a routed net reaches: on the third attempt's route,
the 13 tiles around the 422 cone cells' own nets took 365 s and found 777
markers (418 distinct pairs of nets): 324 corner spacing, 330 end-of-line
keep-outs, 80 metal spacing, 27 end-of-line spacing and 16 minimum width.
These are the rules that the router does not judge against held special
metal, the cause of run 20's three markers, now at a much larger scale
because twenty times as many nets were routed against held neighbours.

Each repeated route now starts from the last route's database and routes
again every net that a marker names, the held neighbour with the routed
net, with guides from their wires, at most six routes.

Later stages
------------

The later stages ran on the third attempt's first route, which was stopped
in its marker check, so run 24's database carries that route's markers. The
cone stage's last step, guides from the wires of every net (68,633 nets),
was run on it by hand with the same code. The release 1.0 ECO stage then ran
on it unchanged, in a first try:

.. code-block:: text

   eco: before slow {setup -10.233 ... setup_endpoints 1} fast {setup 172.86 hold 10.35 ...} slew 0
   eco: setup after sizing 7.9 ps at SS
   eco: 0 cells added (), 2 resized
   eco: 4 nets to route: net7431 _025316_ _037764_ _037765_

The failing path starts at ``payload_desc_slot[0]``, whose buffer tree now
also feeds the copied refused-header logic, and ends at
``u_payload.tri_count_q[2]``. Before the guides step the router left
``_025316_``, a net of a resized cell, without wires (it had no guides) and
reported 0 violations; the marker check stopped on it. With the guides, the
first route left two corner-spacing markers, one naming
``u_binner.u_descriptors.replay_id_next\[2\]``. The stage's marker check
takes the escapes out of net names, so the repeated route's pin access found
no such net and stopped. Release 1.1 therefore runs a copy of the stage with
``eco/eco1_flow.patch``, which keeps the names as the database has them
(release 1.0's markers named no bracketed net, so its result is the same).
With the copy the stage ended clean:

.. code-block:: text

                                        before      after
   slow setup worst slack ps             -10.2        7.9
   slow hold worst slack ps               29.7       29.7
   fast setup worst slack ps             172.9      172.9
   fast hold worst slack ps               10.3       10.3
   cells added 0 (), resized 2
   nets routed again 6, route attempts 2
   routing violations 0
   design-rule markers between a routed net and another net after the last route 0, on a routed net alone 0
   neighbours routed again for markers 2

The final, GDS and views stages then ran unchanged. The release 1.1 LEF
equals release 1.0's byte for byte (``make eco1-lef-check``). The cone's
cells, highlighted on the final layout (runs/eco1_cells_run24.png), lie in
a band down the middle of the die, from a cluster below the north edge,
where the payload enters, to the vertex memory on the south edge, with a few
in the west.

Sign-off
--------

``signoff run signoff/meshlet_binner_eco1.toml`` on run 24's build folder
(without ``--record``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 266 s
   PASS  frozen       7 of 7 items passed, 405 s
   PASS  equiv        6 of 6 items passed, 510 s
   PASS  gatesim      24 of 24 items passed, 563 s
   PASS  rtl          6 of 6 items passed, 949 s
   FAIL  drc          3 of 5 items passed, 986 s
           fail rule/M2.S.6: 23 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 77 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  routing      5 of 10 items passed, 1315 s
           fail rules/Corner_Spacing/M2: 65 ...
           fail rules/Corner_Spacing/M3: 187 ...
           fail rules/Corner_Spacing/M4: 5 ...
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 2 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL meshlet_binner_eco1 (not signed off): 28 passed; failed: routing, drc, record; not applicable: antenna, rebuilt, levels

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 23 (release 1.0)
     - Run 24 (release 1.1)
   * - Setup at SS, TT, FF (ps)
     - +4.7, +113.8, +170.1
     - +7.1, +115.8, +172.5
   * - Hold at SS, TT, FF (ps)
     - +30.7, +19.6, +10.4
     - +29.7, +19.0, +10.3
   * - Cells added, removed, resized, moved
     -
     - 422, 13, 2, 0
   * - Nets routed again
     -
     - 1,319
   * - Routing markers
     - 0
     - 261
   * - Static IR (VSS), power
     - 1.42%, 52.8 mW
     - 1.42%, 52.8 mW

Slack by mode and corner, in ps, before the ECO (run 23's sign-off of
release 1.0) and after it (run 24's sign-off of release 1.1):

=====  ======  ============  ============  ============  ============
Mode   Corner  Setup before  Setup after   Hold before   Hold after
=====  ======  ============  ============  ============  ============
func   SS      +4.7          +7.1          +30.7         +29.7
func   FF      +170.1        +172.5        +10.4         +10.3
shift  SS      +4596.6       +4596.5       +30.7         +29.7
shift  FF      +4769.3       +4769.5       +10.4         +10.3
=====  ======  ============  ============  ============  ============

The own checks on run 24's layout passed: floorplan check, scan shift (21
chains, 9,265 flops, longest 447), reset on the netlist, fanout (worst 32
sinks) and SLVT share (13.4%), the LEF comparison with release 1.0, and the
views check of release 1.1 (``make eco1-views-check``, run after sign-off,
since its netlist step reads sign-off's report): every port of the timing
models within 5.0 ps of flat timing without derates, and every view read
back. Every release 1.0 bench run passed on the patched RTL
(``make eco1-bench-1.0``), and the clear run failed on the release 1.0 RTL
(``BENCH FAIL error_flags 5 after edge 9, expected 4``), as it must.

Every marker of the routing check lies between a net that the ECO routed
and a neighbour that was held. The fix in the flow, the repeated route of
both nets of each marker from the last route's database, had not run on
this database: a trial of its second route, on the same first route, found
252 markers on routed nets (and 597 between held nets alone, which sign-off
does not report and the loop leaves) and was to route 419 nets again, 230
of them held before, when its pin access stopped on the escaped names that
the cone stage now keeps. A second trial with the names mended, started by hand from the same first
route with the cone stage's own access, route and check scripts, routed
those 455 nets again (1,651, 181, 138, 12 and 0 router violations after
passes 0 to 4, 0 at the end), and its tile check then found 211 markers on
routed nets (556 between held nets alone) and was to route 327 nets again,
148 of them held before. It was stopped there at the end of the session.
From 252 to 211 markers a route, the loop does not converge within six
routes: each repeated route meets new held neighbours. The routing, drc and
record items stand in signoff/pending with these figures.

Not run: the release run of 1.1 (one clean ``make signoff`` that rebuilds
release 1.0, the cone stage with its marker loop and every later stage), and
``--record`` for release 1.1.
