# Meshlet binner

The meshlet binner is the GPU front-end block that sits in each graphics
processing cluster between the mesh-shader dispatcher and raster setup. It
culls meshlet records against six frustum planes and their normal cones with
one FP32 dot-product lane, bins each survivor's conservative screen rectangle
into a 16 x 16 grid, stores the triangles and vertex bin coordinates that the
mesh shader returns, and replays each batch of up to 32 meshlets bin by bin as
64-bit primitive masks. A record packet of type 0x07 clears the error flags in
band. It is hardened flat as `meshlet_binner` on ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C), with about 66,000 cells and ten SRAM macros. Main holds
release 1.2, the release 1.1 function laid out again from its RTL with the
clock tree and hold repair fixed at their causes and the area and power that
they cost recovered. Ports, pins, outline, macro places and power grid are
those of release 1.0.

<img src="runs/route_run23.png" width="320" alt="routed layout, run 23">

Routed layout of run 23 (release 1.0, rebuilt with the same databases in run
29): cull pipeline and configuration in the north-west, triangle banks
against the east edge, vertex memory and bitmask memory on the south edge.

## Targets

The release 1.2 goals stand in the sign-off configuration (setup, area,
power) and in the own checks (the rest), set before its first full run.
Every timing figure rests on the SRAMs' typical-only views and is an
estimate.

| Target | Release 1.2 goal | Release 1.2 result | Release 1.0 / 1.1 (run 29) |
|---|---|---|---|
| Clock skew at flop clock pins, func, SS | at most 35 ps (`make clock-tree`) | not yet run | 67.2 ps (sign-off figure) |
| Mean insertion delay at flop clock pins, func, with a `BUFx4_ASAP7_75t_L` driving `clk` | within 10 ps of 281.5 ps at SS and 167.8 ps at FF (`make clock-tree`) | not yet run | 281.5 / 167.8 ps |
| Hold delay cells in the final layout | at most 1,000 (`make hold-cells`) | not yet run | about 2,300 |
| Setup at SS, both modes | at least +10 ps (`setup_slack_ns`) | not yet run | +4.7 / +5.6 ps |
| Hold at FF | met, as before | not yet run | +10.4 / +10.3 ps |
| Standard-cell area | at most 9,500 um2 (`cell_area_um2`) | not yet run | 9,604 / 9,639 um2 |
| Power at TT, workload | at most 52.5 mW (`power_mw`) | not yet run | 52.8 / 52.8 mW |
| Timing models under derates | at most 1 ps optimistic, 10 ps pessimistic (`make views-check`) | not yet run | up to 27 ps optimistic |
| LEF | outline and pin shapes equal to release 1.0's (`make lef-check`) | not yet run | equal |
| Every limit and own check of release 1.0 | unchanged | not yet run | met |

On run 29's layout `make clock-tree` reads 67.2 ps of skew at SS and `make
hold-cells` counts 2,549 cells of the hold delay masters, so both checks
fail there.

## Releases

| Release | Commit | Run | State |
|---|---|---|---|
| 1.0 | 46f41b6 | run 23 (rebuilt in run 29) | signed off |
| 1.1 | be7f44d | run 29 | signed off |
| 1.2 | main | no release run yet | not signed off |

A released commit is rebuilt in a fresh clone with an empty build folder by

    git checkout <commit> && make signoff SIGNOFF_ARGS=--record

Run 23 (46f41b6) took 4 h 28 min and run 29 (be7f44d) 5 h 56 min; both
ended `SIGNOFF PASS` with every own check passing. Their clones must lie
outside the project's lock layout, whose locked testbench is now release
1.1's, so that the lock check has nothing to compare, as in run 29.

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
cloning), `cts`, `global-route`, `route`, `eco`, `final`, `gds` and `views`.
Each writes its database to `build/meshlet_binner/` and runs again only when
the content of its inputs changes. `build/` may be a link to a cache folder
and is never committed. `make views` writes the hand-off views (GDS, LEF,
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

- Release 1.2 has no release run. Run 30, a development build, reached the
  ECO stage, whose route had not ended when the session did (record Clock
  tree 1.2, registers). On its routed layout `make clock-tree` reads 49.7 ps
  of skew at SS (mean 286.4 ps, within the band), and the ECO stage's hold
  repair at its 10 ps margin took the hold cells to 1,115 and the cell area
  to 9,525 um2: three goals miss. At 5 ps, now the stage's margin, a probe
  added 54 cells instead of 384. The clock-tree stage's placement estimate
  misjudges gated branches by up to 10 ps. Run 31 (clock tree and global
  route only) adds register moves, whose trials read up to 9 ps off a full
  estimate, and reaches 41.0 ps on it (run 30: 44.8 ps), with 783 hold cells
  and 9,490 um2 at global route. Register moves on the extraction in the ECO
  stage broke hold on 420 endpoints, and leaf buffers sized by register
  count widened the spread; both are out of the flow.
- The global-route estimate still reads nets under 10 um about 14% heavy and
  the clock about 26 ps late against run 29's extraction, which no
  per-layer value removes; the stage's margins carry it.
- DRC is judged by sign-off on 54 of the die's 270 windows, and the others
  are not checked.
- The bump plan is assumed (16 um pads, about 43 by 50 um apart for each
  rail), and the static IR figure rests on it.
- The ECO route has not met a DRT-1231 stop, so its retry on such a stop has
  not run.
- The SRAMs carry no layout and are taken as their LEF pins in DRC and LVS.
  LVS traces the GDS's metal and vias to the cells' pins and extracts no
  device, since the kit has no LVS deck. Equivalence and the RTL comparison
  run with `scan_en` at 0, so the scan outputs are compared only by `make
  scan-shift`.
- The ECO stage's marker check acts only on markers that name a routed net
  and another net. Markers on one net alone, and markers between held nets,
  are counted or left. In run 22 it listed six such markers that sign-off's
  routing check does not report.
- `make row-masks` proves only the multiplier row masks. The other bits
  removed after the RTL freeze (bank word, survivor beat, cone axis, cutoff
  square and adder guard bits) rest on the bench and the comparison with the
  RTL.
- The clear run's replay-start scenario times its beat from the previous
  replay's start delay, which the specification does not fix. A change of
  that delay would fail the run as a misaligned scenario.
- The timing models of releases 1.0 and 1.1 are up to 27 ps optimistic at
  the inputs at SS under a top's derates (15 ps at FF). A top that uses them
  must add that margin as clock uncertainty on the instance's `clk` pin
  (Meshlet binner integration reference, section Model accuracy).
- Mutant survivors and their reasons: Meshlet binner specification,
  section Verification.
- No check is waived, and no item is pending.
