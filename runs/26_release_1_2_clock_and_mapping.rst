Release 1.2 clock and mapping repairs
=====================================

Run 35 fell back past run 34 on four figures: 13,055 um2 from synthesis
against run 33's 12,864 um2, 72.8 ps of late clock spread after the
clock-tree stage's passes against 42.5 ps, 1,430 hold cells against 1,138,
and with them the area and power goals. This record traces the synthesis
growth and the clock spread to their causes, gives the repairs and starts
run 36 on them. The machine of the previous runs was replaced, so run 35's
stages up to the clock tree were made again from commit bc4d9cb in a build
folder of their own (``make cts``), and run 33's from commit be432f4 in
another. Both reproduced their records' figures: 13,055.1 and 12,863.6 um2
from synthesis, and the trees as built and balanced to the same arrivals
(96.8 to 72.8 ps and 89.7 to 42.5 ps of late spread at SS).

Mapping target
--------------

Flat synthesis of the two RTLs gives nearly the same netlist up to ABC. The
growth appears inside ABC's mapping:

=====================================  ============  ============
Point in synthesis                     be432f4       bc4d9cb
=====================================  ============  ============
Coarse cells, after ``share``          25,162        25,165
Generic cells, before ABC              98,588        98,612
Cells after ABC                        64,884        66,867
Area after ABC (um2)                   12,863.6      13,055.1
=====================================  ============  ============

Of the three parts of commit 2db81b2, the named held entries alone (an RTL
whose generic netlist equals be432f4's cell for cell and differs only in
numbering) gave 67,058 cells and 13,066.8 um2, and the ports with the
admission term alone 65,817 cells and 12,945.0 um2. Synthesized one module
at a time, the two changed modules moved by 3.1 and 0.03 um2, and untouched
modules by up to 6.9 um2 in either direction.

The platform's area script runs ``map`` with no delay target. Yosys puts the
``-D`` value only into its own scripts, so the 1,000 ps that the stage
passed never reached ABC. Without a target ``map`` holds every path to the
best depth that its structural choices give, and ``dch`` found 21,833
choices and 39 levels for be432f4's order against 21,431 and 35 levels for
the renamed netlist. The mapped depth was 1,096.7 against 1,034.1 in ABC's
own delay units, and area recovery under the tighter bound gave the extra
190 um2. OpenSTA on the two synthesized netlists (no wires, 1,000 ps clock)
read the larger one 4 ps slower, so the depth bought no speed.

Commit 67caaab runs the same steps with ``map -D 1100``, just above the
depth that the design reaches, and the stage fails when ABC reports that
the target cannot be met, since ``map`` then falls back to its best depth.
With a target of 900 the stage stopped with ``synthesis: map cannot meet
its target of 900 ps``.

=====================================  ============  ============  ============
``map -D 1100``                        be432f4       renaming      present RTL
=====================================  ============  ============  ============
Area after ABC (um2)                   12,850.9      12,854.2      12,887.2
=====================================  ============  ============  ============

The present RTL maps to 64,991 cells and 12,887.2 um2, 168 um2 less than
run 35's synthesis. The variance between the inputs falls from about 200 to
about 36 um2. On the synthesized netlists at a 660 ps clock the worst slack
was 44.0 ps with the target against 32.1 ps without it.

Clock balancing
---------------

On run 35's tree as built, the slot gates of the descriptor file were 26 to
34 ps late. The 30 gates sit inside a 10 um square on a few shared leaf nets,
and taps within reach could bring them near the mean (a probe moved
``g_slot[27]`` from +25.8 to +4.1 ps onto ``delaynet_65_clk`` and
``g_slot[10]`` from +32.1 to -1.9 ps onto ``delaynet_8_clk``). The balancing
sized them up to ICGx2 instead, and over the passes they drifted to +35 to
+39 ps, which set the late end of run 35's spread.

Probe sessions on run 33's tree found the cause. Each trial moves a pin,
gives the two changed nets new parasitics with ``est::estimate_parasitic_net``
and reads the arrivals. The call leaves the delay of the net's driving
buffer at its earlier load. After one gate's three trials on run 33's tree,
the arrivals read up to 4.8 ps off a full estimate within a trial and 2.5
ps off after the trials were undone (``delaybuf_27_clk``, 17.94 ps against
16.52 ps, on the path to ``u_cull.plane_cull_q``). The error stays until the next full
estimate, at the end of each pass. Every later trial of the pass is
therefore chosen and guarded on arrivals that are not the tree's. This
explains how a pass whose every change stayed within its guard could widen
run 35's spread from 69.0 to 90.3 ps, and how small changes to the method
moved the result by up to 20 ps in the probes below.

