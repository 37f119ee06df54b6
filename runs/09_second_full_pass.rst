Second full pass
================

Run 13 rebuilt every stage with ``make signoff SIGNOFF_ARGS=--record`` in a
fresh checkout of commit ab3ec8c with an empty build folder. The ECO stage
(commits 26ffb25, dec9847, then 2116d51), the floorplan check's sizing band
(0517578), the pending list (d9e1d4a) and the configuration (2116d51) were
taken from later commits before they were used, and make was started again
twice from the ECO stage, every earlier stage being up to date. The checkout
ended equal to commit 2116d51. Each change below answers a miss of run 12.

Synthesis and the comparison with the RTL
-----------------------------------------

Run 12's comparison with the RTL (``signoff rtl``) failed on 1,629
registers while the final netlist equalled the synthesized one. The netlist
was the same as one synthesized afresh from the frozen RTL, byte for byte,
so the layout was not older than the RTL. The check lists its points in
``points.txt``. Run on a database of the synthesized netlist alone, it
showed the cause: 104 registers of the RTL had no partner in the netlist,
and every register downstream of them could not be proved.

.. code-block:: text

   only in the RTL: u_cull.select_a0_q[...]        9 bits, and 31 more select bits
   only in the RTL: replay_bank_ce[...]            6 bits
   only in the final netlist: u_cull.u_centre_multiplier.product[0]

Synthesis merged flops of equal content (the select and bank-enable
registers that the RTL replicates for fanout), and a few flops took the
name of an RTL wire that aliases their output. Yosys's ``opt -keepdc`` does
not merge flops whose start value is unknown, which is every flop here, so
the synthesis script now runs the steps of ``synth`` with ``-keepdc`` on
every ``opt``. ``memory -nowiden`` keeps the bit order of the unpacked
array ``stage1_quotient_q``, whose flops were otherwise named bit first.

===============================================  ==========  ==============  ==========
Synthesis script (rtl check on the netlist)      Differ      RTL unpaired    Flops
===============================================  ==========  ==============  ==========
Run 12 script                                    1,537       104             9,048
Only register outputs keep public names          3,649       247             9,048
``opt -keepdc``                                  18          0               9,313
``opt -keepdc`` and ``memory -nowiden``          0 (pass)    0               9,313
===============================================  ==========  ==============  ==========

The second row was committed and withdrawn before the run. With the last
script the check passes on every item, and 111 of its 28,975 compare points
rest on 20,000 random cycles rather than a proof. The netlist has 285 more
flops and 66,941 cells (66,042 before), so the frozen core is now sized at
53.6% instead of 53.1%. The floorplan check allows 52.5% to 54.0% since then,
and a database whose sizing area was set to 54.8% fails it:

.. code-block:: text

   FAIL  core sized at 54.8% with scan flops, taps and macros (target 53.0%, from 52.5% to 54.0%)
   floorplan check: 1 failed

Hold repair with delay cells
----------------------------

Of run 12's 1,135 router violations, 1,032 lay in one spot of the channel
east of the vertex memory. There, in 9 x 13 um, the global-route database
held 978 cells at 87% utilization with 25 signal pins per um2, against
about 12 in the register-file area. 500 of the cells were BUFx2 hold
buffers, in chains to the vertex memory's write-data pins (668 hold buffers
on its 264 inputs). Hold repair may now use the HB delay cells, which the
dont-use list bars elsewhere:

==============================  ==================  ==================
Same spot at global route       Run 12              Run 13
==============================  ==================  ==================
Cells                           978                 618
Utilization                     87%                 67%
Signal pins per um2             25                  19
Hold cells in the design        3,826 BUFx2         1,644 HB4xp67
==============================  ==================  ==================

Power grid
----------

Run 12 dropped 12.85% on VSS. A solve of our own on run 12's final layout,
with sign-off's layer resistances and instance powers, gave the same 90.0 mV,
and then these figures for other grids and bump models:

===============================================  ===========  ===========
M8 and M9 straps, bump model                     VSS drop     VDD drop
===============================================  ===========  ===========
1.6 um at 21.6 um, one 1.6 um source a bump      12.85%
1.6 um at 21.6 um, 16 um pads                    4.42%
2.0 um at 10.8 um, 16 um pads                    2.71%        1.35%
2.0 um at 7.2 um, 16 um pads                     1.42%
===============================================  ===========  ===========

