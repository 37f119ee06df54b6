# Meshlet binner

The meshlet binner is the GPU front-end block that sits in each graphics
processing cluster between the mesh-shader dispatcher and raster setup. It
culls meshlet records against six frustum planes and their normal cones with
one FP32 dot-product lane, bins each survivor's conservative screen rectangle
into a 16 x 16 grid, stores the triangles and vertex bin coordinates that the
mesh shader returns, and replays each batch of up to 32 meshlets bin by bin as
64-bit primitive masks. It is hardened flat as `meshlet_binner` on ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C), with about 66,500 cells and ten SRAM macros.

<img src="runs/route_run12.png" width="320" alt="routed layout, run 12">

Routed layout of run 12 (runs/runs.rst, First full pass): cull pipeline and
configuration in the north-west, triangle banks against the east edge, vertex
memory and bitmask memory on the south edge.

**Status: not signed off.** Run 12 took the frozen RTL through every stage
to GDS and the hand-off views, and through the full `signoff run` in both modes
at SS, TT and FF and the project's own checks (runs/08_first_full_pass.rst).
Setup is met at every corner, and the own checks pass. Detailed routing was
stopped after four passes with 1,135 violations, which also give LVS shorts,
and hold, slew, static IR and the RTL comparison still miss. signoff/pending
lists each miss with its figure.

## Targets and results

