# Meshlet binner

The meshlet binner is the GPU front-end block that sits in each graphics
processing cluster between the mesh-shader dispatcher and raster setup. It
culls meshlet records against six frustum planes and their normal cones with
one FP32 dot-product lane, bins each survivor's conservative screen rectangle
into a 16 x 16 grid, stores the triangles and vertex bin coordinates that the
mesh shader returns, and replays each batch of up to 32 meshlets bin by bin as
64-bit primitive masks. It is hardened flat as `meshlet_binner` on ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C), with about 60,000 cells and ten SRAM macros.

<img src="runs/placement_run8.png" width="320" alt="placed layout, run 8">

Placed layout of run 8 (runs/runs.rst): cull pipeline and configuration in the
north-west, triangle banks against the east edge, vertex memory and bitmask
memory on the south edge.

**Status: not signed off.** The design is at its trial netlist. The RTL, bench,
model and flow through placement are in, and placed timing at SS still misses
the clock by about 190 ps. No routed database, GDS or full `signoff run` exists
yet.

## Targets and results

Bench, coverage and mutant figures come from `signoff run --only
design,bench,coverage,mutants` on the commit that carries this file. Layout
figures come from run 8 of runs/runs.rst (placement, ideal clocks,
typical-only SRAM views, so estimates), synthesis figures from the run records
named.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 30 ps setup uncertainty | setup WNS -189.6 ps, TNS -19.9 ns at placement | run 8, Mapping script |
| Hold | 8 ps uncertainty | hold WNS -11.7 ps at FF before the clock tree | run 8 |
| Cull rate | one record every 10 cycles | 10.0 (`bench_record_interval_cycles`), also 10 with 31 slots in use | bench |
| Cull latency | fixed, at most 24 cycles | 22 for every survivor (max = min) | bench |
| Replay rate | 64 / `TESTERS` cycles a pair | 16 with `TESTERS` = 4 | bench |
| Size | about 50,000 cells planned, 100,000 ceiling | 66,613 cells, 8,910 flops (59,947 at the first synthesis, which set `TESTERS`) | Mapping script, First synthesis |
| SLVT share | at most 25% of cells | 15.5% of the synthesized cells | Mapping script |
| Core | 53% at the floorplan, 1.2:1 | core 176.688 x 147.150 um (26,000 um2), die 178.848 x 149.310 um (26,704 um2), sized at 53% with scan flops, taps and macros, 54% placed | run 8 |
| Scan | chains of at most 500 flops | 21 chains, longest 424 | Floorplan and scan check |
| Routing overflow | none | 0 at the placement's global-route estimate | run 8 |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 17 of 20 | signoff mutants |
| Coverage | 90% lines and branches | 99.2% lines, 98.5% branches | signoff coverage |
| Static IR | 3% per rail | not run | |
| Fanout after cloning | at most 32 sinks on cull registers | not measured on a final netlist | |

## Building and testing

Tools needed: `signoff` (the sign-off command; only `SIGNOFF PASS` signs the
block off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, KLayout,
Python 3 and GNU make, with the ORFS ASAP7 platform at `$FLOW_HOME`
(`/opt/orfs/flow`).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/meshlet_binner.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, and `scripts/check_floorplan.tcl`,
the project's own check of utilization, keep-outs, pin sides, macro places and
orientations, routing layers and scan chains.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`,
`gds`, `views`, `signoff`. Each stage writes its database to
`build/meshlet_binner/` and runs again only when the content of its inputs
changes. `make signoff` rebuilds every stage and runs the full sign-off.
`build/` may be a link to a cache folder; it is never committed.

The reference model and its tests:

    python3 -m unittest discover -s model/tests -t .
    python3 model/generate_cases.py      # rewrites tests/cases

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the SRAM simulation models |
| `tb/` | self-checking testbench (twelve runs) and the ICG cell model for the project's own simulations |
| `model/` | Python reference model, case generator and model tests |
| `tests/cases/` | generated bench cases; `tests/faults/` the check's planted faults |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Tcl flow stages; `flow/meshlet_binner/` setup, floorplan, clock and ECO files |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout pictures |

## Open

- Placed setup timing at SS is -189.6 ps against the aim of -50 ps. The worst
  path is the lane's alignment select, which fans out through one gate to a
  50-bit shifter row, so its controls must be registered per group (Mapping
  script). A clock tree with setup and hold repair on the older run 5
  placement reached -69.5 ps (First clock tree).
- Clock tree, routing, GDS, hand-off views and the full `signoff run` have not
  run to completion; the scripts exist.
- Own scripts still to write: scan shift simulation through every chain,
  four-state reset simulation, cull-register fanout after cloning, SLVT share
  on the final netlist, clock-pin slew on the final layout.
- The block is one flat level, so flat timing across a hierarchy does not apply.
- RTL freeze has not been declared.
- signoff/pending lists every known miss with its figure; no check is waived.
