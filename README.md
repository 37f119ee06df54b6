# Meshlet binner

The meshlet binner is the GPU front-end block that sits in each graphics
processing cluster between the mesh-shader dispatcher and raster setup. It
culls meshlet records against six frustum planes and their normal cones with
one FP32 dot-product lane, bins each survivor's conservative screen rectangle
into a 16 x 16 grid, stores the triangles and vertex bin coordinates that the
mesh shader returns, and replays each batch of up to 32 meshlets bin by bin as
64-bit primitive masks. It is hardened flat as `meshlet_binner` on ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C), with about 67,000 cells and ten SRAM macros.

<img src="runs/route_run13.png" width="320" alt="routed layout, run 13">

Routed layout of run 13 (runs/runs.rst, Second full pass): cull pipeline and
configuration in the north-west, triangle banks against the east edge, vertex
memory and bitmask memory on the south edge.

**Status: not signed off (SIGNOFF OPEN).** Run 13 rebuilt every stage with
`make signoff` from an empty build folder and ran the full `signoff run` in
both modes at SS, TT and FF and the project's own checks
(runs/09_second_full_pass.rst). 28 checks pass, routing, DRC (on the
windows that it draws), LVS, static IR and the comparison with the RTL among
them. Hold is open: 11 endpoints on
input-port and scan-link paths miss by up to 10.8 ps, and the ECO stage that
would repair them after routing is not written yet. signoff/pending lists
the miss with its figure, and runs/signoff.csv holds the run's figures.

## Targets and results

Bench, coverage and mutant figures come from `signoff run --only
design,bench,coverage,mutants` on the commit that carries this file. Layout
figures come from run 13 of runs/runs.rst, which `make signoff` built in a
checkout that ended equal to commit 2116d51. Later commits change only the
floorplan check's chain trace and the documents. Every timing figure rests
on the SRAMs' typical-only views and is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 30 ps setup uncertainty | setup met in both modes at SS, TT and FF; worst +20.5 ps at SS (func) | signoff slack |
| Hold | 8 ps uncertainty | -10.8 ps at SS (2 endpoints), -4.8 ps at TT, -5.7 ps at FF (9 endpoints) of 19,194 | signoff slack |
| Cull rate | one record every 10 cycles | 10.0 (`bench_record_interval_cycles`), also 10 with 31 slots in use | bench |
| Cull latency | fixed, at most 24 cycles | 22 for every survivor (max = min) | bench |
| Replay rate | 64 / `TESTERS` cycles a pair | 16 with `TESTERS` = 4 | bench |
| Size | about 50,000 cells planned, 100,000 ceiling | 66,931 cells and 9,313 registers synthesized; 69,917 standard cells in the layout, taps and fill aside | signoff size, `make fanout-slvt` |
| SLVT share | at most 25% of cells | 13.6% of the final standard cells | `make fanout-slvt` |
| Fanout after cloning | at most 32 sinks on cull registers | worst 26 over 3,436 registers; 38 reach more than 32 loads through repair buffers | `make fanout-slvt`, signoff equiv |
| Outline | 53% at the floorplan, 1.2:1 | 53.6% sized on the frozen outline, 55.9% in the final layout | floorplan check, signoff placement |
| Scan | chains of at most 500 flops | 21 chains, longest 456, every chain shifts its pattern | `make scan-shift` |
| Reset | no control output unknown after reset | none unknown, on the RTL and the final netlist | `make reset-x`, `make reset-x-netlist` |
| Routing | no violation | 0 router violations; LVS clean (metal traced to pins, no device extraction on ASAP7); DRC clean on the 54 of 270 windows that the check draws | signoff routing, drc, lvs |
| Static IR | 3% per rail | 0.80% on VDD, 1.42% on VSS (9.96 mV at `g_bank[2]`) with assumed bumps | signoff ir |
| Power | workload run at TT | 52.7 mW, of which 44.9 mW in the macros, 2.6 mW clock, 1.4 mW leakage | signoff power |
| Equivalence | clones proved | final netlist equal to the synthesized one; the comparison with the RTL passes (111 of 28,999 points on random cycles) | signoff equiv, rtl |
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

The core was sized at 53.1% at the freeze (scan flops, taps and macros).
Synthesis has since kept the flops that the RTL replicates, so the same RTL
sizes at 53.6% on the frozen outline. Run 13 placed it at 54.1% and ended at
55.9% in the final layout, fill aside.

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
the ECO stage, final, GDS, views), runs `signoff run
signoff/meshlet_binner.toml` in both modes at every corner (`make signoff
SIGNOFF_ARGS=--record` also renews runs/signoff.csv), and then the project's
own checks on the final
layout: the floorplan check, `make scan-shift` (shift through every chain in
Icarus), `make reset-x-netlist` (four-state reset, no control output unknown
after reset) and `make fanout-slvt` (no cull register over 32 sinks, SLVT at
most 25% of cells). `make reset-x` runs the reset check on the RTL. Each
stage writes its database to `build/meshlet_binner/` and runs again only when
the content of its inputs changes. `build/` may be a link to a cache folder;
it is never committed. The hand-off views (LEF, Liberty at SS and FF, netlist,
SPEF, SDC by mode) are written to `build/meshlet_binner/views/` and the GDS to
`build/meshlet_binner/7_final.gds`.

The ECO stage reads the routed database's extracted parasitics at both
corners and reports the hold and slew misses left (`6_eco.rpt`); it makes no
repair yet.

The sign-off configuration feeds static IR from assumed bumps (16 um pads, about
43 by 50 um apart for each rail). `make power-sources` prints that list for
the power grid as built, to be pasted into the configuration when the grid
changes.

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

- Hold: 2 endpoints miss at SS (worst -10.8 ps, `scan_in[5]` to the scan
  input of `u_binner.u_descriptors.g_slot[20].id_q[18]`) and 9 at FF (worst
  -5.7 ps, `replay_ready` to `u_replay.pop_q`). Hold repair in the flow is
  timed on global-route parasitics and saw these paths with more than 10 ps
  to spare. The ECO stage measures the routed database but repairs nothing
  yet: in run 13 its repair added 71 delay cells, and the incremental route
  that followed took every net again over the existing wiring (815,514
  violations at 30% of the first pass). A repair needs a route of the
  changed nets alone.
- `make signoff` ended with status 1 in run 13, because the floorplan check's
  chain trace stopped at the delay cells on scan links. With the trace fixed,
  `make signoff` on commit 4624008 found every stage up to date from run 13,
  ran the sign-off again (SIGNOFF OPEN, 29 passed, the record check within 2%
  of runs/signoff.csv) and the own checks, and ended with status 0.
- Synthesis keeps 201 flops whose input is tied constant, because `-keepdc`
  also stops Yosys from removing them. They serve no function.
- The bump plan is an assumption (16 um pads, about 43 by 50 um apart for each
  rail), and the static IR figure rests on it.
- Fanout is counted on each register's own net. Cloning runs after
  timing-driven placement, which has already buffered some wide nets, so 38
  cull registers still reach more than 32 loads through buffers.
- Mutant survivors and their reasons are in the specification's verification
  section; one of them (a replay that starts one cycle early behind a
  configuration packet) is not fixed by the specification.
- signoff/pending lists every known miss with its figure; no check is waived.