Bench, coverage and mutant figures come from `signoff run --only
design,bench,coverage,mutants` on the commit that carries this file. Layout
figures come from run 12 of runs/runs.rst, whose databases a build of commit 08a6e4f gives (its fixed outline equals the one that run 12's sizing computed). Later commits add the scan-input port buffers, which change placement onwards. Every
timing figure rests on the SRAMs' typical-only views and is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 30 ps setup uncertainty | setup met in both modes at SS, TT and FF; worst +19.1 ps at SS (func) | signoff slack |
| Hold | 8 ps uncertainty | -13.2 ps at FF on 3 endpoints behind `scan_in[0]`; every other endpoint met | signoff slack |
| Cull rate | one record every 10 cycles | 10.0 (`bench_record_interval_cycles`), also 10 with 31 slots in use | bench |
| Cull latency | fixed, at most 24 cycles | 22 for every survivor (max = min) | bench |
| Replay rate | 64 / `TESTERS` cycles a pair | 16 with `TESTERS` = 4 | bench |
| Size | about 50,000 cells planned, 100,000 ceiling | 66,042 cells and 9,028 flops synthesized; 71,462 standard cells in the layout, taps and fill aside | signoff size, `make fanout-slvt` |
| SLVT share | at most 25% of cells | 16.5% of the final standard cells | `make fanout-slvt` |
| Fanout after cloning | at most 32 sinks on cull registers | worst 32 over 3,196 registers; 25 reach more than 32 loads through repair buffers | `make fanout-slvt`, signoff equiv |
| Outline | 53% at the floorplan, 1.2:1 | 52.9% sized, 55.7% in the final layout | floorplan check |
| Scan | chains of at most 500 flops | 21 chains, longest 441, every chain shifts its pattern | `make scan-shift` |
| Reset | no control output unknown after reset | none unknown, on the RTL and the final netlist | `make reset-x`, `make reset-x-netlist` |
| Routing | no violation | 1,135 router violations after four passes; 58 LVS shorts; 2 DRC markers (V4 spacing) | run 12, signoff routing, lvs, drc |
| Static IR | 3% per rail | 6.17% on VDD, 12.85% on VSS with assumed bumps | signoff ir |
| Power | workload run at TT | 52.6 mW, of which 44.9 mW in the macros' own views, 2.5 mW clock, 1.4 mW leakage | signoff power |
| Equivalence | clones proved | final netlist equal to the synthesized one; the comparison with the RTL fails on 1,629 registers | signoff equiv, rtl |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20 | signoff mutants |
| Coverage | 90% lines and branches | 99.2% lines, 98.5% branches | signoff coverage |

## RTL freeze

The RTL is frozen at commit 90a27bc. From then on an RTL change needs a
reason from a report, a review or a failing test. The outline was fixed at
the freeze from the floorplan sizing of that netlist (53% with scan flops,
taps and macros, aspect 1.2:1):

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Core | 176.904 | 147.420 | 26,079 |
| Die | 179.064 | 149.580 | 26,784 |

The core was sized at 52.9% (scan flops, taps and macros), placed at 54% and ended at 55.7% in the final layout of run 12, fill aside.

## Building and testing

Tools needed: `signoff` (the sign-off command; only `SIGNOFF PASS` signs the
block off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 and GNU make, with the ORFS ASAP7 platform at
`$FLOW_HOME` (`/opt/orfs/flow`).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/meshlet_binner.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, and `scripts/check_floorplan.tcl`,
the project's own check of utilization, keep-outs, pin sides, macro places and
orientations, routing layers and scan chains. It takes about 20 minutes.

`make signoff` builds every stage (synthesis, floorplan, power grid,
placement with scan and cloning, clock tree, global route, detailed route,
final, GDS, views), runs `signoff run signoff/meshlet_binner.toml` in both
modes at every corner, and then the project's own checks on the final
layout: the floorplan check, `make scan-shift` (shift through every chain in
Icarus), `make reset-x-netlist` (four-state reset, no control output unknown
after reset) and `make fanout-slvt` (no cull register over 32 sinks, SLVT at
most 25% of cells). `make reset-x` runs the reset check on the RTL. Each
stage writes its database to `build/meshlet_binner/` and runs again only when
the content of its inputs changes. `build/` may be a link to a cache folder;
it is never committed. The hand-off views (LEF, Liberty at SS and FF, netlist,
SPEF, SDC by mode) are written to `build/meshlet_binner/views/` and the GDS to
`build/meshlet_binner/7_final.gds`.

The reference model and its tests:

    python3 -m unittest discover -s model/tests -t .
    python3 model/generate_cases.py      # rewrites tests/cases

The block is one flat level, so flat timing across a hierarchy does not apply.
The SDC sets no slew limit on clock paths, so no clock-pin slew script of the
project's own is needed; signoff's own slew check covers the clock tree.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the SRAM simulation models |
| `tb/` | self-checking testbench (twelve runs), the scan shift and reset benches, the ICG cell model |
| `model/` | Python reference model, case generator and model tests |
| `tests/cases/` | generated bench cases; `tests/faults/` the planted faults of the project's checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Tcl flow stages; `flow/meshlet_binner/` setup, floorplan, clock and ECO files |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout pictures |

## Open

- Detailed routing to zero violations. The router was still converging when
  it was stopped (5,236 to 1,135 in its last pass), and nearly all that is left
  lies in the channel between the vertex memory's pins and the triangle banks.
  More passes come first, then a wider channel if they do not clear it.
- An ECO stage on the routed database for the three hold misses behind
  `scan_in[0]` and the 26 slew misses at SS.
- The sign-off run's copy of the project held a flow file edited after the
  build, so the planted turned-macro fault was placed over and not caught. The
  run's figures are not recorded in runs/signoff.csv yet.
- Static IR: the banks draw 90 mV on VSS far from an assumed VSS bump. The
  bump plan is an assumption (about 45 by 50 um a rail on the M9 straps).
- The comparison of the final netlist with the RTL (signoff rtl) fails on
  1,629 registers, in the binner, payload writer and replay control, while the
  final netlist equals the synthesized one and the bench passes on it. The
  cause is not found yet.
- The port buffers for `scan_in[17]`, `[18]` and `[20]` are in the flow but
  have not run through a full pass. The structure check's allow entries
  passed in a run of that check alone.
- Fanout is counted on each register's own net. Cloning runs after timing-driven
  placement, which has already buffered some wide nets, so 25 cull registers
  still reach more than 32 loads through buffers.
- Mutant survivors and their reasons are in the specification's verification
  section; one of them (a replay that starts one cycle early behind a
  configuration packet) is not fixed by the specification.
- signoff/pending lists every known miss with its figure; no check is waived.