The drop peaked at the bank array of the south-east, which draws most of the
block's current and lies between the VSS bump rows. The grid now has 2.0 um
straps (the deck's widest) on a 7.2 um pitch on M8 and M9, and sign-off
feeds each assumed bump as a 16 um pad on the straps of its net.

Placement and clock tree
------------------------

Placement met setup at SS with 5.8 ps to spare (run 12: 12.9 ps) at 54%
utilization. With the RTL's replicas kept, the cloning stage found only two
cull-pipeline registers over 32 sinks and added seven clones. After the tree,
the chains were stitched again by leaf (21 chains of at most 456 flops,
846 leaves), and hold repair placed 1,644 HB4xp67 cells:

.. code-block:: text

   [INFO RSZ-0046] Found 1411 endpoints with hold violations.
   final |       0 |      40 |            0 |    +1.2% |  10.011 |   0.000 | u_cull.radius_term_y_q[24]$_DFF_P_/SI
   slow setup worst slack 0.9 ps, total negative 0.0 ps
   fast hold worst slack 9.1 ps, total negative 0.0 ps

The resizer's summary counts insertion points (40), not cells. Global route
finished without overflow at 0.0 ps of setup slack at SS and 10.0 ps of hold
slack at FF, with M2 at 47% and M3 at 43%.

Routing
-------

Detailed routing on 12 threads ended clean after seven passes, in 112
minutes:

=========  ==========  ==============  ==============
Iteration  Violations  Run 12          Elapsed (min)
=========  ==========  ==============  ==============
0          22,159      23,920          27
1          3,954       5,852           39
2          3,222       5,236           23
3          97          1,135           15
4          3           stopped         2
5          3                           0.1
6          0                           0.1
=========  ==========  ==============  ==============

ECO stage
---------

The ECO stage read the routed database's extracted parasitics at both
corners, with the constraints read after them as sign-off does, and found
setup met (+20.5 ps at SS) and no slew over the limit, but hold short on
input-port and scan-link paths:

.. code-block:: text

   slow setup worst slack 20.5 ps, hold worst slack -10.8 ps
   fast setup worst slack 167.2 ps, hold worst slack -5.7 ps
   u_binner.u_descriptors.g_slot[20].id_q[18]$_DFF_P_/SI   310.73  299.89  -10.84 (VIOLATED)   SS
   u_replay.pop_q$_SDFF_PN0_/D                             204.52  198.77   -5.75 (VIOLATED)   FF

Its repair added 71 HB4xp67 cells on 142 nets, which met hold before routing.
After the incremental global route, though, the router took every net again
over the existing wiring and counted 815,514 violations at 30% of its first
pass, so that attempt was stopped and the stage was cut back to measuring
(commit 26ffb25 is the attempt, dec9847 the measuring stage). The hold misses
stay on the pending list. A repair
that routes only the changed nets, with the other nets held as they are, is
still to be written.

First sign-off attempt
----------------------

The first sign-off run on this layout was stopped once its drc and lvs
results were in. The ECO stage had written its database after
``extract_parasitics``, which drops the router's patches, so 9 shapes of the
database were missing from the GDS and the deck found markers that stock
blocks do not have:

.. code-block:: text

   fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS
   fail rule/V1.M2.EN.2: 18311 of 'enclosure of V1 by M2 on one side : 5nm'
   fail rule/M3.S.6: 1125 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   fail rule/M2.S.6: 208 of 'Min. corner-to-corner spacing between two M2 : 20nm'

The DEF of that final database held 10,401 wire points with a zero
extension against 29,298 in the routed database. The stage now writes its
database first (commit 2116d51), and the final DEF holds 29,298 again. The
same run found the structure check's allow entry for ``survivor_data[31:29]``
unmatched: synthesis now keeps flops whose input is constant, so those bits
come from flops and are no longer constant outputs. The entry was removed.
The run below repeats every check on the corrected layout.

Sign-off
--------

``signoff run signoff/meshlet_binner.toml --record`` ran on the final
database and GDS in both modes at SS, TT and FF in 18 minutes:

.. code-block:: text

   SIGNOFF OPEN meshlet_binner (not signed off): 28 passed; open: slack;
   not applicable: frozen, antenna, rebuilt, levels, record

==========================  ==========================  ==========================
Figure                      Run 12                      Run 13
==========================  ==========================  ==========================
Setup WNS (ps)              +19.1 SS, +152.4 FF         +20.5 SS, +123.9 TT, +167.2 FF
Hold WNS (ps)               -4.8 SS, -7.9 TT, -13.2 FF  -10.8 SS, -4.8 TT, -5.7 FF
Hold endpoints missed       3                           2 at SS, 9 at FF of 19,194
Router violations           1,118                       0
DRC, LVS                    2 markers, 58 shorts        0 markers, 0 shorts
Static IR, VSS              12.85% (90.0 mV)            1.42% (9.96 mV)
Power at TT (mW)            52.6                        52.7 (macros 44.9)
Clock latency, skew (ps)    273, 71                     269, 93
RTL comparison              1,629 registers differ      passes
Faults caught               5 of 6                      6 of 6
Utilization                 55.7%                       55.9%
==========================  ==========================  ==========================

Only hold is open, on input-port and scan-link paths that the flow's hold
repair, timed on global-route parasitics, saw with more than 10 ps to spare:

.. code-block:: text

   fail hold/func/SS: -0.010849 ns, scan_in[5] to u_binner.u_descriptors.g_slot[20].id_q[18]$_DFF_P_/SI; 2 of 19194 endpoints miss
   fail hold/func/FF: -0.005691 ns, replay_ready to u_replay.pop_q$_SDFF_PN0_/D; 9 of 19194 endpoints miss

        0.2469 v input external delay
        0.2477 v scan_in[5] (in)
        0.2845 v scan_in_buffer_5/Y (BUFx2_ASAP7_75t_L)
        0.2999 v u_binner.u_descriptors.g_slot[20].id_q[18]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
       -0.0108   slack (VIOLATED)

The drc check ran its deck on 54 of the die's 270 windows, as it draws
them, and LVS on ASAP7 traces metal and vias to the cells' pins with no
device extraction. Static IR on VDD was 0.80% (5.62 mV).

The worst setup path runs from the near-select register through the radius
multiplier's first-row selects (``u_cull.near_select_q`` to
``u_cull.u_radius_multiplier.s1_rows[8]``), with 20.5 ps left at SS. The
recorded figures are in runs/signoff.csv.