Commits d2fa194 and e8957c6 repair the balancing:

- After a net gets new parasitics, its driver is swapped to another size and
  back, so that the timer computes it again. This narrows the error without
  removing it. On run 33's tree the trials of the first two gates came within
  0.8 ps of a full estimate (4.8 ps without the swap), but three trials of
  ``u_replay.u_test_pair_gate`` left 5.3 ps after their undo. Where the rest of the error sits was not found.
- A change is kept only if the spread of register clock arrivals over the
  whole block does not grow. The registers below the changed nets are timed
  again, and the others keep the arrivals recorded at the last full
  estimate. Among a unit's guarded trials the best one that meets this is
  kept.
- Idle tree buffers are removed before the memory moves, so that the memory
  moves judge the tree that stays.

Commit d2fa194 also guarded each trial on every register below both nets
and read the whole block after each change. Its clock-tree stage made about
eight changes a minute, and e8957c6 returns to the two nets' registers for
the trial guard and reads only the changed subtrees for the spread.

Balancing probes
----------------

Before the stale delays were found, probe sessions tried changes to the
guards on three trees as built by the same command: run 33's RTL and
placement, run 35's, and run 36's with the mapping target. All of them read
the stale arrivals. Late spread of register clock arrivals at SS on the
placement estimate after the balancing:

=================================================  =======  =======  =======
Balancing (trials timed with stale driver delays)  Run 33   Run 35   Run 36
=================================================  =======  =======  =======
Tree as built                                      89.7 ps  96.8 ps  66.1 ps
As committed before (bc4d9cb)                      42.5 ps  72.8 ps  62.2 ps
Guard on every register below both nets            not run  68.3 ps  57.0 ps
Same, with a per-change check of block spread      51.3 ps  70.7 ps  56.5 ps
Spread check, guard on the two nets' registers     58.6 ps  73.2 ps  55.0 ps
=================================================  =======  =======  =======

The same method moved by up to 20 ps between placements, and a change to it
that helped one tree hurt another. With stale arrivals, the per-change
spread check itself passed changes that the next full estimate read wider
(run 33's tree: 46.5 to 47.5 ps in its third pass with none refused).

Run 36
------

Run 36 lays out commit 67caaab in a build folder of its own. Synthesis gave
64,991 cells and 12,887.2 um2, and placement 13,852 um2 (53%) with +5.4 ps
of setup at SS, against run 35's 14,018 um2 and +2.6 ps and run 33's
13,810 um2 and +12.0 ps. The tree as built on its placement reads 66.1 ps of
late spread at SS (run 35: 96.8 ps, run 33: 89.7 ps), and the balancing as
committed before took it to 62.2 ps in a probe session.

The clock-tree stage ran twice with the repaired balancing and was stopped
both times in its first pass. On d2fa194 it made 248 changes in about 35
minutes, and on e8957c6 269 changes in its first 7 minutes and none in the
next 25, where it was timing the gated branches' leaf buffers. A stack read
of the second run showed it in the estimator's search for the clock network,
which each driver swap makes it repeat. Probe sessions of the same
balancing on run 33's and run 35's trees were stopped in their first pass
as well, after 33 minutes and 836 changes on run 33's tree and 419 on
run 35's. No spread figure of the repaired balancing exists, and global
route, detailed route, the ECO and later stages, sign-off and the own
checks did not run on run 36.

Not run or not read
-------------------

- The repaired balancing has not finished on any placement, so it is not
  shown to leave no more spread on this RTL's placement than run 33's
  42.5 ps, and the hold-cell, area, power and skew figures of a layout with the
  mapping target do not exist.
- The rest of the stale-delay error after the driver swap was not traced.
- A probe with the nets estimated before the drivers are swapped ran about
  four times faster and chose the same taps with arrivals up to 1.4 ps apart.
  It is not committed.
- Synthesis with the mapping target was not run through equivalence, the
  bench's gate-level runs or the mutants. CI (``.ci/run``, which synthesizes
  and places) passed on d2fa194.
