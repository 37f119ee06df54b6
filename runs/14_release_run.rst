Release run
===========

Run 19 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh checkout of
commit 507120c with an empty build folder, meant as the release run. Run 20
is ``make signoff SIGNOFF_ARGS=--record`` in a second checkout whose build
folder held a copy of run 19's stages up to detailed route; its ECO stage and
everything after it ran again with the fixes below. Neither is signed off:
run 20 ends ``SIGNOFF FAIL`` with 27 checks passed and routing and drc failed
on three M3 corner-spacing markers that its ECO route left. Run 21 tried a
wider spacing on the ECO route and was stopped when its route did not
converge. Release 1.0 is not declared.

Run 19
------

Started at 20:03 on 507120c. Synthesis, placement, clock tree and global
route wrote databases byte for byte equal to run 18's (compared with
``cmp``), so run 18's stage figures stand (runs/13_third_full_pass.rst):
setup +0.1 ps at SS and hold +15.0 ps at FF at global route, overflow 0.

=====================  ==========
Stage                  Time (s)
=====================  ==========
Synthesis              143
Floorplan, grid        110
Placement              585
Clock tree             204
Global route           705
Detailed route         8,729
ECO                    1,205
Final                  150
GDS                    81
=====================  ==========

The router's passes, on twelve threads, with a peak of 30.1 GB:

=======  ============  ===========
Pass     Violations    Time (min)
=======  ============  ===========
0        21,905        29.6
1        4,063         40.0
2        3,490         31.5
3        190           20.5
4        5             9.5
5, 6     1             0.5
7        0             8.2
=======  ============  ===========

430,672 um of wire. The ECO stage's extraction of the routed database:

.. code-block:: text

   eco: before slow {setup -2.7178 hold 13.4361 hold_endpoints 0} fast {setup 167.1262 hold -4.3456 hold_endpoints 2} slew 0

Hold at FF missed on two endpoints (``g_bank[7].u_bank_ram.u_macro/wd_in[24]``
-4.3 ps and the SI of ``u_replay.u_vertex_file.active[288]`` -2.5 ps), and
setup at SS missed on three payload beat registers (``u_payload.beat_q[51]``
-2.7 ps, ``beat_q[88]`` -2.1 ps, ``beat_q[121]`` -1.2 ps). The ECO stage
repaired hold alone (11 HB4xp67 cells, 22 nets routed in 4.5 minutes, router
at 0 violations): hold +30.7 ps at SS and +10.4 ps at FF, setup still -2.8
ps at SS. The views stage then stopped:

.. code-block:: text

   Error: 9_views.tcl, 139 views: survivor_data[29] has no max,rise path from a register
   9_views: failed

The final stage's own report on the same database read setup +11.2 ps at
SS, against the ECO stage's -2.8 ps; the final report is not a sign-off
figure, and this difference has not been traced.

``survivor_data[31:29]`` are zero by the packet format; since the constant
flops were removed they are driven by tie cells and have no clock-to-output
arc, which the model writer took for a missing path. make stopped there
(exit 2 at 23:26), before sign-off.

Diagnosis of the setup miss
---------------------------

The worst path of the ECO stage's full report, at SS:

.. code-block:: text

   Startpoint: payload_data[51] (input port clocked by clk)
   Endpoint: u_payload.beat_q[51]$_DFF_P_
        650.0  954.2 v input external delay
          2.1  956.3 v payload_data[51] (in)
        105.9 1062.3 v hold8416/Y (HB4xp67_ASAP7_75t_R)
        112.1 1174.4 v hold9709/Y (HB4xp67_ASAP7_75t_R)
         31.4 1205.9 v input75/Y (BUFx2_ASAP7_75t_L)
              1206.3   data arrival time
              1203.6   data required time
                -2.7   slack (VIOLATED)

The port budget counts from a register's clock at 304.2 ps, and the two
delay cells (218 ps) come from the global-route stage's hold repair of the
payload inputs with the 25 ps port margin of the hold-class record. They
left these paths at +0.1 ps at global route, and with the routed wires and
clock they lost 2.8 ps. The margin is what the hold table asked for, so the
fix belongs on the routed database: resize the cells of the failing paths.
This record does not separate the loss into its clock and data parts.

Fixes
-----

* ECO stage (9484b59): when setup misses on the extracted routed database,
  ``repair_timing -setup`` with a 5 ps margin, by sizing and threshold swaps
  only (no buffers, pin swaps or clones), ahead of the hold repair; a setup
  miss also stops the pass-through, and the report counts failing setup
  endpoints.
* Views (2eb3392): an output driven by a tie cell is listed and skipped by
  the model writer. Views check (090bddc): such an output has an arc in
  neither view and is listed; a tied output that shows an arc fails, as
  seen on a spoilt model table of run 19.
