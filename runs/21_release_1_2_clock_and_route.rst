Clock tree 1.2
==============

Run 30 is the first development build of release 1.2 in a build folder of its
own, on the folded RTL (release 1.1 function) from synthesis to global route.
Synthesis, floorplan, power grid and placement ran by ``make place`` on
c6168ec with release 1.0's scripts. The clock-tree and global-route stages
were run again as the balancing and the repair margins changed; the figures
below are those of the last clock-tree stage (c476b65 without its last edit
of the memory taps) and of the global-route stage as committed. Detailed
routing, the ECO stage and sign-off have not run on release 1.2, so no
figure here is a sign-off figure.

Clock tree
----------

The tree builder gives the folded netlist the same structure as release
1.0: 127 clock gates (all ICGx1) on the ungated tree, each gated net with a
tree of its own, 1,143 buffers of which 959 are BUFx12f, and 71 delay
buffers ahead of gates that it judged early. Its error grows with the depth
of the gated tree. Small groups (descriptor slots of 38 registers, payload
beat groups of 32) are clocked up to 30 ps after the mean, because delay
buffers stand in front of their gates, and large ones (occupancy, unpacker
planes, lane stages) up to 25 ps before it. Inside each group the spread is
under 12 ps. ``-balance_levels`` and ``-delay_buffer_derate 0.5`` left the
tree as it was (the same 1,143 buffers and arrivals), and a buffer list
without BUFx12f (BUFx4, BUFx6f, BUFx8) kept 689 BUFx12f from the root
buffers and moved the mean 12 ps later.

The clock-tree stage now balances the built tree without adding a buffer.
Each gate, each leaf buffer of the ungated tree and of each gated tree, and
each register more than 25 ps off the mean is tried on the three nearest
taps (within 20 um) whose arrival lies nearest the wanted one, upstream of a
delay buffer that feeds it, on a larger gate (ICGx2, ICGx3) or with a
smaller or larger buffer below the gate. Every trial is timed on the two
changed nets alone (``est::estimate_parasitic_net``, about 40 ms against
11 s for a full estimate), kept only if the registers on the nets it loads
and unloads stay within 15 ps of the mean or get no worse, and undone
otherwise. The SRAM clock buffers are tapped 60 ps ahead of the mean, for
the macros' 50 ps input hold.

Arrivals at the flop clock pins, placement estimate, midway between early
and late as the clock tree check counts them. The first row is the tree as
built by a probe session on run 30's placement with the same tree command,
the second the stage's database:

=====================================  ==========  =========  ========  ========
Tree (run 30, clock-tree stage)        Mean SS     Skew SS    Skew FF   0.1 to 99.9 % SS
=====================================  ==========  =========  ========  ========
As built, probe session                301.7 ps    73.7 ps    43.8 ps   49.9 ps
Balanced, four passes                  302.4 ps    44.8 ps    29.8 ps   34.8 ps
=====================================  ==========  =========  ========  ========

The passes reached 60.3, 45.8, 43.4 and 43.4 ps of late spread, so the
method stops near 43 ps. The rest is about 100 registers of the lane's
second stage and single registers of the replay issue and descriptor
slots, 20 to 30 ps early, for which no tap within reach lies later without
slowing a neighbour beyond the guard band. The goal of 35 ps at SS on the
final layout is not met by this tree; the final layout has not been built.
Four SRAMs (triangle banks 2, 3, 6 and 7) stayed 20 to 29 ps late, because
their clock buffers stand on the east edge with no earlier tap within
20 um. Two probe sessions on the stage's database followed. With a 30 um
reach, five taps a trial and registers moved from 18 ps off, three more
passes reached 40.9 ps of late spread, after a first pass that widened it to
71.8 ps; the memories, on taps up to 60 um away, then raised it to 51.4 ps,
because their guard watched only the registers on the loaded net itself and
not those below it. With the guard on every register below the loaded
nets, the memory step alone brought all ten SRAM clocks to 49 to 71 ps
ahead of the mean and left the flop spread at 44.0 ps. The stage has not
run again with these settings.

Global route
------------

The stage estimates with the layer resistance and capacitance fitted to
run 29's extraction (``scripts/rc_calibrate.py``), reads the constraints
after the estimate, repairs setup with 20 ps of margin and hold with 5 ps
while keeping the setup margin. The clock-tree stage no longer repairs
hold on placement wires, where run 29 had inserted 1,835 of its 2,538
global-route hold cells.

====================================  ==================  ====================
Global route                          Run 29 (1.0)        Run 30
====================================  ==================  ====================
Setup at SS (stage estimate)          +0.1 ps             +21.2 ps
Hold at FF (stage estimate)           +15.0 ps            +5.0 ps
Hold delay cells                      2,538               731
SLVT share                            13.4%               5.3%
Cell area, less macros and taps       9,603 um2           9,486 um2
Clock buffer area                     285 um2             276 um2
Overflow                              0                   0
====================================  ==================  ====================

Run 29's figures are its stage report's, on the kit's wire values with the
constraints read before the estimate.

The first try of the stage's power recovery read each SLVT cell's worst
output slack once, moved the 9,128 cells with at least 45 ps to LVT, and
ended at -79.5 ps of setup at SS, because the moves on one path add up and
the setup repair after them ran before the parasitics were estimated again
("No setup violations found"). The resizer's own ``repair_timing
-recover_power 100`` had not finished its first pass after 35 minutes. The
stage now asks 70 ps of slack (the 20 ps margin and 50 ps for the other
moves on the path), estimates again and then repairs setup: 7,073 cells
moved, 36 endpoints then missed the margin by up to 14.9 ps, and nine
resized cells (seven of them back to SLVT) brought the worst to +21.2 ps.

Detailed routing of this database (``flow/6_route.tcl``, twelve threads)
was started after the stage and stopped in its second iteration before the
end of the session, since it takes over two hours here. It kept pace with
run 29's route of release 1.0:

==============================  ===========  ===========
Router violations               Run 29       Run 30
==============================  ===========  ===========
Iteration 0, 60% done           8,160        8,044
Iteration 0, end                21,905       22,238
Iteration 1, 60% done           11,871       12,285
==============================  ===========  ===========

Not run
-------

Detailed routing to its end, the ECO stage, the final stage, views and
sign-off of
release 1.2; the clock tree, hold cell, views and LEF checks on a release
1.2 layout.
