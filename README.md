# Meshlet binner

The meshlet binner is the GPU front-end block that sits in each graphics
processing cluster between the mesh-shader dispatcher and raster setup. It
culls meshlet records against six frustum planes and their normal cones with
one FP32 dot-product lane, bins each survivor's conservative screen rectangle
into a 16 x 16 grid, stores the triangles and vertex bin coordinates that the
mesh shader returns, and replays each batch of up to 32 meshlets bin by bin as
64-bit primitive masks. It is hardened flat as `meshlet_binner` on ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C), with about 66,000 cells and ten SRAM macros.

<img src="runs/route_run13.png" width="320" alt="routed layout, run 13">

Routed layout of run 13 (runs/runs.rst, Second full pass): cull pipeline and
configuration in the north-west, triangle banks against the east edge, vertex
memory and bitmask memory on the south edge.

**Status: not signed off.** The latest sign-off is run 13's (SIGNOFF OPEN,
28 checks passed, hold open by up to 10.8 ps on 11 endpoints, which are two
`scan_in` port paths at SS and, at FF, the same two, the `replay_ready` input
and six register paths in the payload writer; runs/09_second_full_pass.rst).
Since then the ECO stage repairs
hold on the extracted routed database and routes only the nets that it
changed. On run 13's database that repair (run 17) gave +14.3 ps of hold at
SS and +7.2 ps at FF, and sign-off passed every timing item in both modes
at SS, TT and FF, and LVS (runs/12_eco_repair.rst). The RTL was changed
after the freeze to remove 201 flops whose input was constant, cloning now
counts fanout through repeaters, and the global-route stage repairs hold
with margins taken from a table of global-route against extracted slack
(runs/10_hold_classes.rst, runs/11_cloning_and_constant_flops.rst). The
third full pass (run 18), which carries all of these, has reached global
route; its detailed route was killed for lack of memory and started again
(runs/13_third_full_pass.rst). Its sign-off is the next result, and release
1.0 waits for it.

## Targets and results

Bench, coverage and mutant figures come from `signoff run --only
lock,design,bench,coverage,mutants` on the RTL and bench of this commit.
Synthesis, fanout and SLVT figures come from run 18 (fanout and SLVT on its
global-route database). The other layout figures are run 13's, on the RTL
before the change after freeze, and hold also gives run 17's repair of that
database. Every timing figure rests on the SRAMs' typical-only views and is
an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 30 ps setup uncertainty | setup met in both modes at SS, TT and FF; worst +20.5 ps at SS (func), run 13 and run 17 | signoff slack |
| Hold | 8 ps uncertainty | run 13: -10.8 ps at SS (2 endpoints), -5.7 ps at FF (9 endpoints); run 17 (ECO stage on run 13): +14.3 ps at SS, +15.7 ps at TT, +7.2 ps at FF | signoff slack |
| Cull rate | one record every 10 cycles | 10.0 (`bench_record_interval_cycles`), also 10 with 31 slots in use | bench |
| Cull latency | fixed, at most 24 cycles | 22 for every survivor (max = min) | bench |
| Replay rate | 64 / `TESTERS` cycles a pair | 16 with `TESTERS` = 4 | bench |
| Size | about 50,000 cells planned, 100,000 ceiling | run 18: 65,592 cells and 9,107 flops synthesized, none with a constant input; 68,590 cells at global route | synthesis statistics |
| SLVT share | at most 25% of cells | 13.4% of the standard cells at global route (run 18) | `make fanout-slvt` |
| Fanout after cloning | at most 32 sinks on cull registers, counted through buffers and inverters | worst 32 over 3,408 registers at global route (run 18), 123 registers cloned into 158 clones | `make fanout-slvt` |
| Outline | 53% at the floorplan, 1.2:1 | frozen at 179.064 x 149.580 um; 53% placed and 55% at global route (run 18) | floorplan check, stage reports |
| Scan | chains of at most 500 flops | 21 chains, longest 447 after the clock tree (run 18); run 13's final layout shifts every chain | `make scan-shift`, scan stitching |
| Reset | no control output unknown after reset | none unknown, on the RTL; on run 13's final netlist | `make reset-x`, `make reset-x-netlist` |
| Routing | no violation | run 13: 0 router violations; LVS clean (metal traced to pins); DRC clean on the 54 of 270 windows that the check draws | signoff routing, drc, lvs |
| Static IR | 3% per rail | run 13: 0.80% on VDD, 1.42% on VSS with assumed bumps | signoff ir |
| Power | workload run at TT | run 13: 52.7 mW, of which 44.9 mW in the macros | signoff power |
| Equivalence | clones proved | run 13: final netlist equal to the synthesized one, and the comparison with the RTL passes; on the new RTL, the comparison passes on the synthesized netlist | signoff equiv, rtl |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 17 of 20 | signoff mutants |
| Coverage | 90% lines and branches | 99.2% lines, 98.5% branches | signoff coverage |