* ECO stage (e0912ee, after run 20): the extraction sessions' logs are
  named ``NAME.extract.log``, since the session that extracts the written
  database, named ``6_eco``, overwrote the stage's own log while make wrote
  to it (run 20's ``6_eco.log`` lost its first lines; ``6_eco.rpt`` is whole).

Run 20
------

Started at 23:09 in a checkout of 9484b59 with run 19's stages up to
detailed route copied into its build folder; every stage up to the route was
up to date by its content key. The checkout was moved to 2eb3392 while the
final stage ran and to 090bddc while sign-off ran, so that the views stage
and the views check ran with the two fixes. make exited 2 at 00:10.

The ECO stage's report:

.. code-block:: text

                                        before      after
   slow setup worst slack ps              -2.7        4.9
   slow hold worst slack ps               13.4       30.7
   slow hold failing endpoints               0          0
   fast setup worst slack ps             167.1      170.9
   fast hold worst slack ps               -4.3       10.4
   fast hold failing endpoints               2          0
   slow setup failing endpoints              3          0
   slow max slew violations                  0          0
   cells added 11 (HB4xp67_ASAP7_75t_R 11), resized 27
   nets routed again 76, route attempts 1
   routing violations 0

The route held 69,462 nets as fixed metal (121,426 patches) and took 4.5
minutes: 9 violations after the first pass, 0 after the second. Stage
times: ECO 1,219 s, final 153 s, GDS 73 s, views 353 s.

Sign-off (``signoff run``, 1.6d):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 272 s
   PASS  lvs          7 of 7 items passed, 478 s
   PASS  ir           2 of 2 items passed, 922 s
   FAIL  drc          3 of 4 items passed, 964 s
           fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (81.35, 146.49) in meshlet_binner, (82.86, 146.48) in meshlet_binner; stock blocks have none
   FAIL  routing      5 of 6 items passed, 1160 s
           fail rules/Corner_Spacing/M3: 3 in .../routing/violations.txt: _003651_ and net9707 at 81.351 146.491 um, _019147_ and net10852 at 101.907 49.387 um, net9699 and payload_data[29] at 82.863 146.477 um
   SIGNOFF FAIL meshlet_binner (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, record

=================  ==========  ==========  ==========
Slack (ps)         SS          TT          FF
=================  ==========  ==========  ==========
Setup, func        +4.7        +112.6      +170.1
Hold, func         +30.7       +19.6       +10.4
Setup, shift       +4,596.6    +4,708.0    +4,769.3
Hold, shift        +30.7       +19.6       +10.4
=================  ==========  ==========  ==========

Worst paths (sign-off's reports, mode func):

.. code-block:: text

   SS setup  payload_data[10] (input) -> u_payload.beat_q[10]            +4.7 ps
   SS hold   cfg_plane_w[21] -> u_cull.u_lane.g_pair[2].g_row[1].g_bit[37].g_held.bit_q  +30.7 ps
   FF hold   rec_centre_z[1] -> u_cull.centre_z_q[1]                     +10.4 ps

Other figures: 68,735 placed cells, 9,603.8 um2 of cells and 4,716.2 um2 of
macros (55.4%), 430,672 um of wire, 52.8 mW at TT in the workload run (44.8
mW in the macros), static IR drop 1.42% (9.95 mV) with the assumed bumps,
clock skew 67.4 ps, port skew 28.5 ps. The project's own checks, run by
make after sign-off, all passed: the floorplan check, ``make scan-shift``
(21 chains, 9,265 flops, longest 447), ``make reset-x-netlist``, ``make
fanout-slvt`` (worst 32 sinks over 3,408 cull registers; 13.4% SLVT) and
``make views-check`` (every port within 5 ps of flat timing, GDS and
netlist read back). ``make views-check-faults`` on run 20's build folder,
after the run, caught every spoilt view (pin side, late arc, moved macro,
unmatched SDC) with the changed comparison.

Run 21: twice the spacing on the ECO route
------------------------------------------

Run 21 is ``make signoff`` in a third checkout (b665a8c) with run 19's
stages up to detailed route copied in, started at 00:12. Its ECO stage gave
the 76 nets that it routed a non-default rule of twice the layers' spacing
(0.036 um on M2 and M3, 0.048 um on M4 and M5, 0.064 um on M6 and M7), above
the corner-spacing rules, to be taken off after the route. Up to the route it
repeated run 20 exactly. The route did not converge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 171.
   [INFO DRT-0199]   Number of violations = 98.
   [INFO DRT-0199]   Number of violations = 77.
   Viol/Layer          M2     M3     M4
   Metal Spacing       19     31      5
   Short                9      9      1
   eolKeepOut           0      3      0
   [INFO DRT-0199]   Number of violations = 54.
   [INFO DRT-0199]   Number of violations = 54.

Without the rule, run 20's route had 9 violations after the first pass and
0 after the second. The wider spacing leaves the nets no room beside the
held metal at the dense pins, so the run was stopped at 00:58 in the sixth
pass and the rule taken out again (cb82f23). It reached no sign-off.

Markers and next step
---------------------

The three markers each pair a net that the ECO stage routed again
(``net9707`` and ``net9699``, payload input nets of resized cells, and
``net10852``, a new hold cell's net) with a neighbour that was held as
fixed metal. The ECO router ended at 0 violations, so it did not judge
corner spacing against the held special wires. They are on the pending
list (rows ``meshlet_binner:routing`` and ``meshlet_binner:drc``). Twice
the spacing did not serve (run 21). Not yet tried: leaving the nets that
share the changed nets' route guides unheld, so that the router routes and
checks them as regular nets, or routing again, in a second held route, the
nets on both sides of each marker. The release run has to be one
uninterrupted ``make signoff`` from an empty build folder on the release
commit, which takes about four hours at this size.

The second of these was tried next, with the neighbours found by the
router's own design-rule check after the held route, as run 22
(runs/15_corner_spacing.rst), and the release run followed as run 23
(runs/16_release_1_0.rst).
