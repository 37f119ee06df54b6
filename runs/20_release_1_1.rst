Release run 1.1
===============

Run 29 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
be7f44d with an empty build folder, started on 27 December 2026 at 03:39
UTC and run through without a stop or a change to the checkout, with
nothing else of the project's running beside it but two single-thread
timing sessions of about a minute at ``nice`` 19 in its first minutes, two
``signoff run --only lock`` calls of under a second, and file comparisons. It
rebuilt release 1.0 from the RTL, signed it off, applied release 1.1's ECO
to the release 1.0 final database, signed that off with its own
configuration, and ran every own check on both final layouts. It is the run
behind the figures of release 1.1, and it repeats release 1.0's. The
commits after be7f44d change only the README, doc/ and runs/.

A first start on 4a26f4e was stopped after five minutes, in synthesis: that
commit still listed the record of ``meshlet_binner_eco1`` in signoff/pending,
and a run of ``signoff run signoff/meshlet_binner_eco1.toml --only
size,record --record`` on run 27's build in a scratch clone showed that the
record check, once ``--record`` writes its figures, fails on that row
("nothing fails under the pending row meshlet_binner_eco1:record: remove the
row"). be7f44d removes the row, and with it signoff/pending.

Release 1.0
-----------

Synthesis wrote ``1_synth.v`` byte for byte equal to run 23's. Each later
stage's database (floorplan, power grid, placement, clock tree, global
route, detailed route, ECO) has the same size as run 23's and differs from
it in the same 5 bytes, in the database's name table, which the floorplan
stage wrote and each later stage carried; placement, clock tree, routing
and the ECO changed nothing else, so run 23's figures stand for every
stage. Stage times:

=====================  ==========  ==========
Stage                  Run 29 (s)  Run 23 (s)
=====================  ==========  ==========
Synthesis              183         164
Floorplan              25          26
Power grid             91          124
Placement              547         895
Clock tree             199         271
Global route           664         705
Detailed route         7,862       8,799
ECO                    3,161       2,921
Final                  194         178
GDS                    93          68
Views                  472         383
=====================  ==========  ==========

The router's passes, on twelve threads, with a peak of 30.4 GB (the same
counts as runs 19 and 23):

=======  ============  ===========
Pass     Violations    Time (min)
=======  ============  ===========
0        21,905        25.2
1        4,063         39.2
2        3,490         28.7
3        190           17.1
4        5             8.1
5, 6     1             0.5
7        0             7.0
=======  ============  ===========

The ECO stage's report is run 23's:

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

``signoff run signoff/meshlet_binner.toml --record`` (1.6d), started by
make after the views stage, beside the cone stage of release 1.1:

.. code-block:: text

   signoff 1.6d: meshlet_binner (block, asap7); logs in build/signoff/meshlet_binner
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 83 s
   PASS  size         2 of 2 items passed, 101 s
   PASS  structure    7 of 7 items passed, 112 s
   PASS  grid         7 of 7 items passed, 132 s
   PASS  design       14 of 14 items passed, 143 s
   PASS  bench        15 of 15 items passed, 182 s
   PASS  macros       11 of 11 items passed, 200 s
   PASS  crossings    2 of 2 items passed, 253 s
   PASS  coverage     3 of 3 items passed, 292 s
   PASS  electrical   13 of 13 items passed, 425 s
   PASS  parasitics   3 of 3 items passed, 438 s
   PASS  slack        36 of 36 items passed, 444 s
   PASS  corners      11 of 11 items passed, 444 s
   PASS  equiv        6 of 6 items passed, 610 s
   PASS  lvs          7 of 7 items passed, 717 s
   PASS  gatesim      24 of 24 items passed, 1105 s
   PASS  power        3 of 3 items passed, 1187 s
   PASS  rtl          6 of 6 items passed, 1241 s
   PASS  ir           2 of 2 items passed, 1527 s
   PASS  exceptions   3 of 3 items passed, 1535 s
   PASS  clocks       10 of 10 items passed, 1536 s
   PASS  constrained  19 of 19 items passed, 1536 s
   PASS  sdc          20 of 20 items passed, 1536 s
   PASS  drc          3 of 3 items passed, 1540 s
   PASS  mutants      2 of 2 items passed, 1572 s
   PASS  routing      6 of 6 items passed, 1583 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       6 of 6 items passed, 185 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS meshlet_binner: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check had nothing to compare: the run's clone lay in a folder with
no locked limits beside it. ``signoff run --only lock`` of both
configurations in the project's own checkout, whose signoff/ folder equals
be7f44d's, passed (2 of 2 items each). The notes that the excerpt leaves out
are run 23's (runs/16_release_1_0.rst). The figures equal run 23's: setup
+4.7 ps at SS, +113.8 ps at TT, +170.1 ps at FF; hold +30.7, +19.6 and
+10.4 ps; 68,735 placed cells; 52.8 mW; static IR drop 1.42% (9.95 mV);
clock skew 67.2 ps, port skew 28.5 ps. The record check wrote the 20
figures to runs/signoff.csv, whose release 1.0 rows did not change.

