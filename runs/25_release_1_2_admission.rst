Release 1.2 with the admission repair
=====================================

Run 35 lays out the admission repair of the record stream (review row D4)
and the Icarus rewrite of the held entries (row D5) with the flow's repairs
of row D6: the ECO stage routes its changed nets among every other wire,
and the views' SDC is written at SS alone. It was made in three steps in
the project's checkout, with the locked files beside it so that the lock
check compared them, and one build folder, empty at the start:

1. ``make route`` on commit 2db81b2, through detailed routing.
2. ``make signoff SIGNOFF_ARGS=--record`` on commit b8ee13d in a new
   checkout, which took the stages through detailed routing as they stood
   (the content of their inputs is the same at both commits) and ran the
   ECO, final, GDS and views stages. It was stopped in sign-off once the
   ECO stage's report showed a setup miss (below).
3. ``make signoff SIGNOFF_ARGS=--record`` on commit 6dcc61d, which adds the
   threshold-swap stage, took the ECO stage as it stood and ran the new
   stage, final, GDS, views, sign-off and the own checks.

It is not a release run, since its stages were made in three makes on
three commits, and ``signoff run --release`` was not run on it.

Stage times
-----------

=====================  ==========  ==============
Stage                  Run 35 (s)  Runs 33/34 (s)
=====================  ==========  ==============
Synthesis              225         178
Floorplan              38          28
Power grid             131         93
Placement              765         650
Clock tree             2,432       812
Global route           421         519
Detailed route         10,767      8,232
ECO                    13,917      10,726
Threshold swaps        139
Final                  240         126
GDS                    120         68
Views                  392         309
=====================  ==========  ==============

The synthesis to detailed route rows compare with run 33 and the rest with
run 34. The final, GDS and views times are the third make's; the second
make's were 178, 91 and 323 s.

Synthesis gave 66,867 cells and 13,055 um2 (run 33: 64,884 and 12,864 um2)
from an RTL that differs from run 33's by the admission term, two output
ports of the binner and the named held entries. The router's passes, on
twelve threads, with a peak of 30.4 GB:

=======  ============  ===========  ============
Pass     Violations    Time (min)   Run 33
=======  ============  ===========  ============
0        21,889        32.9         21,729
1        4,140         49.6         3,926
2        3,418         36.6         3,320
3        144           23.4         140
4        4             9.8          5
5        1             5.6          0
6        1             4.6
7        0             12.0
=======  ============  ===========  ============

Clock tree and hold repair
--------------------------

The tree as built read 96.8 ps of late spread at SS on the placement
estimate (run 33: 89.7 ps), and the gate and buffer passes left 72.8 ps
(run 33: 42.5 ps), the fourth pass undone:

.. code-block:: text

   clock balance: tree as built, 9263 flops, mean 325.8 ps, min 278.8, max 375.7, spread 96.8, worst clock slew 88.4
   clock balance: pass 3, 199 changes, 9263 flops, mean 326.1 ps, min 296.5, max 365.6, spread 69.0, worst clock slew 88.4
   clock balance: pass 4, 170 changes, 9263 flops, mean 326.6 ps, min 296.3, max 386.7, spread 90.3, worst clock slew 88.4
   clock balance: balanced, 9263 flops, mean 327.1 ps, min 296.5, max 369.3, spread 72.8, worst clock slew 88.4

The clock-tree stage's hold repair inserted 1,233 cells (run 33: 963) and
ended at +2.4 ps setup at SS and +9.6 ps hold at FF; global route added 93,
moved 8,838 cells from SLVT to LVT and ended at +20.4 ps setup, +17.7 ps
hold at SS and +10.0 ps at FF with no overflow. ``scripts/hold_cells.tcl``
on the routed database counted 1,326 hold cells.

ECO stage
---------

The ECO stage read the routed database on its extraction:

.. code-block:: text

   eco: register clock arrivals at SS (late) mean 312.5 ps, spread 80.5 ps
   eco: before slow {setup 15.6 hold -3.72 hold_endpoints 4} fast {setup 160.8 hold -4.66 hold_endpoints 3} slew 2
   eco: 114 cells added (BUFx2_ASAP7_75t_SL 8 BUFx2_ASAP7_75t_L 1 BUFx3_ASAP7_75t_L 1 HB4xp67_ASAP7_75t_R 104), 0 resized

The hold misses were scan inputs in the near adder and the cull pipeline
(worst ``u_cull.u_near_adder.s2_sum[27]`` SI, -4.7 ps at FF). The repair
took 104 endpoints to its 10 ps margin, and seven slew misses took ten
buffers. The stage then routed the whole block with the 225 changed nets'
wires removed.

The first route stopped at the start of its third pass with DRT-1231
(``u_binner.u_descriptors.g_slot[0].id_q[18]`` D and
``u_replay.spare_data_q[69]`` SI had no access point), after 65 minutes.
The stage removed the wires of those two pins' nets as well and routed
again from the same placed database. The second route, on twelve threads
with a peak of 30.5 GB, ended with no violation:

=======  ============  ===========
Pass     Violations    Time (min)
=======  ============  ===========
0        1,011         30.6
1        769           29.6
2        758           19.7
3        18            20.6
4        8             5.3
5        8             6.9
6        0             34.9
=======  ============  ===========

Each pass visits the whole block, so the first three take about as long as
those of the detailed route. The stage's report on its new extraction:

