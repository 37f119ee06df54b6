First full pass
===============

Run 12 took the frozen RTL (commit 90a27bc, 66,042 cells and 9,028 flops
after synthesis) through every stage to GDS and the hand-off views, and then
through the full ``signoff run`` and the project's own checks. Its stages are
those of the flow as committed, and each one's database is kept.

Clock tree
----------

Chains are stitched again by clock leaf after the tree, so a link between
two flops of one leaf has no skew to cover. Each SRAM gets a leaf buffer of
its own, driven from the net that feeds the leaf nearest its clock pin. On
the first attempt the SRAMs joined the leaf nets themselves, and seven bank
clock pins (25 fF each) on one leaf clocked the banks 240 ps after the flops:

.. code-block:: text

   486.96 source latency g_bank[3].u_bank_ram.u_macro/clk ^
  -243.49 target latency u_replay.g_tester[3].u_tester.vertex_index[4]$_DFF_P_/CLK ^

That attempt was stopped and is not in the run table. With the own leaf
buffers and the chains by leaf, setup and hold repair after the tree read:

.. code-block:: text

   scan: 9048 flops restitched by clock leaf into 21 chains of at most 441, 830 leaves
   final |       0 |      42 |        2 |      0 |     1 |    +0.0% |    0.048 | ...
   [INFO RSZ-0032] Inserted 3826 hold buffers.

The clock-tree trial of run 6 had needed 8,476 hold buffers, about one a
scan link.

Routing
-------

Global routing leaves half of M2 and 40% of M3 free (adjustments 0.5 and
0.4, 0.25 on M4 and 0.15 above) and routed without overflow at +0.6 ps:

.. code-block:: text

   M2              367024        170104           46.35%             0 /  0 /  0
   M3              580922        250460           43.11%             0 /  0 /  0
   M4              583275        148652           25.49%             0 /  0 /  0
   Total          3210591        759113           23.64%             0 /  0 /  0

Detailed routing first ran on 8 threads. Its first pass took 37 minutes and
left 23,920 violations, and the second was a fifth done after 15 minutes, so
that run was stopped. It was run again from the kept global-route database on
14 threads (same figures pass by pass) and stopped after iteration 3, to
leave time for the rest of the pass:

=========  ==========  ==========================
Iteration  Violations  Elapsed on 14 threads (min)
=========  ==========  ==========================
0          23,920      22
1          5,852       35
2          5,236       27
3          1,135       20
=========  ==========  ==========================

Of the 1,135 left, 1,032 lie between x 100 and 140 um and y 0 and 40 um,
the channel between the vertex memory's pin edge and the triangle banks:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     45      0     34      0
   EOL                  0     54      0     36      0     24      0     13
   Metal Spacing        3     36      0     55      0     13      0     12
   Short                0    104      6     49      1     40      1     11
   eolKeepOut           0    249      0    110      0    130      0     59

The router was still converging, so more iterations are the first step of
the next pass, with a wider vertex-memory channel if they do not clear it.

Own checks on the final layout
------------------------------

.. code-block:: text

   scan shift: PASS 21 chains, 9048 flops, longest 441 (limit 500), build/meshlet_binner/7_final.v
   reset x: PASS build/meshlet_binner/7_final.v
   fanout: ok 3196 cull-pipeline registers, worst ...slot_carry$_SDFF_PN0__clone7 with 32 sinks (limit 32)
   fanout: note 25 cull-pipeline registers reach more than 32 loads through buffers, worst u_cull.u_lane.s2_top_msb$_DFF_P_ with 200
   slvt: ok 11825 of 71462 standard cells are SLVT, 16.5% (limit 25.0%)
   ok    core 176.904 x 147.420 um is the frozen outline 176.904 x 147.420 um
   ok    placed utilization 55.7% (from 53.0% to 62.0%)
   floorplan check: passed

Sign-off
--------

``signoff run signoff/meshlet_binner.toml`` ran on the routed database and
its GDS in both modes at SS, TT and FF and ended in about 26 minutes:

.. code-block:: text

   SIGNOFF FAIL meshlet_binner (not signed off): 19 passed; failed: rtl, structure,
   power, electrical, faults, record; open: routing, ir, drc, lvs, slack;
   not applicable: frozen, antenna, rebuilt, levels

==========================  =============================================
Figure                      Run 12 at sign-off
==========================  =============================================
Setup WNS (ps)              +19.1 SS, +106.8 TT, +152.4 FF (func)
Hold WNS (ps)               -4.8 SS, -7.9 TT, -13.2 FF, on 1 to 3 endpoints
Clock latency, skew (ps)    273 at SS, 71
Router violations           1,118
DRC markers beyond stock    2 (V4.S.1-2-3)
LVS                         58 shorts
Static IR (assumed bumps)   6.17% VDD, 12.85% VSS
Power at TT (mW)            52.6 (macros 44.9, clock 2.5, leakage 1.4)
Utilization                 55.7%
==========================  =============================================

Setup is met at every corner and mode. The worst setup path is the payload
input's clock-gate enable (``payload_valid`` to ``u_payload.u_input_gate``),
with 19.1 ps left. The hold misses all start at ``scan_in[0]``, whose chain
begins at a staging flop of the vertex file far from the pin:

.. code-block:: text

   Startpoint: scan_in[0] (input port clocked by clk)
   Endpoint: u_replay.u_vertex_file.staging_q[44]$_DFF_P_
        0.1523 v input external delay
        0.1823 v hold12095/Y (BUFx2_ASAP7_75t_R)
        0.1872 v u_replay.u_vertex_file.staging_q[44]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
        -0.0132   slack (VIOLATED)

The electrical check found 26 pins over the 0.32 ns slew limit at SS (worst
0.3278 ns) and three scan inputs with no port buffer, because the ports had
no loads when the flow buffered the ports. The stitching now adds a buffer.
The structure check wanted reasons for the three zero bits of the survivor
beat and the 49 record bits that no packet type uses; with two ``[[allow]]``
entries it passed when run alone. The power check failed only on a pending
row that no longer applied. Of the six planted faults, ``turned_macro`` was
not caught: the run's copy of the project held ``flow/scan.tcl`` as edited
after the build, so ``make check-floorplan`` placed the design again over the
planted database. No figures are recorded in ``runs/signoff.csv`` yet.

The static drop peaks at the triangle banks. The macros draw 44.9 mW of the
52.6 mW in their own views, and it reaches the bumps through their M5 macro
grids. The bumps are an assumption of about 45 by 50 um a rail.

The comparison of the final netlist with the RTL (``rtl``) fails on 1,629 of
9,305 registers and on the chip enable of six banks, in the binner, payload
writer and replay control. The final netlist is proved equal to the
synthesized one (``equiv``, clones included), and the bench passes on the
final netlist (``gatesim``, 24 items), so the difference lies between the
RTL as the check reads it and the synthesized netlist. Its cause is not found
yet.


.. image:: route_run12.png
   :width: 60%

Not done in this pass: an ECO on the routed database, and detailed routing
to zero violations. The timing figures rest on the SRAMs' typical-only views
and are estimates.
