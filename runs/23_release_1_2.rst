Release run 1.2
===============

Run 32 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
7cef5ea with an empty build folder, laid out with the project's locked files
beside it so that the lock check compared them. It started on 27 December
2026 at 21:14 UTC and ran through without a stop or a change to the
checkout. Beside it ran one CI check on a fresh clone of the same commit
(19 min, passed) and probe timing sessions of two or three threads, which
read the run's databases and wrote only into folders of their own.
``signoff run --release`` was not run on the build folder, since the
sign-off run had already failed. It is the first layout of release 1.2
carried from the RTL to sign-off in one make, and it ended ``SIGNOFF
FAIL`` after 18,846 s (5 h 14 min), so release 1.2 is not signed off and
release 1.1 stays the release for hand-off.

Its clock-tree and global-route stages repeat run 31's (record Clock tree
1.2, registers): the 593 balancing lines of the clock-tree stage's log equal
run 31's (gate passes 49.5, 48.2, 45.9 ps of late spread, the fourth
undone, register bands ending at 39.4 ps), and global route ended at the
same +20.2 ps setup estimate, 783 hold cells and 9,490 um2.

Stage times
-----------

=====================  ==========  ==========
Stage                  Run 32 (s)  Run 29 (s)
=====================  ==========  ==========
Synthesis              159         183
Floorplan              22          25
Power grid             113         91
Placement              603         547
Clock tree             2,390       199
Global route           541         664
Detailed route         7,610       7,862
ECO                    5,165       3,161
Final                  145         194
GDS                    71          93
Views                  333         472
=====================  ==========  ==========

The clock-tree stage's balancing takes most of its 40 minutes. The
router's passes, on twelve threads, with a peak of 28.5 GB:

=======  ============  ===========  ============
Pass     Violations    Time (min)   Run 29
=======  ============  ===========  ============
0        21,806        27.9         21,905
1        4,010         34.1         4,063
2        3,496         29.9         3,490
3        131           20.2         190
4        0             10.3         5
=======  ============  ===========  ============

ECO stage
---------

.. code-block:: text

                                        before      after
   slow setup worst slack ps               8.5       13.9
   slow hold worst slack ps              -16.7       13.7
   slow hold failing endpoints               7          0
   fast setup worst slack ps             165.3      165.4
   fast hold worst slack ps              -13.2       -1.8
   fast hold failing endpoints              15          1
   slow setup failing endpoints              0          0
   slow max slew violations                  0          0
   register clock spread ps (SS late)       58.6       58.6
   cells added 50 (HB4xp67_ASAP7_75t_R 50), resized 2
   nets routed again 114, route attempts 3
   routing violations 0
   design-rule markers between a routed net and another net after the last route 0, on a routed net alone 0
   neighbours routed again for markers 9

