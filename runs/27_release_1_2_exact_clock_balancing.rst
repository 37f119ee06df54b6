Release 1.2 exact clock balancing
=================================

The balancing of the clock-tree stage chose and guarded its moves on
arrivals that were not the tree's (record Release 1.2 clock and mapping
repairs), and with the driver swap of d2fa194 it had not finished on any
placement. This record traces the rest of the error to its cause, gives the
repairs and lays out the result (runs 37 and 38). The machine kept no build
folder of run 36, so synthesis and placement were made again from commit
52e8b58 in a new build folder (``make place``): 64,991 cells and
12,887.2 um2 from synthesis, and 13,852 um2 (53%) with +5.4 ps of setup at
SS from placement, run 36's figures.

The probes below ran on the tree as built on that placement: the
clock-tree stage's script up to the balancing, written to a database of its
own. Late spread is the spread of register clock arrivals at SS on the
placement estimate, as the stage prints it.

Cause of the stale arrivals
---------------------------

Each probe applied trials as the balancing does (gates of the first pass:
14 tap trials with the driver swap, and 12 tap trials and 6 sizings both
without it and with the reconnection), read the arrivals of every
register below the two changed nets, and compared them with the same
parasitics after ``sta::delays_invalid`` (a full delay calculation) and after
a full ``estimate_parasitics -placement``:

=======================================  =====================  ====================
Trial timing                             Applied, against full  Undone, against full
=======================================  =====================  ====================
Per-net estimate alone, tap trials       0 to 4.7 ps            0 to 5.2 ps
Per-net estimate, driver swap (d2fa194)  12.3 to 29.7 ps        17.2 to 29.9 ps
Per-net estimate, a load reconnected     0.00 ps                0.00 ps
=======================================  =====================  ====================

The sizings, whose every net is estimated again, read 0.00 ps in both
columns. With the per-net estimate alone, the parasitics equal a full estimate's
(a full delay calculation on them reads the full estimate's arrivals to
0.01 ps), so the error lies in the delay calculation. A report of one path
shows it: with ``u_binner.u_descriptors.g_slot[28]``'s gate moved off
``clknet_leaf_23_clk``, the load on ``clkbuf_leaf_23_clk`` fell from 8.74 to
6.44 fF at SS, but its delay stayed 41.14 ps and its slew 22.44 ps until a
full delay calculation gave 39.29 ps and 18.86 ps. OpenSTA times a net's
driver again when a pin joins the net, not when one leaves it, and
``est::estimate_parasitic_net`` sets parasitics without timing the driver.
So the net that a pin left kept its driver's delay for the old load until the
next full estimate, which does time every cell again.

The driver swap of d2fa194 made this worse. Swapping a cell's master drops
the parasitics of every net on the cell, and the balancing estimated only
the net below it: the input net of ``clkbuf_leaf_25_clk``, ``delaynet_15_clk``,
went from 13.691 fF of wire to none, and the registers below it read up to
30 ps early. Each swap also made the estimator search the clock network
again, which had stalled run 36's clock-tree stage.

Commit ac998ef drops the swap. After a pin moves, one load of the net that it
left is disconnected and connected again, which times that net's driver
afresh, and both nets are then estimated. A sized cell has every net on its
pins estimated again. Timed so, every trial and undo of the probes read the
arrivals of a full delay calculation.

The recorded arrivals that the balancing keeps change by change are now
compared with a full estimate after every pass and after the memory moves,
and the stage stops if any register is more than 0.01 ps off. Every pass of
runs 37 and 38 read 0.000 ps. With the reconnection left out (a probe on the
same tree), the check stopped the balancing after its first pass: a register
of ``u_payload`` was recorded 25.65 ps off the full estimate.

Run 37
------

Run 37 is ``make global-route`` on commit ac998ef in that build folder. The
clock-tree stage finished in 1,155 s (run 35: 1,849 s; run 36's was stopped
twice). Its passes left 47.3, 45.7, 45.7 and 45.7 ps of late spread, from
66.1 ps as built, against run 33's 42.5 ps. The hold repair after the tree
inserted 1,212 cells (run 33: 963; run 35: 1,233). Global route: +20.3 ps of
setup at SS, hold met with its margin, 112 more hold cells and 14,253 um2.