Own checks
----------

.. code-block:: text

   scan shift: PASS 21 chains, 9320 flops, longest 456 (limit 500), build/meshlet_binner/7_final.v
   reset x: PASS build/meshlet_binner/7_final.v
   fanout: ok 3436 cull-pipeline registers, worst u_cull.u_far_reciprocal.request$_SDFF_PN0_ with 26 sinks (limit 32)
   fanout: note 38 cull-pipeline registers reach more than 32 loads through buffers, worst u_cull.u_far_reciprocal.request$_SDFF_PN0_ with 186
   slvt: ok 9538 of 69917 standard cells are SLVT, 13.6% (limit 25.0%)

The floorplan check on the final database failed in this run:

.. code-block:: text

   FAIL  268 of 9320 flops on 21 chains
   FAIL  every chain ends at its scan_out 0 10 11 12 13 14

Its chain trace followed only BUF cells between a flop and the next scan
input, and stopped at the HB4xp67 cells that hold repair now puts on scan
links. With the trace taught those cells (the commit that carries this
record), the same database passes: 9,320 of 9,320 flops on 21 chains, the
longest 456, every chain ending at its ``scan_out``. So ``make signoff`` ended
with status 1 in this run, on the check's own fault.

``make signoff`` was then run on commit 4624008, which carries the fixed
trace, with the build of run 13 in place. Every stage was up to date, the
sign-off run gave ``SIGNOFF OPEN`` with 29 checks passed (the record check
among them, every figure within 2% of runs/signoff.csv) and slack open, the
floorplan check and the other own checks passed, and make ended with status
0.

Not done in this pass
---------------------

The ECO stage measures and repairs nothing, so the 11 hold misses stay
open. Synthesis now keeps 201 flops whose input is tied constant (bank
write-data bits 31 to 25, survivor bits 31 to 29 and others), because
``-keepdc`` also stops ``opt_dff`` from removing them. 38 cull registers still
reach more than 32 loads through repair buffers, since fanout is counted on
each register's own net. The timing figures rest on the SRAMs' typical-only
views and are estimates.

.. image:: route_run13.png
   :width: 60%
