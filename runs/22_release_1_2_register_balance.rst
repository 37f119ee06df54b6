Clock tree 1.2, registers
=========================

Run 30 (record Clock tree 1.2) is carried here from global route to the end,
and its routed layout is the first release 1.2 layout that has been
extracted. Run 31 is the clock-tree and global-route stages of the next
balancing on run 30's placement. Probe sessions on run 30's clock-tree
database judged each step of the balancing before it went into the stage.
None of the figures here is a release figure: run 30 is a development build
whose last clock-tree and global-route stages were run by hand (record Clock
tree 1.2), and its later stages were run by their commands in a copy of its
build folder, with the ECO stage of 0d71954.

Run 30, detailed route and extraction
-------------------------------------

Detailed routing of run 30's global-route database (twelve threads) ended
clean after six iterations in 2 h 28 min, against run 29's eight:

==============================  ===========  ===========
Router                          Run 29       Run 30
==============================  ===========  ===========
Violations after iteration 0    21,905       22,238
Violations after iteration 1    4,063        4,282
Violations after iteration 3    190          157
Iterations to 0                 8            6
Wire length                     430,672 um   432,230 um
Vias                            728,525      723,164
==============================  ===========  ===========

On the extraction of the routed layout (the ECO stage's first session),
setup at SS was +2.7 ps where the global-route estimate had read +21.2 ps,
so detailed routing took 18.5 ps of the stage's 20 ps margin. Hold missed
by 12.8 ps at SS and 12.3 ps at FF on 7 and 8 endpoints.

The clock tree on the extraction
--------------------------------

The arrivals at the 9,266 register clock pins on run 30's extraction,
midway between early and late at SS as the clock tree check counts them,
against the placement estimate that the clock-tree stage balanced:

=====================================  ==========  =========  ========
Run 30 tree                            Mean SS     Skew SS    Skew FF
=====================================  ==========  =========  ========
Placement estimate (clock-tree stage)  302.4 ps    44.8 ps    29.9 ps
Extraction of the routed layout        294.6 ps    51.6 ps    35.1 ps
=====================================  ==========  =========  ========

The extraction moved each register by -7.8 ps on average, with a standard
deviation of 3.8 ps, and whole gated branches by up to 10.2 ps from that
mean; inside a leaf the registers moved together. Run 29's tree shows the
same (mean -14.9 ps, deviation 3.7 ps, gated branches up to 9.6 ps, skew
59.0 ps on the estimate and 65.8 ps extracted). Two other estimates were
compared with run 29's extraction on the same tree. The global-route
estimate with the layer values of ``flow/meshlet_binner/layer_rc.tcl`` read
the clock 26.3 ps late on average, with a deviation of 3.2 ps and gated
branches up to 13.0 ps off. The placement estimate with the capacitance of
the 256 clock nets that carry the tree's double-spacing rule scaled by 0.8
and 0.6 brought the estimate's mean 10.4 and 20.9 ps earlier (4.5 ps above
and 6.0 ps below the extraction) and left the deviation at 3.8 and 4.0 ps,
so the branch errors do not come from those nets. The
estimate's branch errors therefore add some 5 to 10 ps to the spread that
the clock-tree stage leaves.

Register moves in the ECO stage
-------------------------------

A first ECO stage on run 30's routed layout (d752134) moved each register
more than 13 ps off the extracted mean to the leaf net of its own domain
within 20 um whose nearest register the extraction clocked nearest the
mean: 250 of the 669 registers beyond the band had such a net. Each move
shifts the capture clock of every path into that register, by up to 20 ps,
after global route had repaired hold on the old clocks. The hold repair
then found 420 endpoints below its margin, and the incremental global route
of the changed nets stopped with GRT-0232 (congestion too high). The stage
no longer moves registers (0d71954); its report gives the extracted spread
before and after. A variant that also moved gates and tree buffers as units
was tried in a probe session only: it found 10 units to move and left 357
registers beyond 13 ps.

Register moves in the clock-tree stage
--------------------------------------

After the gate passes, each register more than the band off the mean is
tried on the five leaf nets of its own domain within 30 um whose nearest
register arrives nearest the mean, each trial timed on the two changed nets,
in bands of 16, 15, 14, 14 and 13 ps. A leaf net loads registers alone, so a
move slows nothing below it. Probe sessions on run 30's clock-tree
database, late arrivals at SS as the stage counts them (mean 317.5 ps):

===========================================================  =============
Probe on run 30's tree                                       Late spread
===========================================================  =============
Clock-tree stage's database                                  47.0 ps
Register bands                                               31.5 ps
Memories (guard on registers below buffers), then bands      34.3 ps
Memories (guard on registers below buffers and gates), bands 31.8 ps
Bands judged by a full estimate's arrivals, two moves a net  37.5 ps
Leaves sized by register count, memories, bands (full est.)  60.5 ps
===========================================================  =============

