Release run 1.0
===============

Run 23 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
46f41b6 with an empty build folder, started on 26 December 2026 at 01:55
UTC and run through without a stop or a change to the checkout. It is the
run behind the figures of release 1.0. The commits after 46f41b6 change only the README, doc/ and
runs/, and remove an unused file from model/.

Stages
------

Synthesis, floorplan, power grid, placement, clock tree, global route and
detailed route wrote files byte for byte equal to run 19's (``cmp`` on
``1_synth.v`` and each stage's database), so run 19's figures up to the
route stand (runs/14_release_run.rst), and the ECO stage's database is byte
for byte run 22's (runs/15_corner_spacing.rst). Stage times:

=====================  ==========
Stage                  Time (s)
=====================  ==========
Synthesis              164
Floorplan              26
Power grid             124
Placement              895
Clock tree             271
Global route           705
Detailed route         8,799
ECO                    2,921
Final                  178
GDS                    68
Views                  383
=====================  ==========

Run 22's ECO stage ran beside this run's first stages, and a CI run beside
its detailed route, so the times up to the route are longer than run 19's.
The router's passes, on twelve threads, with a peak of 30.0 GB:

=======  ============  ===========
Pass     Violations    Time (min)
=======  ============  ===========
0        21,905        36.0
1        4,063         43.4
2        3,490         27.9
3        190           18.5
4        5             8.1
5, 6     1             0.4
7        0             5.5
=======  ============  ===========

430,672 um of wire. The ECO stage's report:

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

The first held route (76 nets) left the three corner-spacing markers of run
20; the marker check brought ``_019147_``, ``_003651_`` and
``payload_data[29]`` into the second route (79 nets), which left none.

Sign-off
--------

``signoff run`` (1.6d), started by make after the views stage:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  bench        15 of 15 items passed, 92 s
   PASS  macros       11 of 11 items passed, 120 s
   PASS  crossings    2 of 2 items passed, 127 s
   PASS  design       14 of 14 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 166 s
   PASS  electrical   13 of 13 items passed, 202 s
   PASS  parasitics   3 of 3 items passed, 202 s
   PASS  slack        36 of 36 items passed, 212 s
   PASS  corners      11 of 11 items passed, 215 s
   PASS  lvs          7 of 7 items passed, 467 s
   PASS  equiv        6 of 6 items passed, 546 s
   PASS  gatesim      24 of 24 items passed, 555 s
   PASS  power        3 of 3 items passed, 600 s
   PASS  rtl          6 of 6 items passed, 778 s
   PASS  exceptions   3 of 3 items passed, 890 s
   PASS  clocks       10 of 10 items passed, 890 s
   PASS  constrained  19 of 19 items passed, 890 s
   PASS  sdc          20 of 20 items passed, 892 s
   PASS  drc          3 of 3 items passed, 932 s
           note: the deck ran on 54 of the die's 270 windows; --seed draws others
           note: 51114 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 941 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  mutants      2 of 2 items passed, 964 s
   PASS  ir           2 of 2 items passed, 964 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       6 of 6 items passed, 162 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS meshlet_binner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The notes that the check printed and this excerpt leaves out are in the run's
log; among them: the SRAMs are black boxes taken as their LEF pins in DRC
and LVS, LVS traced metal and vias to the cells' pins and extracted no
device (the kit has no LVS deck), equivalence and the RTL comparison ran
with ``scan_en`` at 0, power and IR rest on the SRAMs' Liberty figures, and
the activity comes from a run without cell delays.

=================  ==========  ==========  ==========
Slack (ps)         SS          TT          FF
=================  ==========  ==========  ==========
Setup, func        +4.7        +113.8      +170.1
Hold, func         +30.7       +19.6       +10.4
Setup, shift       +4,596.6    +4,709.2    +4,769.3
Hold, shift        +30.7       +19.6       +10.4
=================  ==========  ==========  ==========

Worst paths (sign-off's reports, mode func):

.. code-block:: text

   SS setup  payload_data[10] (input) -> u_payload.beat_q[10]            +4.7 ps
   SS hold   cfg_plane_w[21] -> u_cull.u_lane.g_pair[2].g_row[1].g_bit[37].g_held.bit_q (SI)  +30.7 ps
   FF setup  payload_data[126] (input) -> u_payload.beat_q[126]          +170.1 ps
   FF hold   rec_centre_z[1] -> u_cull.centre_z_q[1]                     +10.4 ps

The worst setup path at SS, data part (ns):

.. code-block:: text

                              0.6500    0.9545 v input external delay
     1    1.1159    0.0137    0.0019    0.9564 v payload_data[10] (in)
     1    0.6872    0.0335    0.1049    1.0613 v hold8323/Y (HB4xp67_ASAP7_75t_R)
     1    0.6174    0.0323    0.1097    1.1710 v hold9655/Y (HB4xp67_ASAP7_75t_R)
     1    0.9549    0.0112    0.0290    1.2000 v input12/Y (BUFx2_ASAP7_75t_L)
                    0.0112    0.0001    1.2001 v u_payload.beat_q[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                        1.2048   data required time
                                        0.0047   slack (MET)

The worst hold path at FF (ns):

.. code-block:: text

                    0.0122    0.0011    0.1488 ^ rec_centre_z[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2    2.9752    0.0237    0.0357    0.1845 ^ rec_centre_z[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     3    3.3874    0.0211    0.0125    0.1970 v _080265_/Y (INVx1_ASAP7_75t_L)
                    0.0212    0.0008    0.1979 v u_cull.centre_z_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                    0.0223    0.0007    0.1836 ^ u_cull.centre_z_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.1874   data required time
                                        0.0104   slack (MET)

The input's budget counts from the mean clock arrival (304.5 ps at SS), and
the payload input path runs through the two hold delay cells that the global
route stage added for the ports' 25 ps hold margin; that is the +4.7 ps.

Other figures: 68,735 placed cells, 9,603.8 um2 of cells and 4,716.2 um2 of
macros (55.4%), 430,673 um of wire and 728,711 vias, 52.8 mW at TT in the
workload run (44.8 mW in the macros), static IR drop 1.42% (9.95 mV) with the
assumed bumps, clock skew 67.2 ps, port skew 28.5 ps.

Own checks
----------

make ran the project's own checks after sign-off, and each passed; make
exited 0 at 06:23 UTC:

.. code-block:: text

   floorplan check: passed
   scan shift: PASS 21 chains, 9265 flops, longest 447 (limit 500), build/meshlet_binner/7_final.v
   fanout: ok 3408 cull-pipeline registers, worst u_cull.u_lane.s2_negative[3]$_DFF_P__clone1 with 32 sinks through repeaters (limit 32)
   reset x: PASS build/meshlet_binner/7_final.v
   slvt: ok 9210 of 68735 standard cells are SLVT, 13.4% (limit 25.0%)
   views compare: every port within 5.0 ps of flat timing
   gds check: top cell, outline and 10 macros in place
   views check: PASS

The run took 4 hours 28 minutes. The routed layout is runs/route_run23.png.

Release bars
------------

After make ended, ``signoff run signoff/meshlet_binner.toml --release``
read run 23's build folder again in the same checkout, with its own output
folder, and compared the figures with runs/signoff.csv as written by run
23:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS meshlet_binner: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every other check gave the same result as in run 23's own sign-off.
