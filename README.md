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
release 1.2, not yet signed off: the release 1.1 function with two repairs
of its record and payload streams, laid out again from its RTL to fix the
clock tree and hold repair at their causes and recover the area and power
that they cost. Ports, pins, outline, macro places and power grid are
those of release 1.0.

<img src="runs/route_run34.png" width="320" alt="final layout, run 34">

Final layout of run 34 (release 1.2 with the stream repairs): cull pipeline and configuration in
the north-west, triangle banks against the east edge, vertex memory and
bitmask memory on the south edge.

## Targets

The release 1.2 goals stand in the sign-off configuration (setup, area,
power) and in the own checks (the rest), set before its first full run.
Results are run 34's: `make signoff SIGNOFF_ARGS=--record` on 8a52cb0 in
the project checkout, the repaired RTL laid out with 10 ps hold margins,
taking run 33's stages through detailed routing and running the ECO stage
onward (record Release 1.2 repairs). It is not a release run. Every timing
figure rests on the SRAMs' typical-only views and is an estimate.

| Target | Release 1.2 goal | Run 34 | Release 1.0 / 1.1 (run 29) |
|---|---|---|---|
| Clock skew at flop clock pins, func, SS | at most 35 ps (`make clock-tree`) | 57.1 ps, missed (FF 34.7 ps) | 67.2 ps (sign-off figure) |
| Mean insertion delay at flop clock pins, func, with a `BUFx4_ASAP7_75t_L` driving `clk` | within 10 ps of 281.5 ps at SS and 167.8 ps at FF | 287.2 / 171.8 ps, met | 281.5 / 167.8 ps |
| Hold delay cells in the final layout | at most 1,000 (`make hold-cells`) | 1,138, missed | about 2,300 |
| Setup at SS, both modes | at least +10 ps (`setup_slack_ns`) | +11.6 ps, met | +4.7 / +5.6 ps |
| Hold at FF | met, as before | +9.9 ps, met (SS +17.0, TT +17.2) | +10.4 / +10.3 ps |
| Standard-cell area | at most 9,500 um2 (`cell_area_um2`) | 9,364 um2, met | 9,604 / 9,639 um2 |
| Power at TT, workload | at most 52.5 mW (`power_mw`) | 52.49 mW, met | 52.8 / 52.8 mW |
| Timing models under derates | at most 1 ps optimistic, 10 ps pessimistic (`make views-check`) | models within both bounds; the check fails on its netlist step (below) | up to 27 ps optimistic |
| LEF | outline and pin shapes equal to release 1.0's (`make lef-check`) | equal, met | equal |
| Every limit and own check of release 1.0 | unchanged | routing and DRC missed: 32 corner-spacing markers from the ECO route; `make reset-x` (RTL) stops in Icarus; clock slew met (45.2 ps) | met |

## Releases

| Release | Commit | Run | State |
|---|---|---|---|
| 1.0 | 46f41b6 | run 23 (rebuilt in run 29) | signed off |
| 1.1 | be7f44d | run 29 | signed off, the release for hand-off |
| 1.2 | 7cef5ea | run 32 | not signed off: `SIGNOFF FAIL` on hold, clock slew, power and a fault's clean run, and `make clock-tree` fails on skew |
| 1.2 with the stream repairs | 8a52cb0 | run 34 (run 33's stages to detailed route) | not signed off: `SIGNOFF FAIL` on routing and DRC (ECO corner-spacing markers), three faults' clean runs, and pending rows that the run met; with the pending list of 6441800 the same build reads `SIGNOFF OPEN`; `make clock-tree`, `make hold-cells` and `make views-check` fail |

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
cloning), `cts`, `global-route`, `route`, `eco`, `final`, `gds` and `views`.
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
  reason. Run 34: 32 corner-spacing markers (13 on M2, 19 on M3; 12 of them
  in the DRC windows) between nets that the ECO stage routed again and
  their neighbours. Its loop, which routes each marker's neighbour again
  with the rest held as fixed metal, did not converge (12, 4, 7, 8, 17, 31
  markers after six routes); the neighbours are often long buffer nets
  that meet other held nets. Release 1.1's line-end patches were not carried
  into this stage.
- `make reset-x` on the RTL stops in Icarus Verilog 13.0 (an internal
  assertion) on member selects of the unpacked array `overflow_q`, added
  by the stream repairs; a probe copy that names the two entries as
  `entry_t` signals passes. The RTL change waits for the next layout.
  `make reset-x-netlist` passes on run 34.
- `make views-check`: the netlist view with its SPEF reads func hold at SS
  +19.6 ps against sign-off's +17.0 ps (limit 2 ps apart); not yet traced.
- Hold cells: 1,138 on run 34 (goal 1,000), with the specification's 10 ps
  margin in every hold repair. Area (9,364 um2) and power (52.49 mW) meet
  their goals on run 34.
- Clock skew at SS: 57.1 ps on run 34 (goal 35 ps) after three approaches:
  gate and buffer balancing (run 30, 49.7 ps routed), register moves at the
  clock-tree stage (run 32, now dropped) and on the extraction (dropped).
  The placement estimate misjudges whole leaves, so moves judged on it miss.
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
