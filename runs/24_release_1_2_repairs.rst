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