## Release

Release 1.0 is not declared. It needs the figures of one `make signoff`
from a clean checkout with an empty build folder on the release commit, and
run 18 has not finished. `make views` writes the hand-off views of the final
database into `build/meshlet_binner/views/`:

| File | View |
|---|---|
| `meshlet_binner.gds` | layout |
| `meshlet_binner.lef` | abstract, supply pins on the M9 straps |
| `meshlet_binner_slow.lib`, `meshlet_binner_fast.lib` | timing models at SS and FF |
| `meshlet_binner_slow_early.lib`, `meshlet_binner_fast_early.lib` | early arrivals of the outputs, for hold at the top |
| `meshlet_binner.v` | scan-inserted netlist with its scan ports |
| `meshlet_binner.spef` | extracted parasitics |
| `meshlet_binner.func.sdc`, `meshlet_binner.shift.sdc` | constraints by mode |

`make views-check` reads each view back in the tool that takes it and
compares the timing models with the block's flat timing (doc/integration.rst,
which gives run 13's figures). The reference model and its packet format
are described in model/README.md and in the specification.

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
sized at 53.6% on the frozen outline, and run 13 ended at 55.9% in the final
layout, fill aside. Two RTL changes were made after the freeze, each with the
report line or failing case behind it in the specification's freeze note:
the 201 flops with a constant input were removed at their cause, and the
RTL assertions are armed by a sampled reset. Run 18 placed the new netlist
at 53% and reached 55% at global route.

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
`make row-masks` (the proof that the multiplier row bits left out of their
registers are constant), `signoff run --early` on the placed database, and
`scripts/check_floorplan.tcl`,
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
after reset), `make fanout-slvt` (no cull register over 32 sinks counted
through buffers and inverters, SLVT at most 25% of cells) and `make
views-check` (each hand-off view read back, the timing models against flat
timing). Every own check runs even after another fails. `make reset-x` runs
the reset check on the RTL, and `make hold-table` times every hold endpoint
at global route against the extracted layout, by class. Each
stage writes its database to `build/meshlet_binner/` and runs again only when
the content of its inputs changes. `build/` may be a link to a cache folder;
it is never committed. The hand-off views are written to
`build/meshlet_binner/views/` (section Release).

The ECO stage extracts the routed database in a session of its own and
times it at both corners with the constraints read after the parasitics. A
database that meets hold and slew goes on unchanged. Otherwise hold is
repaired with delay cells (10 ps margin) and slew by repair_design, only the
new cells are legalised, the changed nets lose their wires, and the router
routes those nets alone while every other net is held as fixed metal. The
stage then extracts the result again and writes `6_eco.rpt` (before and
after, cells added, nets routed, router violations). That route takes about
45 minutes at this size.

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
| `model/` | Python reference model, case generator and model tests, with its own README |
| `tests/cases/` | generated bench cases; `tests/faults/` the planted faults of the project's checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Tcl flow stages; `flow/meshlet_binner/` setup, floorplan, clock and ECO files |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks, the view read-back and the hold table |
| `doc/` | specification, interface, integration reference, design review |
| `runs/` | run table, run records, layout pictures |

## Open

- No sign-off of the current RTL and flow yet. Run 18 has passed global
  route (setup +0.1 ps at SS, hold +33.5 ps at SS and +15.0 ps at FF, overflow
  0). Its detailed route was killed for lack of memory in the router's third
  pass, while other runs shared the machine, and was started again.
- Hold: run 13's sign-off misses (-10.8 ps at SS, -5.7 ps at FF on input-port
  and scan-input paths) stay on the pending list until a sign-off run shows
  them closed. The ECO stage closed them on run 13's database (run 17), run
  in parts with the stage's own commands; it has not yet run from start to
  end inside `make`. Its route of the changed nets has not met a DRT-1231
  stop, so the retry on such a stop has not run.
- The late capture clocks behind the hold misses (descriptor slots behind
  their clock gates and payload divide registers, up to 29 ps after the mean
  arrival at FF) come from the clock tree's balancing of gated branches, which
  is unchanged.
- `make row-masks` proves only the multiplier row masks. The other bits
  removed after the freeze (bank word, survivor beat, cone axis, cutoff
  square and adder guard bits) rest on the bench and the comparison with
  the RTL.
- The timing models lump data and clock paths into one arc, so with the 5%
  derates on both sides a top that times the block from them reads inputs up
  to 31 ps (setup) and 25 ps (hold) optimistic at SS (doc/integration.rst).
- The bump plan is an assumption (16 um pads, about 43 by 50 um apart for each
  rail), and the static IR figure rests on it.
- Mutant survivors and their reasons are in the specification's verification
  section.
- signoff/pending lists every known miss with its figure; no check is waived.