Where the spread and the hold cells came from
----------------------------------------------

Late extremes: four ungated leaves of the register tree at +20 to +24 ps
from the target, under the tree's delay chain. A BUFx12f in place of their
BUFx8 brought each to +9 to +12 ps within the guard, but the rule that the
block's spread may not grow (e8957c6) refused it, since the input pin of the
larger buffer slows the other leaves on the net, which shared the extreme, by
a fraction of a picosecond. Early extremes: leaves inside the replay
output and spare branches at -17 to -23 ps.

Hold cells of the stage, by the endpoints that each one's fan-out reaches
within six cells (probe on run 37's clock-tree database): 548 reach only
register data inputs, 355 only scan inputs, 246 the vertex memory, 53 the
triangle banks, and 10 more than one kind. The memory step had left bank 7
at +35.4 ps from the register mean and the vertex memory at -38.5 ps,
against the 60 ps lead that gives the memory inputs their 50 ps hold. Bank 7
had no move because the tap that served it within the guard
(``delaynet_7_clk``, +4.0 ps from its aim) was used by banks 4 and 6 in that
pass, and only the three taps nearest in predicted arrival were tried; a
BUFx12f in place of the vertex memory's BUFx8 brought it 13 ps nearer, and
no size was tried.

Commit 3d62379 mends both:

- A change is kept if every register below the changed nets stays within
  the guard band around the target, or no further out than the furthest of
  them was. No register then moves past the block's extremes or the band,
  and leaves that share an extreme can be brought in one by one. The pass
  that widens the spread is still undone.
- Each memory tries every tap within its reach and every other size of its
  clock buffer, may share a tap with other memories, and the memory passes
  go on until nothing changes.

Probe on the same tree: 41.3, 36.1, 34.1 and 34.1 ps after the four passes,
31.4 ps after the memories, every memory 49 to 73 ps ahead of the register
mean, and 882 hold cells after the tree.

Tried and not kept:

- The straggler threshold at 17.5 ps (half the skew goal) in place of 25 ps,
  with the block-spread rule: 46.8, 45.2 and 45.2 ps after three passes.
- Scan chains ordered inside each leaf from the latest clock to the
  earliest: 1,203 hold cells against 1,212 on the same balanced tree.

Run 38
------

Run 38 is ``make route`` on commit 3d62379 in the same build folder, which
took synthesis and placement as they stood and ran the clock-tree, global-
route and detailed-route stages.

=========================================  ===========  ===========  ===========
Figure                                     Run 33       Run 35       Run 38
=========================================  ===========  ===========  ===========
Late spread at SS, tree as built           89.7 ps      96.8 ps      66.1 ps
Late spread at SS, balanced                42.5 ps      72.8 ps      31.4 ps
Memory clocks from the register mean       not read     not read     -49.3 to -72.7 ps
Hold cells after the tree                  963          1,233        881
Hold cells added at global route           127          93           83
Setup at SS, global route                  +20.4 ps     +20.4 ps     +20.6 ps
Area at global route (um2)                 14,201       14,436       14,220
Clock-tree stage (s)                       812          2,432        1,480
=========================================  ===========  ===========  ===========

The passes left 41.3, 36.1, 34.1 and 34.1 ps, every drift check read
0.000 ps, and global route ended with no overflow. These figures are the
placement and global-route estimates; skew and hold cells are judged on the
final layout.

Detailed routing took 6,835 s and ended with 0 violations (router's
count). The ECO, final, GDS and views stages, sign-off and the own checks
have not run on run 38; its routed database is the start of the next make.

Not run or not read
-------------------

- Scan shift paths between the ungated register tree and the gated
  branches share only the clock port, so the 5% derates of the constraints
  apply to their whole clock paths: a shift path from a gated branch into
  the register tree read -35.1 ps of hold at FF before repair with 49.6 ps
  between the two clock arrivals. How many of the scan-input hold cells
  serve such paths was not counted, and the tree's structure was not
  changed.
- Equivalence, the gate-level bench and the mutants of the new netlist run
  with sign-off on the final layout, which does not exist yet.