The 5 ps hold margin took 50 delay cells (run 30's probe: 54), so the layout
holds 833 hold delay cells. Setup sizing swapped two cells' threshold
voltage and took setup at SS from +8.5 to +13.7 ps in the repair's view
(+13.9 ps on the extraction after the route). The three routes took
the 105 nets of the repair, then 7 and 2 neighbours of corner-spacing
markers, and ended with no marker.

One hold endpoint was left: ``u_replay.pop_q`` at FF, on the path from the
input ``replay_ready`` through its input buffer and one AND3, read -2.1 ps
on the routed layout's extraction before the repair and -1.8 ps after it,
with nothing changed on its path. A probe session repeated the stage's
setup sizing and hold repair on the same extraction (the same 50 cells):
in the repair's view the net of ``replay_ready`` carried 10.3 fF against
5.1 fF extracted, and the path read +5.9 ps, so the repair, which estimates
again the nets that it works on, took it for met. With the extraction read
again after the repair, the path read -2.1 ps and ``spare_valid_q`` on the
same input +1.8 ps, both below the 5 ps margin; a second ``repair_timing
-hold`` then found both, inserted nothing and reported them met again.
Sign-off read the path at -0.8 ps.

The ECO stage now reads the extraction again after the repair and puts an
HB1xp67 delay cell in front of each endpoint still below the margin at
either corner, while its setup slack exceeds the setup margin by 100 ps,
up to three cells an endpoint (``flow/meshlet_binner/hold_leftovers.tcl``).
In the same probe it added one cell each: ``pop_q`` -2.1 to +17.4 ps and
``spare_valid_q`` +1.8 to +13.4 ps on the extraction (new nets estimated),
setup at ``pop_q`` +182 ps. No layout has run with it yet.

The clock tree on the extraction
--------------------------------

Probe sessions dumped the clock arrival at every register clock pin on the
clock-tree stage's placement estimate and on the extraction of the routed
layout (midway between early and late at SS, as the clock check counts
them):

=====================================  ==========  =========  ========
Run 32 tree                            Mean SS     Skew SS    Skew FF
=====================================  ==========  =========  ========
Placement estimate (clock-tree stage)  303.4 ps    41.0 ps    23.9 ps
Extraction of the routed layout        291.6 ps    55.8 ps    31.1 ps
Run 30, extraction (for comparison)    294.6 ps    51.6 ps    35.1 ps
=====================================  ==========  =========  ========

The extraction moved each register by -11.8 ps on average with a standard
deviation of 3.95 ps (run 30: -7.8 and 3.8 ps), and whole leaves together:
the deviation of a leaf's mean is 3.8 ps, against 0.5 ps inside a leaf
(840 leaves). The earliest registers are the 64 bits of ``u_replay.beat``
behind ``u_replay.u_mask_gate`` (297 ps on the estimate, 274 ps
extracted, 11 ps earlier than the mean shift), and the latest the slot 31
descriptor registers behind ``g_slot[31].u_slot_gate`` (334 and 331 ps, 9 ps
later). The register bands brought the estimate's spread from 45.9 to 39.4
ps, but the extraction's spread is 4.2 ps wider than run 30's, whose tree
had no bands: moves judged on an estimate whose errors are a leaf's as a
whole do not narrow the extracted spread.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: meshlet_binner (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  bench        15 of 15 items passed, 95 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  macros       11 of 11 items passed, 117 s
   PASS  crossings    2 of 2 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 172 s
   PASS  electrical   13 of 13 items passed, 209 s
   PASS  parasitics   3 of 3 items passed, 210 s
   FAIL  slack        34 of 36 items passed, 215 s
           fail hold/func/FF: -0.00076 ns (at least 0), replay_ready to u_replay.pop_q$_SDFF_PN0_/D; 1 of 19245 endpoints miss, by 0.00076 ns in all
           fail hold/shift/FF: -0.00076 ns (at least 0), replay_ready to u_replay.pop_q$_SDFF_PN0_/D; 1 of 19235 endpoints miss, by 0.00076 ns in all
   PASS  corners      11 of 11 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 390 s
   PASS  lvs          7 of 7 items passed, 411 s
   PASS  gatesim      24 of 24 items passed, 517 s
   PASS  power        3 of 3 items passed, 650 s
   PASS  rtl          6 of 6 items passed, 677 s
   PASS  exceptions   3 of 3 items passed, 846 s
   PASS  constrained  19 of 19 items passed, 847 s
   FAIL  clocks       8 of 10 items passed, 847 s
           fail slew/func/TT: 62.075 ps (at most 60), u_cull.u_lane.g_pair[2].g_row[1].g_bit[33].g_held.bit_q$_DFF_P_/CLK; 19 of 9266 pins over
           fail slew/shift/TT: 62.075 ps (at most 60), u_cull.u_lane.g_pair[2].g_row[1].g_bit[33].g_held.bit_q$_DFF_P_/CLK; 19 of 9266 pins over
   PASS  sdc          20 of 20 items passed, 849 s
   PASS  drc          3 of 3 items passed, 905 s
   PASS  ir           2 of 2 items passed, 910 s
   PASS  routing      6 of 6 items passed, 921 s
   PASS  mutants      2 of 2 items passed, 930 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        7 of 8 items passed, 0 s
           fail power_mw: 52.715 (at most 52.5)
   ERROR faults       8 of 9 items passed, 169 s
           error late_clock_pin: the command fails without the fault: make[1]: *** [scripts/checks.mk:29: clock-tree] Error 1
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL meshlet_binner (not signed off): 25 passed; failed: slack, clocks, goals, faults; not applicable: frozen, antenna, rebuilt, levels, record

The excerpt leaves out the notes, which are run 29's but for the DRC
windows' marker count (51,084 markers in 15 rules that stock blocks break
too, not judged). The lock check compared the project with the locked
files and passed. Sign-off's own figures: setup +13.9 ps at SS, +120.6 ps
at TT and +166.7 ps at FF; hold +13.7 ps at SS, +7.2 ps at TT and -0.8 ps
at FF (both modes alike); 67,647 placed cells; 9,495.1 um2 of standard
cells; 434,758 um of wire; static IR drop 1.42% (9.95 mV); clock latency
284.3 ps, clock skew 54.1 ps and port skew 16.0 ps (run 29: 281.5, 67.2 and
28.5 ps). Power at TT on the workload is 52.715 mW: 44.85 mW in the SRAMs,
2.63 mW in the clock network, 2.34 mW in registers and 2.90 mW in other
logic (run 29: 44.85, 2.63, 2.35, 2.97 mW). The record check wrote the 20
figures to runs/signoff.csv.

The clock slew misses 19 register clock pins, up to 62.1 ps at TT (the
check names the worst pin only). That pin,
``u_cull.u_lane.g_pair[2].g_row[1].g_bit[33].g_held.bit_q``, hangs on
``clkbuf_leaf_9`` of ``u_cull.u_lane.g_stage_gate[1]``, which drives 36
registers in the final layout and which a gate and buffer pass of the
clock-tree stage sized down to BUFx4 because its registers were 7.6 ps
early (one of 45 resizes to BUFx4 in the stage's log). The passes and the register
bands judge arrival alone, not the slew that a sized or loaded leaf then
has. A probe session on the final layout and its extraction read the clock
slew at every register clock pin at SS: the leaf's 36 registers have the 36
highest (84.1 to 85.8 ps), ahead of two leaves of ``u_binner.occupancy_clk``
(81.4 ps and below), so the 19 pins over the limit at TT are most likely all
on that leaf; TT itself, which sign-off judges, was not read. The fault ``late_clock_pin`` plants a late clock pin
for ``make clock-tree``, whose clean run must pass; it fails on the
layout's skew, so the fault could not be judged.

Own checks
----------

make then ran the own checks on the final layout (``signoff: status 1``):

.. code-block:: text

   floorplan check: passed
   scan shift: PASS 21 chains, 9266 flops, longest 452 (limit 500), build/meshlet_binner/7_final.v
   reset x: PASS build/meshlet_binner/7_final.v
   fanout: ok 3409 cull-pipeline registers, worst u_cull.u_lane.g_array[0].u_rows.digit_negative[0]$_DFF_P_ with 32 sinks through repeaters (limit 32)
   slvt: ok 3378 of 67647 standard cells are SLVT, 5.0% (limit 25.0%)
   clock tree: SS 9266 flop clock pins, mean 284.3 ps (target 281.5 +- 10.0), skew 54.1 ps (254.9 to 309.1)
   clock tree: SS 10 SRAM clock pins, 227.9 to 259.7 ps
   clock tree: SS 127 clock gate pins, 151.6 to 273.3 ps
   clock tree: FAIL, skew at SS 54.1 ps is above 35.0 ps
   clock tree: FF 9266 flop clock pins, mean 170.3 ps (target 167.8 +- 10.0), skew 32.3 ps (155.1 to 187.4)
   clock tree: FF 10 SRAM clock pins, 136.4 to 153.5 ps
   clock tree: FF PASS
   hold cells: PASS 833 hold cells in build/meshlet_binner/7_final.odb (limit 1000)
   views compare: every port within 1.0 ps optimistic and 10.0 ps pessimistic of flat timing
   gds check: top cell, outline and 10 macros in place
   views check: PASS
   lef check: PASS, outline, 571 pins and 618 pin shapes of build/meshlet_binner/views/meshlet_binner.lef equal flow/meshlet_binner/lef_table.txt

The timing models read every port group within 0.1 ps of flat timing under
the derates, at SS and FF. The final layout is runs/route_run32.png.

Against the targets
-------------------

==========================================  ==================  ==================  ==================
Target                                      Goal                Run 32              Run 29
==========================================  ==================  ==================  ==================
Clock skew at flop clock pins, func, SS     at most 35 ps       54.1 ps, missed     67.2 ps
Mean insertion delay, SS / FF               281.5 / 167.8 ps    284.3 / 170.3 ps    281.5 / 167.8 ps
                                            +- 10 ps            met
Hold delay cells                            at most 1,000       833, met            about 2,300
Setup at SS, both modes                     at least +10 ps     +13.9 ps, met       +4.7 / +5.6 ps
Hold at FF                                  met                 -0.8 ps, missed     +10.4 / +10.3 ps
Standard-cell area                          at most 9,500 um2   9,495.1 um2, met    9,604 / 9,639 um2
Power at TT, workload                       at most 52.5 mW     52.715 mW, missed   52.79 / 52.8 mW
Timing models under derates                 1 ps opt., 10 pess  0.1 ps, met         up to 27 ps opt.
LEF outline and pin shapes                  release 1.0's       equal, met          equal
Limits and own checks of release 1.0        unchanged           clock slew missed   met
==========================================  ==================  ==================  ==================

Clock skew has now missed after three approaches (gate and buffer
balancing in run 30, 49.7 ps on its routed layout; register moves at the
clock-tree stage in run 32, 54.1 ps; register moves on the extraction in
the ECO stage, dropped after 420 hold endpoints), and stays pending with run
30's routed figure as the best and run 32's as the final layout's. The
cause is the placement estimate's error by whole leaf, which no move judged
on it removes. Power misses by 0.215 mW with 85% of it in the SRAMs. Hold
at FF and the clock slew are first misses, each with its cause above;
signoff/pending gives each failed item its reason.