make then ran the own checks on release 1.0's final layout, and each
passed (``signoff-1.0: status 0``):

.. code-block:: text

   floorplan check: passed
   scan shift: PASS 21 chains, 9265 flops, longest 447 (limit 500), build/meshlet_binner/7_final.v
   reset x: PASS build/meshlet_binner/7_final.v
   fanout: ok 3408 cull-pipeline registers, worst u_cull.u_lane.s2_negative[3]$_DFF_P__clone1 with 32 sinks through repeaters (limit 32)
   slvt: ok 9210 of 68735 standard cells are SLVT, 13.4% (limit 25.0%)
   views compare: every port within 5.0 ps of flat timing
   gds check: top cell, outline and 10 macros in place
   views check: PASS
   signoff-1.0: status 0

The final database, netlist and views equal run 23's: the netlist, LEF,
constraints and timing models byte for byte, the database but for the 5
bytes above, and the GDS and parasitics but for their date fields (every
GDS record past the library's and structures' dates, and every SPEF line
past ``*DATE``, compared equal).

Release 1.1
-----------
make applied ``eco/eco1.patch`` to a copy of the sources in the build
folder (the patched cases matched the model's release 1.1 cases) and
synthesized the patched RTL with the release 1.0 script and settings in
178 s, beside release 1.0's synthesis; the netlist equals run 27's byte for
byte. Once release 1.0's final database was written, the cone stage ran on
it beside release 1.0's GDS, views and sign-off, and took 4,411 s (run 28,
from the start beside a CI run: 4,434 s). Its report and each route's
marker and patch files equal run 27's byte for byte, and its routed
database equals run 27's but for the same 5 bytes as release 1.0's:

.. code-block:: text

   cone cells 422, cone inputs 245, registers 4
   cells added 422, cells of the old cones removed 13
   fill and decap cells removed 95328
   nets routed 1316, route attempts 3
   routing violations 0
   design-rule markers on routed nets after the last route 0, between held nets alone 122, on a routed net alone 8
   neighbours routed again for markers 2
   marker boxes given to held nets 8
   line-end patches on routed nets 274
   route 1: 1314 nets routed, 279 markers on routed nets in the check, 263 line-end patches on 202 nets, 7 markers on routed nets after them
   route 2: 7 nets routed, 13 markers on routed nets in the check, 8 line-end patches on 4 nets, 3 markers on routed nets after them
   route 3: 3 nets routed, 11 markers on routed nets in the check, 3 line-end patches on 1 nets, 0 markers on routed nets after them

The 8 markers of one routed net alone are metal spacing and end-of-line
keep-out inside ``net7368``, ``net7420``, ``net7427`` and the clock leaf net
of ``u_binner.u_descriptors.g_slot[6]``; the stage lists them and does not
act on them.
The release 1.0 ECO stage, as release 1.1's patched copy, took 1,851 s
(run 27: 2,015 s); its report and database equal run 27's (the database
but for the same 5 bytes):

.. code-block:: text

                                        before      after
   slow setup worst slack ps              -6.4        5.8
   slow hold worst slack ps               29.7       29.7
   slow hold failing endpoints               0          0
   fast setup worst slack ps             170.6      170.6
   fast hold worst slack ps               10.3       10.3
   fast hold failing endpoints               0          0
   slow setup failing endpoints              1          0
   slow max slew violations                  0          0
   cells added 0 (), resized 3
   nets routed again 11, route attempts 2
   routing violations 0
   design-rule markers between a routed net and another net after the last route 0, on a routed net alone 0
   neighbours routed again for markers 2

