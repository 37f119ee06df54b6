# Meshlet binner

The meshlet binner is the GPU front-end block that sits in each graphics
processing cluster between the mesh-shader dispatcher and raster setup. It
culls meshlet records against six frustum planes and their normal cones with
one FP32 dot-product lane, bins each survivor's conservative screen rectangle
into a 16 x 16 grid, stores the triangles and vertex bin coordinates that the
mesh shader returns, and replays each batch of up to 32 meshlets bin by bin as
64-bit primitive masks. A record packet of type 0x07 clears the error flags in
band. It is hardened flat as `meshlet_binner` on ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C), with about 67,000 cells and ten SRAM macros. Main holds
release 1.2, not yet signed off: the release 1.1 function with three repairs
of its record and payload streams, laid out again from its RTL to fix the
clock tree and hold repair at their causes and recover the area and power
that they cost. Ports, pins, outline, macro places and power grid are
those of release 1.0.

<img src="runs/route_run35.png" width="320" alt="final layout, run 35">

Final layout of run 35 (release 1.2 with the admission repair): cull pipeline and configuration in
the north-west, triangle banks against the east edge, vertex memory and
bitmask memory on the south edge.

## Targets

The release 1.2 goals stand in the sign-off configuration (setup, area,
power) and in the own checks (the rest), set before its first full run.
Results are run 35's: the RTL with the admission repair laid out with 10 ps
hold margins, in three makes (`make route` on 2db81b2, then `make signoff
SIGNOFF_ARGS=--record` on b8ee13d and on 6dcc61d in the same build folder;
record Release 1.2 with the admission repair). It is not a release run, and
it is the last finished layout. The synthesis mapping target (67caaab) and
the exact clock balancing (ac998ef, 3d62379) are laid out in run 38, which
has reached detailed routing, with 0 violations (record Release 1.2 exact clock balancing). Every
timing figure rests on the SRAMs' typical-only views and is an estimate.

| Target | Release 1.2 goal | Run 35 | Release 1.0 / 1.1 (run 29) |
|---|---|---|---|
| Clock skew at flop clock pins, func, SS | at most 35 ps (`make clock-tree`) | 73.7 ps, missed (FF 44.3 ps) | 67.2 ps (sign-off figure) |
| Mean insertion delay at flop clock pins, func, with a `BUFx4_ASAP7_75t_L` driving `clk` | within 10 ps of 281.5 ps at SS and 167.8 ps at FF | 289.8 / 173.7 ps, met | 281.5 / 167.8 ps |
| Hold delay cells in the final layout | at most 1,000 (`make hold-cells`) | 1,430, missed | about 2,300 |
| Setup at SS, both modes | at least +10 ps (`setup_slack_ns`) | +15.6 ps, met | +4.7 / +5.6 ps |
| Hold at FF | met, as before | +9.9 ps, met (SS +16.4, TT +15.3) | +10.4 / +10.3 ps |
| Standard-cell area | at most 9,500 um2 (`cell_area_um2`) | 9,604.7 um2, missed | 9,604 / 9,639 um2 |
| Power at TT, workload | at most 52.5 mW (`power_mw`) | 52.71 mW, missed | 52.8 / 52.8 mW |
| Timing models under derates | at most 1 ps optimistic, 10 ps pessimistic (`make views-check`) | within both bounds; the check passes | up to 27 ps optimistic |
| LEF | outline and pin shapes equal to release 1.0's (`make lef-check`) | equal, met | equal |
| Every limit and own check of release 1.0 | unchanged | met: routing and DRC clean, `make reset-x` passes on the RTL, clock slew 47.2 ps at TT | met |

## Releases