The second row, midway between early and late as the check counts it, is
30.1 ps at SS and 23.2 ps at FF (mean 303.1 ps at SS). Trials timed on the
changed nets read up to 9 ps off a full estimate (in a probe, a net's new
estimate changed its wire capacitance but not the arrival at its loads until
a connection changed), so each band ends with a full estimate. The memory step's guard
had watched only registers reached through buffers; a memory tap on a net
of the gate tree then made whole gated branches up to 19 ps late. It now
watches every register below the loaded net, through gates too, and every
guard judges the early and the late side apart, so that a register already
early no longer allows a late one. A gate pass that widens the spread is
undone and ends the passes (run 31: 49.5, 48.2, 45.9, then 49.6 ps).

Sizing each leaf buffer by its register count (BUFx4 up to 8 registers,
BUFx6f up to 16, BUFx8 above; 692 BUFx12f leaves) would save about 97 um2 of
cell area and some clock power, but on run 30's tree it left registers 33 ps
late that no register move reaches, and in a clock-tree stage with it on run
30's placement (in a build folder of its own, not run 31's) the gate passes
reached 45.6 ps and the bands then widened the spread to 58.5 ps. The stage
keeps the tree builder's sizes.

Area and power
--------------

A probe at global route took 922 cells with at least 70 ps of setup slack one
drive size down: it saved 28.2 um2 and took setup at SS from +19.5 to
-20.0 ps, because a cell's slack says nothing of the paths through the cells
that drive it. It is not in the flow. Most logic is at its smallest drive
already (the XOR2 and XNOR2 cells are the x2 size, which is smaller than x1);
the clock tree's BUFx12f leaves (925 cells, 243 um2) are the largest part
that could shrink.

Run 29's sign-off power of 52.79 mW at TT on the workload is 44.85 mW in the
ten SRAMs, 2.63 mW in the clock network, 2.35 mW in registers and 2.97 mW in
other logic (sign-off report). The instance table gives the 2,521 hold cells
0.03 mW together, so fewer hold cells alone do not reach the 52.5 mW goal.

Run 30, ECO stage
-----------------

``make clock-tree``'s script, run on the routed database with the ECO
stage's extraction of it (the clock tree is not changed after detailed
route), gives the check's own figures for run 30:

==========================  ==================  ==========  ==================
Run 30, routed layout       Mean (goal)         Skew        SRAM clock pins
==========================  ==================  ==========  ==================
SS                          286.4 ps (281.5)    49.7 ps     231.6 to 309.0 ps
FF                          173.5 ps (167.8)    36.5 ps     140.6 to 189.5 ps
==========================  ==================  ==========  ==================

Both means lie within the 10 ps band; the skew at SS misses the 35 ps goal.

The ECO stage without register moves (0d71954) sized two cells to another
threshold voltage, which brought setup at SS to +12.7 ps in its view, and
repaired hold with its 10 ps margin by 384 HB4xp67 cells, so the layout
holds 731 + 384 = 1,115 hold delay cells, above the goal of 1,000, and
9,486 + 39.2 = 9,525 um2 of cells, above the goal of 9,500 um2. It then
routed 772 nets again (first route 29 min). Its marker check of that route
had run for over 35 minutes, against about 10 minutes for run 29's 76 nets,
when the session ended; the final stage, views, sign-off and power of run 30
did not run.

Probe sessions repeated the stage's setup sizing and hold repair on the same
extraction with other hold margins: no margin added 8 delay cells, 5 ps added
54, against the stage's 384 at 10 ps, so most of those cells serve paths
between +5 and +10 ps of hold slack at FF. A delay cell's new wires only
slow the path that it repairs, so the stage's margin now is 5 ps (about 785
hold cells and 9,491 um2 on run 30's layout); it has not run on a layout
yet.

Run 31
------

Run 31 ran the clock-tree and global-route stages of 0d71954 on run 30's
placement (four threads; 45 min and 13 min beside other runs). The gate
passes reached 49.5, 48.2 and 45.9 ps of late spread, and the fourth pass
(49.6 ps) was undone; the memories then took taps 32 to 59 ps ahead of the
mean, and the register bands ended at 39.4 ps (37.0, 38.7, 44.1, 37.0 and
39.4 ps after each band, since trials timed on the changed nets misjudge
some moves). Placement estimate, midway between early and late:

=====================================  ==========  =========  ========  ================
Clock-tree stage                       Mean SS     Skew SS    Skew FF   0.1 to 99.9 % SS
=====================================  ==========  =========  ========  ================
Run 30                                 302.4 ps    44.8 ps    29.9 ps   34.8 ps
Run 31                                 303.4 ps    41.0 ps    23.9 ps   39.9 ps
=====================================  ==========  =========  ========  ================

====================================  ==================  ====================
Global route                          Run 30              Run 31
====================================  ==================  ====================
Setup at SS (stage estimate)          +21.2 ps            +20.2 ps
Hold at FF (stage estimate)           +5.0 ps             +5.0 ps
Hold delay cells                      731                 783
Cell area, less macros and taps       9,486 um2           9,490 um2
SLVT cells moved to LVT               7,073               7,292
====================================  ==================  ====================

Run 31 has not been routed. If its extraction adds to the estimate's spread
as much as run 30's did (6.8 ps), its final layout reads about 48 ps, above
the 35 ps goal.

Not run
-------

The end of run 30's ECO stage and its final stage, views, views check,
LEF check and sign-off; run 31's detailed route and later stages; the
release run of release 1.2.