.. code-block:: text

                                        before      after
   slow setup worst slack ps              15.6      -83.6
   slow hold worst slack ps               -3.7       16.7
   slow hold failing endpoints               4          0
   fast setup worst slack ps             160.8      161.1
   fast hold worst slack ps               -4.7        9.9
   fast hold failing endpoints               3          0
   slow setup failing endpoints              0          1
   slow max slew violations                  2          0
   register clock spread ps (SS late)     80.5       79.7
   cells added 114 (BUFx2_ASAP7_75t_SL 8 BUFx2_ASAP7_75t_L 1 BUFx3_ASAP7_75t_L 1 HB4xp67_ASAP7_75t_R 104), resized 0
   nets routed again 227, route attempts 2
   routing violations 0

The setup miss is the path from ``replay_ready`` to the enable of
``u_replay.u_output_gate``: the hold repair put ``hold9070``, an
HB4xp67_ASAP7_75t_R, on the input net in front of the input buffer
``input338``, and timed it without its wire (the repair's new nets have no
parasitics until they are routed). On the extraction the cell drives 9.1 fF
with a 218 ps slew and takes 176.6 ps, and the path ends at -83.6 ps. The
paths through it to the registers read +85.5 ps of hold at FF or more
(``u_replay.pop_q``, the endpoint that it was put there for).

Threshold swaps
---------------

Commit 6dcc61d adds the stage ``6_eco_vt`` after the ECO stage: each cell
on a path below 12 ps of setup at SS on the ECO stage's extraction takes the
SLVT master of its footprint, whose LEF differs only in the threshold
implant layer, so that every wire stays as routed. A probe session on the
same extraction had read the path at -43.4 ps with the three gates after
the input buffer swapped, -32.7 ps with the buffer as well and +35.8 ps with
the delay cell too, with ``u_replay.pop_q`` at +61.4 ps of hold at FF. The
stage (139 s in the make) swapped those five cells in one pass:

.. code-block:: text

                                    before      after
   slow setup worst slack ps         -83.6       15.6
   slow hold worst slack ps           16.7       16.7
   fast setup worst slack ps         161.1      161.1
   fast hold worst slack ps            9.9        9.9
   cells swapped to SLVT 5
     hold9070 HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_SL
     input338 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
     _113990_ NOR2x1_ASAP7_75t_R -> NOR2x1_ASAP7_75t_SL
     _117391_ INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_SL
     _117392_ OA21x2_ASAP7_75t_R -> OA21x2_ASAP7_75t_SL

The stage's own check was seen to fail on a bad input: with its passes set
to none, it stopped with ``eco vt: setup at SS -83.6 ps is below the
margin`` and wrote no database. Its hold condition was not tried on a bad
input.

Sign-off
--------

Sign-off in the third make (``build/signoff/meshlet_binner/report.json``)
ended ``SIGNOFF FAIL``:

.. code-block:: text

   FAIL  drc          pending rows rule/M2.S.6, rule/M3.S.6: nothing fails under them: remove the rows
   FAIL  routing      pending rows rules/Corner_Spacing/M2, M3: nothing fails under them: remove the rows
   FAIL  goals        cell_area_um2: 9604.7 (at most 9500); power_mw: 52.714 (at most 52.5)
   OPEN  faults       hold_chain, late_clock_pin: the command fails without the fault
   SIGNOFF FAIL meshlet_binner (not signed off): 25 passed; failed: routing, drc, goals; open: faults

   setup_slack_ns 0.015622   hold_slack_ns 0.009873 (FF; SS 0.016403, TT 0.015327)
   cell_area_um2 9604.7   power_mw 52.714 (SRAMs 44.85, clock 2.65)   synth_cells 66857
   clock_skew_ns 0.0737   clock_latency_ns 0.2898   clock slew at TT 47.2 ps

Routing and DRC found no marker; they failed only on run 34's pending rows,
which the run met. The bench (15 items), gate-level simulation (24), RTL
comparison, equivalence, LVS, slack (36 items), clocks and the mutants
passed.

The own checks on the final layout: floorplan, ``make scan-shift`` (21
chains, longest 452), ``make reset-x-netlist``, ``make fanout-slvt`` (SLVT
3.3% of cells), ``make views-check`` (every port within the bounds; both
netlist steps read back, func at SS setup +15.6 ps and hold +16.4 ps, as
sign-off) and ``make lef-check`` passed. ``make clock-tree`` failed on
73.7 ps of skew at SS (means 289.8 and 173.7 ps, within their bands; FF
skew 44.3 ps), and ``make hold-cells`` counted 1,430 (goal 1,000; one of
them the swapped HB4xp67_ASAP7_75t_SL).

Against run 34 the standard-cell area rose by 241 um2. A probe session
that summed cell areas by kind on both routed databases read 9,593 um2
for run 35 against 9,359 um2 for run 33: logic cells 186 um2 more (its
synthesis was 191 um2 larger), buffers and inverters 21 um2, hold cells 24
um2 and clock cells 2 um2. The ECO stage then added 11 um2 (run 34's: 5).

With the pending list of commit 5997561 (run 34's routing and DRC rows
removed, the goal rows added), ``signoff run`` on the same build folder
ended ``SIGNOFF OPEN``: 28 passed; open: goals, faults.

The final layout is runs/route_run35.png, drawn by
``scripts/final_picture.tcl``.

Not run or not read
-------------------

- ``signoff run --release``: not run, since the stages were made in three
  makes on three commits and the run did not pass.
- The cause of the wider clock-tree spread (72.8 ps after the passes against
  run 33's 42.5 ps) was not traced.
- The stage's hold condition of the threshold swaps was not seen to fail on
  a bad input.