| Release | Commit | Run | State |
|---|---|---|---|
| 1.0 | 46f41b6 | run 23 (rebuilt in run 29) | signed off |
| 1.1 | be7f44d | run 29 | signed off, the release for hand-off |
| 1.2 | 7cef5ea | run 32 | not signed off: `SIGNOFF FAIL` on hold, clock slew, power and a fault's clean run, and `make clock-tree` fails on skew |
| 1.2 with the stream repairs | 8a52cb0 | run 34 (run 33's stages to detailed route) | not signed off: `SIGNOFF FAIL` on routing and DRC (ECO corner-spacing markers), three faults' clean runs, and pending rows that the run met; with the pending list of 6441800 the same build reads `SIGNOFF OPEN`; `make clock-tree`, `make hold-cells` and `make views-check` fail |
| 1.2 with the admission repair | 6dcc61d | run 35 (2db81b2 to detailed route, then b8ee13d's ECO stage) | not signed off: `SIGNOFF FAIL` only on the goals (area 9,604.7 um2, power 52.71 mW), on the routing and DRC rows of run 34 that it met, and on two faults' clean runs; with the pending list of 5997561 the same build reads `SIGNOFF OPEN`; `make clock-tree` and `make hold-cells` fail |

A released commit is rebuilt in a fresh clone with an empty build folder by

    git checkout <commit> && make signoff SIGNOFF_ARGS=--record

Clones of 46f41b6 and be7f44d must lie outside the project's lock layout,
whose locked testbench is now release 1.1's.

## Building and testing

The flow needs `signoff`, the project's sign-off command, and Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and GNU make, with the ORFS ASAP7 platform at `$FLOW_HOME`
(`/opt/orfs/flow`). Only a run that ends `SIGNOFF PASS` with every own check
passing signs the block off.

CI runs `.ci/run`, which calls

    make ci

It runs `signoff run signoff/meshlet_binner.toml --only
lock,design,bench,coverage,mutants`, `make row-masks` (the proof that the
multiplier row bits left out of their registers are constant), the flow
through placement (which stops on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), `signoff
run --early` on the placed database and `make check-floorplan`, the
project's check of utilization, keep-outs, pin sides, macro places and
orientations, routing layers and scan chains. It takes about 20 minutes.

The flow stages are the targets `synth`, `floorplan`, `place` (with scan and
cloning), `cts`, `global-route`, `route`, `eco`, `eco-vt` (threshold swaps on the routed database), `final`, `gds` and `views`.
Each writes its database to `build/meshlet_binner/` (which may link to a
cache folder) and runs again only when the content of its inputs changes. `make views` writes the hand-off views (GDS, LEF,
Liberty at SS and FF, netlist, SPEF, constraints by mode) into
`build/meshlet_binner/views/` (Meshlet binner integration reference, section
Views).

`make signoff` builds every stage, runs `signoff run
signoff/meshlet_binner.toml` in both modes at every corner
(`SIGNOFF_ARGS=--record` also renews runs/signoff.csv), and then the own
checks below on the final layout. Every check runs even after another
fails, and the target fails if sign-off or any check fails.

| Target | Check |
|---|---|
| floorplan check | the script of `make check-floorplan`, on the final database |
| `make scan-shift` | every chain of the final netlist shifts in Icarus |
| `make reset-x-netlist` | no control output of the final netlist is unknown after reset (`make reset-x` runs it on the RTL, outside `make signoff`) |
| `make fanout-slvt` | no cull register drives more than 32 sinks, counted through buffers and inverters, and SLVT is at most 25% of cells |
| `make clock-tree` | arrival at every flop clock pin in func mode at SS and FF, one corner a session, with SRAM clock pins listed apart, against the skew and insertion targets |
| `make hold-cells` | cells of the hold delay masters and every cell that hold repair inserted, at most 1,000 |
| `make views-check` | each view read back in the tool that takes it, and the timing models against flat timing under derates, one-sided, at SS and FF |
| `make lef-check` | outline and pin shapes of the build's LEF against release 1.0's table in `flow/meshlet_binner/lef_table.txt`, obstructions left out |

The planted faults of these checks stand in the sign-off configuration,
except the views check's: `make views-check-faults` spoils one view at a
time and expects each read-back step to fail. `make hold-table` times every hold endpoint at global route
against the extracted layout, by class. `make power-sources` prints the
supply sources of the assumed bumps for the sign-off configuration.

The reference model in `model/` has its own README. Its tests, and the check
that `tests/cases/` matches the case generator:

    python3 -m unittest discover -s model/tests -t .
    python3 model/generate_cases.py --check

The block is one flat level, so flat timing across a hierarchy does not
apply. The constraints set no slew limit on clock paths, so sign-off's own
slew check covers the clock tree.

## Open

- Release 1.2 is not signed off; signoff/pending gives each miss its
  reason. Run 35, the last finished layout (6dcc61d), misses the area goal
  (9,604.7 um2) and the power goal (52.71 mW), which run 34 met. Its
  synthesis gave 191 um2 more than run 33's because ABC's map step had no
  delay target; with the target of 67caaab the same RTL synthesizes to
  12,887.2 um2 (was 13,055.1), and placement reads 13,852 um2 against run
  35's 14,018 um2, and run 38's global route 14,220 um2 (run 35: 14,436).
  No later layout has reached the final stage.
- Hold cells: 1,430 on run 35 (goal 1,000), with the specification's 10 ps
  margin in every hold repair. Hold at FF reads +9.9 ps on the final
  extraction, 0.1 ps under the repair margin that the ECO stage's estimate
  met. Run 38 has 964 after global route (run 35: 1,326), before the ECO
  stage's.
- Clock skew at SS: 73.7 ps on run 35 (goal 35 ps; run 34: 57.1 ps),
  whose clock-tree passes chose their moves on stale arrivals. The
  balancing now times every trial as a full delay calculation would, and
  the clock-tree stage stops if its recorded arrivals drift from a full
  estimate. On run 38's placement it left 31.4 ps of late spread on the
  estimate (run 33: 42.5 ps) and 881 hold cells after the tree (run 33:
  963); the skew of a final layout with it is not yet measured. The
  placement estimate also misjudges whole leaves against the extraction
  (runs 30 and 32).
- Scan shift paths between the ungated register tree and the gated
  branches share only the clock port, so the constraints' 5% derates act
  on their whole clock paths and such paths need hold cells (runs record
  Release 1.2 exact clock balancing).
- The ECO stage's hold repair times the cells that it adds without their
  wires, and in run 35 put a delay cell on the `replay_ready` input net
  that missed setup by 83.6 ps once routed; the threshold-swap stage
  repairs such a miss afterwards only where SLVT cells suffice. The ECO
  route visits the whole block in every pass (about 2.5 hours in run 35)
  and can stop on pins without an access point, which costs a route.
- Run 34's ECO stage, which routed the changed nets with the rest held and
  left corner-spacing markers, is kept as
  `flow/meshlet_binner/eco_held_route.tcl`, outside the flow; it runs as
  the ECO stage at 8a52cb0.
- The global-route estimate still reads nets under 10 um about 14% heavy and
  the clock about 26 ps late against run 29's extraction, which no
  per-layer value removes; the stage's margins carry it.
- DRC is judged by sign-off on 54 of the die's 270 windows, and the others
  are not checked.
- The bump plan is assumed (16 um pads, about 43 by 50 um apart for each
  rail), and the static IR figure rests on it.
- The SRAMs are taken as their LEF pins in DRC and LVS, and LVS extracts no
  device (the kit has no LVS deck). Equivalence and the RTL comparison run
  with `scan_en` at 0; only `make scan-shift` checks the scan outputs.
- `make row-masks` proves only the multiplier row masks. The other bits
  removed after the RTL freeze (bank word, survivor beat, cone axis, cutoff
  square and adder guard bits) rest on the bench and the comparison with the
  RTL.
- The clear run's replay-start scenario times its beat from the previous
  replay's start delay, which the specification does not fix.
- The model cannot tell which survivors are held or when a replay starts,
  so the `full_and_empty` case states that its header for held slot 1 is
  offered inside the replay (the model's `released` payload item), and only
  the bench's flags check that statement.
- The timing models of releases 1.0 and 1.1 are up to 27 ps optimistic at
  the inputs at SS under a top's derates (15 ps at FF). A top that uses them
  must add that margin as clock uncertainty on the instance's `clk` pin
  (Meshlet binner integration reference, section Model accuracy).
- Mutant survivors and their reasons: Meshlet binner specification,
  section Verification.
- No check is waived. The pending items are release 1.2's misses above.
