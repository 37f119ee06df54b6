Release 1.2 repairs
===================

Run 33 is ``make signoff`` on commit be432f4 in the project's checkout with
an empty build folder and the locked files beside it, so that the lock check
compared them. It lays out the two RTL repairs of the record and payload
streams (review rows D1 and D2) and the hold repair margins of the
specification (row D3) together, and it is the first run of the clock tree
without the register bands. It was not a release run: it ran without
``--record`` in the working checkout, where the documents changed beside it,
and ``signoff run --release`` was not run on its build folder.

Its first start, on cb58900, was stopped in the clock-tree stage. The gate
and buffer passes and the memory moves had left 42.5 ps of late spread and
77.9 ps of worst register clock slew at SS on the placement estimate, and the
register bands that followed widened both:

=============================  ===========  ================
Clock-tree stage, estimate     Late spread  Worst clock slew
=============================  ===========  ================
Tree as built                  89.7 ps      77.9 ps
Gate and buffer passes         42.1 ps      77.9 ps
Memories, idle buffers         42.5 ps      77.9 ps
Register band 16 ps            49.8 ps      106.1 ps
Register band 15 ps            50.0 ps      119.0 ps
Register band 14 ps            52.5 ps      116.5 ps
=============================  ===========  ================

A band's trials are timed on the two changed nets' own estimate, which did
not show the slew that the full estimate then read, although each trial was
held under the new slew guard. In run 32 the bands had also narrowed the
estimate while the extraction read 4.2 ps wider than run 30's tree without
them. Commit be432f4 drops the bands, and the second start built the tree in
812 s (run 32: 2,390 s) with the passes' 42.5 ps and 77.9 ps. On its
written database the worst register clock slew at SS was 79.6 ps, at one
register of a ``u_replay.mask_clk`` leaf driven by a BUFx12f, and every
other register read 57.4 ps or less.

Stage times
-----------

=====================  ==========  ==========
Stage                  Run 33 (s)  Run 32 (s)
=====================  ==========  ==========
Synthesis              178         159
Floorplan              28          22
Power grid             93          113
Placement              650         603
Clock tree             812         2,390
Global route           519         541
Detailed route         8,232       7,610
=====================  ==========  ==========

Synthesis gave 64,884 cells and 12,864 um2. The router's passes, on twelve threads,
with a peak of 29.0 GB:

=======  ============  ===========  ============
Pass     Violations    Time (min)   Run 32
=======  ============  ===========  ============
0        21,729        27.1         21,806
1        3,926         36.4         4,010
2        3,320         27.9         3,496
3        140           21.7         131
4        5             14.2         0
5        0             4.1
=======  ============  ===========  ============

Hold repair with the 10 ps margin
---------------------------------

The clock-tree stage now repairs hold after its setup repair, on the
placement estimate: 974 endpoints missed the margin and 963 HB cells went
in, which left hold at +10.4 ps at SS and +10.0 ps at FF and setup at
+1.6 ps at SS. Global route found fewer misses on its calibrated estimate
and added 127 cells, ending at +20.4 ps setup and +10.0 ps hold at FF with
no overflow; recovery moved 7,820 cells from SLVT to LVT. ``make
hold-cells`` on the routed database (``CHECK_DB``) counted 1,090 hold cells
against the goal of 1,000 (run 32's final layout: 833):

.. code-block:: text

   hold cells:   1090 HB4xp67_ASAP7_75t_R
   hold cells: FAIL 1090 hold cells in build/meshlet_binner/6_route.odb, above 1000

The ECO stage read the routed database on its extraction before any repair:

.. code-block:: text

   eco: register clock arrivals at SS (late) mean 310.2 ps, spread 60.5 ps
   eco: before slow {setup 7.586 hold 2.769 hold_endpoints 0 setup_endpoints 0} fast {setup 187.612 hold 1.440 hold_endpoints 0} slew 0
   eco: setup after sizing 12.6 ps at SS
   eco: hold endpoints below the margin on the extraction after the repair (slack before, after, cells): {u_replay.pop_q$_SDFF_PN0_/D} {1.44 15.172488 1}
   eco: 48 cells added (HB4xp67_ASAP7_75t_R 47 HB1xp67_ASAP7_75t_R 1), 3 resized

No endpoint missed hold at either corner, but hold was below the stage's
10 ps margin, so the database was repaired and routed again rather than
passed on. The repair left ``u_replay.pop_q``, run 32's sign-off miss, at
+1.4 ps on the extraction, and the new step after it put one HB1xp67 before
the pin, which read +15.2 ps. The late spread of 60.5 ps at SS is wider
than the 42.5 ps that the clock-tree stage's estimate read.

The stage routed the 110 changed nets with every other net held, and its
design-rule check read corner-spacing markers between routed nets and
neighbours after each route: 12 after the first, 4 after the second, and 7
after the third, with 5 more on routed nets alone. Each route took about 15
to 20 minutes. The run was stopped at the end of the session in the
pin-access session ahead of the stage's fourth route, so the final, GDS and
views stages, sign-off and the own checks on the final layout did not run,
and no figure of the repaired block's final layout exists yet.

Not run or not read
-------------------

- Sign-off, ``make clock-tree``, ``make views-check``, ``make lef-check``,
  ``make scan-shift``, ``make reset-x-netlist`` and ``make fanout-slvt`` on
  run 33: not reached.
- Cell area and power with the 10 ps margins: not measured.
- Clock slew at TT: read only as the clock-tree stage's estimate at SS.

Run 34: the ECO stage onward and sign-off
-----------------------------------------

Run 34 is ``make signoff SIGNOFF_ARGS=--record`` on commit 8a52cb0 in the
project's checkout, whose build folder held run 33's stages through
detailed routing (their keys unchanged, so they were taken as they stood).
The commit runs the ECO stage's sessions on twelve threads instead of six.
It is not a release run. Stage times: ECO 10,726 s, final 126 s, GDS 68 s,
views 309 s; the whole make took 220 min 44 s.

The ECO stage repeated run 33's repair exactly (48 cells, 3 resized, 110
nets) and its first three routes' markers. Its routes took about 9 to 11
minutes each on twelve threads (run 33: 16 on six), and each round with its
pin-access session and check about 27 minutes. The loop did not converge:

.. code-block:: text

   route    markers between a routed net and another    neighbours routed next
   1        12                                           12
   2        4                                            4
   3        7                                            7
   4        8                                            8
   5        17                                           17
   6        31                                           (attempts ended)

   slow setup worst slack ps               7.6       11.6
   slow hold worst slack ps                2.8       19.6
   fast hold worst slack ps                1.4        9.9
   register clock spread ps (SS late)     60.5       60.6
   nets routed again 189, route attempts 6, routing violations 8

Probe sessions on the database after route 4 found, in a 3 um box centred
on each of its 32 corner-spacing markers, 9 of them again (every marker
that the loop acted on was among the 9); the other 23, most between two
held nets, were not found there, and two of those pairs were absent from
the routed database before the stage. The stage's check boxes, one around
each routed net, cut shapes at their edges, where the check reports
corners. A probe that made the 553 nets crossing 2 um windows around the 9
real markers regular with their wires kept, the rest held, read 634
violations after the router's first pass and 633 after ten more, and was
stopped. A stage that lengthens line ends on the whole block (release
1.1's patches, checked in 30 um tiles) was tried in the build folder and
left the corner markers at 98 before and after, so it was dropped and not
committed.

Sign-off (``build/signoff/meshlet_binner/report.json``) ended ``SIGNOFF
FAIL``:

.. code-block:: text

   FAIL  slack        nothing fails under the pending rows hold/func/FF, hold/shift/FF: remove the rows
   FAIL  clocks       nothing fails under the pending rows slew/func/TT, slew/shift/TT: remove the rows
   FAIL  drc          rule/M2.S.6: 5, rule/M3.S.6: 7 corner-to-corner markers
   FAIL  routing      rules/Corner_Spacing/M2: 13, rules/Corner_Spacing/M3: 19
   FAIL  goals        nothing fails under the pending row power_mw: remove the row
   ERROR faults       slot_reservation: patch exited with 1; hold_chain, unreset_error_flag,
                      late_clock_pin: the command fails without the fault

   setup_slack_ns 0.011618   hold_slack_ns 0.009858 (FF; SS 0.016953)   cell_area_um2 9364
   power_mw 52.488   clock_skew_ns 0.0571   clock_latency_ns 0.2872   clock_slew_ps 45.2

The own checks: floorplan, scan shift, reset on the netlist, fanout and
SLVT share and the LEF check passed; ``make clock-tree`` failed on 57.1 ps
of skew at SS (means 287.2 and 171.8 ps within their bands, FF skew 34.7
ps); ``make hold-cells`` counted 1,138 (goal 1,000); ``make views-check``
passed the models' comparison and failed its netlist step (func hold at SS
+19.6 ps in OpenSTA against sign-off's +17.0 ps, limit 2 ps).

The fault ``slot_reservation``'s patch was written against the RTL before
the repairs; commit 6441800 writes it again with the same fault, and
``signoff run --only faults`` on run 34 then saw the bench fail on it. The
clean run of ``unreset_error_flag`` is ``make reset-x`` on the RTL, which
stops in Icarus Verilog 13.0 with an internal assertion (elab_expr.cc) on
member selects of the unpacked array ``overflow_q`` in ``mlb_binner``
(``overflow_q[0].bin_size`` and the held descriptor inputs), added by the
stream repairs. A probe copy that assigns the two entries to ``entry_t``
signals and selects members of those passed ``make reset-x``; the RTL is
left as laid out.

With the pending list of 6441800 (the met rows removed, the misses above
added), ``signoff run`` on the same build folder ended ``SIGNOFF OPEN``:
27 passed; open: routing, drc, faults.

The final layout is runs/route_run34.png, drawn by
``scripts/final_picture.tcl``.

Not run or not read
-------------------

- ``signoff run --release``: not run, since the run did not pass.
- No layout of the repaired RTL with the Icarus rewrite exists.
- The views check's 2.6 ps hold difference was not traced to a path.