The miss was ``payload_desc_slot[0]`` to ``u_payload.tri_count_q[2]``,
through ``wire7431`` (53 sinks), whose load the copied cones raise. With
its 5 ps margin the repair worked over five endpoints and gave three cells
their SLVT twins: ``_077513_`` (INVx4, on the miss path),
``payload_desc_slot[1]`` (SDFHx2, the register behind ``payload_data[1]``)
and ``hold9655`` (HB4xp67 in RVT, the second hold delay cell on
``payload_data[10]``'s input path, which became a BUFx4 in SLVT). The
README's open list gives what that costs those two inputs in hold.
Final (167 s), GDS (65 s) and views (304 s) followed; the final netlist,
LEF and four timing models equal run 27's byte for byte, the database
but for the same 5 bytes, the GDS and parasitics but for their date
fields, and the two constraint files hold the same lines as run 27's in
another order (two ``set_timing_derate`` lines of one SRAM). The cells of
release 1.1 stand where runs 24 and 27 put them: the picture of run 29's
final layout drawn by ``scripts/eco1_picture.tcl`` (422 cells highlighted) is
byte for byte runs/eco1_cells_run24.png.

``signoff run signoff/meshlet_binner_eco1.toml --record`` (1.6d), started
by make after release 1.0's sign-off and release 1.1's views stage:

.. code-block:: text

   signoff 1.6d: meshlet_binner_eco1 (block, asap7); logs in build/signoff/meshlet_binner_eco1
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 76 s
   PASS  size         2 of 2 items passed, 99 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  structure    7 of 7 items passed, 113 s
   PASS  bench        15 of 15 items passed, 150 s
   PASS  macros       11 of 11 items passed, 173 s
   PASS  crossings    2 of 2 items passed, 182 s
   PASS  design       14 of 14 items passed, 214 s
   PASS  parasitics   3 of 3 items passed, 225 s
   PASS  electrical   13 of 13 items passed, 226 s
   PASS  slack        36 of 36 items passed, 234 s
   PASS  corners      11 of 11 items passed, 251 s
   PASS  coverage     3 of 3 items passed, 362 s
   PASS  frozen       7 of 7 items passed, 371 s
   PASS  equiv        6 of 6 items passed, 417 s
   PASS  mutants      2 of 2 items passed, 429 s
   PASS  lvs          7 of 7 items passed, 549 s
   PASS  gatesim      24 of 24 items passed, 755 s
   PASS  rtl          6 of 6 items passed, 845 s
   PASS  power        3 of 3 items passed, 864 s
   PASS  exceptions   3 of 3 items passed, 904 s
   PASS  constrained  19 of 19 items passed, 905 s
   PASS  clocks       10 of 10 items passed, 905 s
   PASS  sdc          20 of 20 items passed, 906 s
   PASS  drc          3 of 3 items passed, 921 s
   PASS  ir           2 of 2 items passed, 1030 s
   PASS  routing      6 of 6 items passed, 1135 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 1 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS meshlet_binner_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The lock check had nothing to compare here either; see release 1.0 above.
The deck ran on the same 54 of 270 windows and judged no marker (51,459
markers in the 16 rules that stock blocks break too, against 51,114 for
release 1.0). The figures equal run 27's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run 29)
     - Release 1.1 (run 29)
   * - Setup at SS, TT, FF, func (ps)
     - +4.7, +113.8, +170.1
     - +5.6, +115.5, +169.7
   * - Hold at SS, TT, FF (ps)
     - +30.7, +19.6, +10.4
     - +29.7, +19.0, +10.3
   * - Setup at SS, shift (ps)
     - +4,596.6
     - +4,595.6
   * - Placed cells, cell area
     - 68,735, 9,603.8 um2
     - 69,144, 9,639.0 um2
   * - Cells added, removed, resized, moved
     - 
     - 422, 13, 3, 0
   * - Nets routed again (goal at most 1,544)
     - 
     - 1,324
   * - Wire length
     - 430,673 um
     - 437,929 um
   * - Router violations, DRC markers judged
     - 0, 0
     - 0, 0
   * - Power, static IR (VSS)
     - 52.8 mW, 1.42%
     - 52.8 mW, 1.42%
   * - Clock skew, port skew (ps)
     - 67.2, 28.5
     - 66.7, 28.8

The record check wrote release 1.1's 20 figures to runs/signoff.csv, which
now carries both configurations.
make then ran every release 1.0 bench run on the patched RTL (``make
eco1-bench-1.0``) and the own checks on release 1.1's final layout, and each
passed; make exited 0 at 09:34:59 UTC:

.. code-block:: text

   PASS  design       14 of 14 items passed, 36 s
   PASS  bench        15 of 15 items passed, 64 s
   SIGNOFF PARTIAL meshlet_binner_eco1 (not signed off): 2 passed; not run: lock, coverage, ...
   floorplan check: passed
   scan shift: PASS 21 chains, 9265 flops, longest 447 (limit 500), build/meshlet_binner_eco1/7_final.v
   reset x: PASS build/meshlet_binner_eco1/7_final.v
   fanout: ok 3408 cull-pipeline registers, worst u_cull.u_lane.s2_negative[3]$_DFF_P__clone1 with 32 sinks through repeaters (limit 32)
   slvt: ok 9271 of 69144 standard cells are SLVT, 13.4% (limit 25.0%)
   views compare: every port within 5.0 ps of flat timing
   gds check: top cell, outline and 10 macros in place
   views check: PASS
   views check: release 1.1 LEF equals release 1.0 LEF
   signoff-eco1: status 0
   signoff: release 1.0 status 0, release 1.1 status 0

The run took 5 h 56 min (03:39:04 to 09:34:59 UTC): 3 h 37 min to release
1.0's final database, and 2 h 18 min from there, with release 1.0's GDS,
views, sign-off and own checks beside the cone stage. Release 1.1's stage
times: synthesis 178 s, cone stage 4,411 s, ECO 1,851 s, final 167 s, GDS
65 s, views 304 s; its sign-off run about 19 min.

Not run: ``signoff run --release`` on this build folder (run 23 ran it for
release 1.0), for want of time in the session.
