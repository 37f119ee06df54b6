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
