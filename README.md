# Meshlet binner

The meshlet binner is the GPU front-end block that sits in each graphics
processing cluster between the mesh-shader dispatcher and raster setup. It
culls meshlet records against six frustum planes and their normal cones with
one FP32 dot-product lane, bins each survivor's conservative screen rectangle
into a 16 x 16 grid, stores the triangles and vertex bin coordinates that the
mesh shader returns, and replays each batch of up to 32 meshlets bin by bin as
64-bit primitive masks. It is hardened flat as `meshlet_binner` on ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C), with about 66,000 cells and ten SRAM macros.
Release 1.1 adds an in-band clear of the error flags (record packet type
0x07), made as a functional ECO on the release 1.0 layout.

<img src="runs/route_run23.png" width="320" alt="routed layout, run 23">

Routed layout of run 23 (runs/16_release_1_0.rst, release 1.0): cull pipeline and
configuration in the north-west, triangle banks against the east edge, vertex
memory and bitmask memory on the south edge.

**Status: signed off, releases 1.0 and 1.1.** Release 1.0: run 23, one `make signoff
SIGNOFF_ARGS=--record` in a clean checkout of commit 46f41b6 with an empty
build folder (26 December 2026, 4 h 28 min), ended `SIGNOFF PASS` with 29
checks passed and 5 not applicable (frozen, antenna, rebuilt, levels,
record), and every own check passed (make exited 0). `signoff run --release`
on the same build folder then also gave `SIGNOFF PASS`, 30 checks passed,
with the record check comparing its figures with runs/signoff.csv. No item is pending
(signoff/pending is absent). Setup is met in both modes at SS, TT and FF with +4.7 ps at SS, and
hold with +10.4 ps at FF (runs/16_release_1_0.rst).

**Release 1.1: signed off.** Run 29, one `make signoff
SIGNOFF_ARGS=--record` in a clean clone of commit be7f44d with an empty
build folder (27 December 2026, 5 h 56 min), rebuilt release 1.0 with the same
databases and figures as run 23 and ended `SIGNOFF PASS` for it (28 checks
passed; lock, frozen, antenna, rebuilt, levels and record not applicable),
applied the ECO and ended `SIGNOFF PASS` for `meshlet_binner_eco1`
(29 checks passed; lock, antenna, rebuilt, levels and record not applicable); every own check passed on both final layouts, and make
exited 0 (runs/20_release_1_1.rst). The lock check had nothing to compare
there, since the run's clone lay in a folder without the locked limits;
`signoff run --only lock` of both configurations on the same signoff/ files
passed. Setup is met in both modes at every corner with +5.6 ps at SS,
and hold with +10.3 ps at FF.

## Targets and results

The figures come from run 23, the release run: sign-off (`signoff run`,
1.6d) and the own checks that `make signoff` runs after it. Two are not
written by that run and say so in the row. Every
timing figure rests on the SRAMs' typical-only views and is an estimate.

| Target | Specification | Measured (run 23) | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 30 ps setup uncertainty | setup met in both modes at SS, TT and FF; worst +4.7 ps at SS (func), +113.8 ps at TT, +170.1 ps at FF | signoff slack |
| Hold | 8 ps uncertainty | +30.7 ps at SS, +19.6 ps at TT, +10.4 ps at FF, both modes | signoff slack |
| Cull rate | one record every 10 cycles | 10.0 (`bench_record_interval_cycles`), also 10 with 31 slots in use | bench |
| Cull latency | fixed, at most 24 cycles | 22 for every survivor (max = min) | bench |
| Replay rate | 64 / `TESTERS` cycles a pair | 16 with `TESTERS` = 4 | bench |
| Size | about 50,000 cells planned, 100,000 ceiling | 65,582 cells and 9,107 flops synthesized; none with a constant input by the query of runs/11_cloning_and_constant_flops.rst on run 18's netlist, which run 23's equals byte for byte; 68,735 placed cells in the final layout | signoff size, design |
| SLVT share | at most 25% of cells | 13.4% (9,210 of 68,735 standard cells) | `make fanout-slvt` |
| Fanout after cloning | at most 32 sinks on cull registers, counted through buffers and inverters | worst 32 over 3,408 cull registers | `make fanout-slvt` |
| Outline | 53% at the floorplan, 1.2:1 | frozen at 179.064 x 149.580 um; 55.4% in the final layout | floorplan check, signoff placement |
| Scan | chains of at most 500 flops | 21 chains, 9,265 flops, longest 447; every chain shifts in the final netlist | `make scan-shift` |
| Reset | no control output unknown after reset | none unknown on run 23's final netlist; on the RTL by `make reset-x`, which `make signoff` does not run | `make reset-x-netlist`, `make reset-x` |
| Routing | no violation | router 0 violations, sign-off's routing check 0 markers; LVS clean (metal traced to pins); DRC clean on the 54 of 270 windows that the check draws | signoff routing, drc, lvs |
| Static IR | 3% per rail | 1.42% (9.95 mV) with assumed bumps | signoff ir |
| Power | workload run at TT | 52.8 mW, of which 44.8 mW in the macros | signoff power |
| Equivalence | clones proved | final netlist equal to the synthesized one; the comparison with the RTL passes | signoff equiv, rtl |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 17 of 20 | signoff mutants |
| Coverage | 90% lines and branches | 99.2% lines, 98.5% branches | signoff coverage |

## Release

Release 1.0 is commit 46f41b6. Every figure of the release comes from run
23, one `make signoff SIGNOFF_ARGS=--record` in a clean checkout of that
commit with an empty build folder, which ended `SIGNOFF PASS` on 26 December
2026 with every own check passing (runs/16_release_1_0.rst, with its log
excerpt). Later commits leave release 1.0's RTL, constraints, flow stages and
sign-off configuration as they are, so that make still builds release 1.0
from them; they add release 1.1 (section Release 1.1), the model's release
option and documents, and remove an unused file from model/. Closed:
timing in both modes at every corner, routing, DRC on the sampled windows,
LVS, IR, power, equivalence, the RTL comparison, the bench, coverage and
mutants, scan shift, reset, fanout, the SLVT share and the views check.
Open: the items under Open below, none of which is a failing check. `make
views` writes the hand-off views of the final database into
`build/meshlet_binner/views/`:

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
with run 23's figures). The outputs `survivor_data[31:29]`, zero by the
packet format, are tied low and have no clock-to-output arc. The reference
model and its packet format are described in model/README.md and in the
specification.

Release 1.1 is commit be7f44d. Its figures come from run 29, one `make
signoff SIGNOFF_ARGS=--record` in a clean clone of that commit with an
empty build folder, which ended `SIGNOFF PASS` for both releases on 27
December 2026 with every own check passing on both final layouts
(runs/20_release_1_1.rst, with its log excerpt); run 29 also repeated
release 1.0's databases and figures, so release 1.0 stands as before. The
commits after be7f44d change only the README, doc/ and runs/. `make views`
writes release 1.1's views into `build/meshlet_binner_eco1/views/`, with the
same file names as release 1.0's; the LEF equals release 1.0's byte for
byte (`make eco1-lef-check`), and the timing models differ where
doc/integration.rst, section Release 1.1, says.

## Release 1.1

Release 1.1 clears the error flags in band: a record packet of type 0x07
clears the flags that its bits 3 to 0 select, at the edge after its
transfer, and a flag raised at that edge stays set (Meshlet binner interface
specification, section Clearing the flags). Ports, pins, outline, clock tree
and scan chains are those of release 1.0, so the LEF is the same. The
change is made as an ECO: the release 1.0 RTL, constraints and flow are
unchanged and still build release 1.0, and `eco/eco1.patch` holds the RTL
and test change, which make applies to a copy in `build/meshlet_binner_eco1/`.
The cone stage (`flow/eco1.tcl`) copies the fan-in cones of the four flag
registers from the patched netlist into release 1.0's final database,
removes the gates that then drive nothing, routes the changed nets and the
nets that cross the new cells with every other net held, and checks the
routed nets' surroundings with the router's design-rule check. The release
1.0 ECO (as a patched copy, `eco/eco1_flow.patch`), final, GDS and views
scripts then run on its database, and `signoff/meshlet_binner_eco1.toml`
signs it off with the same limits, a `[frozen]` table against release 1.0's
final database and goals on the cells and nets that the ECO changes.

Run 24 (runs/17_release_1_1_eco.rst) was its first build, on a copy of run
23's build folder: sign-off failed on 261 corner-spacing and end-of-line
markers between nets that the cone stage routed and neighbours that it held
as fixed metal, and the marker loops of runs 24 and 25
(runs/18_eco_marker_boxes.rst) did not bring them to 0. Run 26's probe found
the cause: with the held net as fixed metal, the router's design-rule check
finds none of twelve sampled corner errors that it finds with every net
regular, so the router cannot avoid them. The cone stage now mends each
corner marker on the routed net after the route, by lengthening the routed
shape along its layer until it runs beside the held shape at plain spacing
(a line-end patch, 263 of them after the first route), checks again, and
routes again only what is left; a net whose markers come back routes with
the held nets that it met, and markers of one routed net alone are listed and
left, as in the release 1.0 ECO stage. Run 27 (runs/19_eco_line_end_patches.rst),
on another copy of run 23's build folder with run 25's first route, ended
the cone stage with 0 markers between a routed net and another net after
three routes (1,314, 7 and 3 nets), and make carried it through the ECO,
final, GDS and views stages. Run 28 ran the cone stage from the start, on
twelve threads, and wrote the same database byte for byte. Run 29, the
release run (runs/20_release_1_1.rst), built release 1.1 from the start in a
clean clone and wrote the same cone-stage report and routed database as run
27; its figures, which equal run 27's:

| Target | Specification | Measured (run 29, release run) | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS | setup met in both modes; +5.6 ps at SS, +115.5 ps at TT, +169.7 ps at FF | signoff slack |
| Hold | 8 ps uncertainty | +29.7 ps at SS, +19.0 ps at TT, +10.3 ps at FF | signoff slack |
| Ports, pins, outline, clock tree, placement | as release 1.0 | unchanged; LEF equal byte for byte | signoff frozen, `make eco1-lef-check` |
| Cells added | cone of 422 and 40 for repair | 422 | signoff goals |
| Cells removed | 13 dead gates and 2 | 13 | signoff goals |
| Nets routed again | 1,314 and 230 | 1,324 | signoff goals |
| Equivalence | ECO layout against the patched netlist and RTL | both pass | signoff equiv, rtl |
| Bench | release 1.0 runs and the clear run on the patched RTL and the ECO netlist | 12 of 12 patched runs, 12 of 12 release 1.0 runs, gate simulation 24 of 24 | signoff bench, gatesim; `make eco1-bench-1.0` |
| Mutants, coverage | as release 1.0 | 30 of 30 and 17 of 20; 99.1% lines, 98.5% branches | signoff mutants, coverage |
| Routing | no violation | router 0 violations; sign-off's routing check 0 markers, no short, no open | signoff routing |
| DRC | clean | 0 judged markers on the 54 of 270 windows that the check draws | signoff drc |
| Static IR, power | 3% per rail | 1.42% (VSS); 52.8 mW | signoff ir, power |
| Scan, reset, fanout, SLVT | as release 1.0 | 21 chains shift; no unknown control output; worst 32 sinks; 13.4% SLVT | own checks on run 29's layout |
| Views | read back, models within 5 ps of flat timing | pass, every port within 5.0 ps; LEF equal to release 1.0's | `make eco1-views-check` |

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
RTL assertions are armed by a sampled reset. Runs 18 and 19 placed the new
netlist at 53% and reached 55% at global route; run 23 ended at 55.4%.

## Building and testing

Tools needed: `signoff` (the sign-off command; only `SIGNOFF PASS` signs the
block off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 and GNU make, with the ORFS ASAP7 platform at
`$FLOW_HOME` (`/opt/orfs/flow`).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/meshlet_binner.toml --only lock,design,bench,coverage,mutants`,
the release 1.1 patch's checks (below), the flow through placement (which stops on an unconstrained endpoint, a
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
`build/meshlet_binner/views/` (section Release). `make signoff` also builds
release 1.1: once release 1.0's final database is written, the patched
sources, the cone stage and the later stages in `build/meshlet_binner_eco1/`
run beside release 1.0's GDS, views, sign-off and own checks (two jobs,
`make -j2` inside the target), then `signoff run
signoff/meshlet_binner_eco1.toml` (after release 1.0's sign-off run, so the
two never write runs/signoff.csv at once), every release 1.0 bench run on the
patched RTL, and the own checks on the release 1.1 layout. Each part writes
its status, and the target fails when either release fails or does not end.

The ECO stage extracts the routed database in a session of its own and
times it at both corners with the constraints read after the parasitics. A
database that meets setup, hold and slew goes on unchanged. Otherwise setup
is repaired by sizing and threshold swaps alone (5 ps margin), hold with
delay cells (10 ps margin) and slew by repair_design; only the new and
resized cells are legalised, the changed nets lose their wires, and the
router routes those nets alone while every other net is held as fixed
metal. Since the router does not judge corner spacing against held metal,
the router's own design-rule check then reads the written database around
each routed net, and a marker between a routed net and another net brings
that neighbour into a repeated route as a regular net (at most six routes).
The stage then extracts the result again and writes `6_eco.rpt` (before and
after, failing endpoints, cells added and resized, nets routed, route
attempts, router violations, markers left). In run 22 the route took two
attempts: 76 nets with three corner-spacing markers left, then 79 nets
with none (runs/15_corner_spacing.rst).

The sign-off configuration feeds static IR from assumed bumps (16 um pads, about
43 by 50 um apart for each rail). `make power-sources` prints that list for
the power grid as built, to be pasted into the configuration when the grid
changes.

Release 1.1 is built by the same `make signoff` after release 1.0 (section
Release 1.1). Its targets, in build order:

| Target | Step |
|---|---|
| `make eco1-source` | copies `rtl/`, `tb/`, `tests/` and `design.json` to `build/meshlet_binner_eco1/src/`, applies `eco/eco1.patch` and checks the patched cases against the model's release 1.1 cases |
| `make eco1-bench-1.0` | every release 1.0 bench run on the patched RTL (`signoff run --only design,bench`) |
| `make eco1-synth` | the patched RTL through the release 1.0 synthesis script and settings |
| `make eco1-route` | the cone stage, `flow/eco1.tcl`, on release 1.0's final database (`ECO1_RESUME=DIR` takes its first route and that route's check from DIR, an earlier run of the same inputs, for work on the marker loop; a release run leaves it unset) |
| `make eco1-eco`, `eco1-final`, `eco1-gds`, `eco1-views` | the release 1.0 ECO, final, GDS and views scripts on the cone stage's database |
| `make eco1-checks` | the own checks on the release 1.1 layout, and `make eco1-lef-check` (the release 1.1 LEF equals release 1.0's) |

`make views` writes the views of both releases (`views-1.0` and
`eco1-views`), and `make views-check` reads both back (`views-check-1.0`
and `eco1-views-check`, which also compares the two LEFs).

CI also applies the patch and runs `signoff run signoff/meshlet_binner_eco1.toml
--only lock,design,bench` and `make eco1-bench-1.0`, so that the patch cannot
go stale.

The reference model and its tests:

    python3 -m unittest discover -s model/tests -t .
    python3 model/generate_cases.py      # rewrites tests/cases (release 1.0)
    python3 model/generate_cases.py --release 1.1 --cases DIR   # the patched cases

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
| `signoff/` | sign-off configurations of release 1.0 (`meshlet_binner.toml`) and release 1.1 (`meshlet_binner_eco1.toml`) with their locked limits, and the pending list (signoff/pending, absent while nothing is pending) |
| `eco/` | `eco1.patch`, the RTL and test change of release 1.1, applied to a copy in the build folder |
| `scripts/` | the project's own checks, the view read-back and the hold table |
| `doc/` | specification, interface, integration reference, design review |
| `runs/` | run table, run records, layout pictures |

## Open

- Setup at SS is +4.7 ps after the ECO stage's sizing (run 23), on payload
  input paths that the global-route stage's 25 ps hold margin for ports
  slowed with two delay cells each; the margin was +20.5 ps in run 13.
- The final stage's own timing report reads the constraints before the
  parasitics, so its port budgets count from the clock arrivals before
  extraction: on run 22's final database it read setup +11.2 ps at SS where
  the same session with the SPEF read first read +5.0 ps, the ECO stage's
  figure (runs/15_corner_spacing.rst). The stage's file is unchanged, and
  only sign-off's figures are used.
- The ECO route has not met a DRT-1231 stop, so its retry on such a stop has
  not run.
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
  to 27 ps (setup and hold) optimistic at SS in run 23 (doc/integration.rst).
- The bump plan is an assumption (16 um pads, about 43 by 50 um apart for each
  rail), and the static IR figure rests on it.
- Mutant survivors and their reasons are in the specification's verification
  section.
- What sign-off does not cover, from its notes on run 23: DRC ran on 54 of
  the die's 270 windows (the others were not checked); the SRAMs carry no
  layout and were taken as their LEF pins in DRC and LVS; LVS traced the
  GDS's metal and vias to the cells' pins and extracted no device, since the
  kit has no LVS deck; equivalence and the RTL comparison ran with `scan_en`
  at 0, so the scan outputs were not compared there (`make scan-shift`
  shifts every chain instead).
- The ECO stage's marker check acts only on markers that name a routed net
  and another net. Markers on one net alone, and markers between held nets,
  are counted or left; in run 22 it listed six such markers that sign-off's
  routing check does not report.
- No check of release 1.0 is waived, and no item of release 1.0 is pending.

Release 1.1 (runs/17_release_1_1_eco.rst, runs/18_eco_marker_boxes.rst,
runs/19_eco_line_end_patches.rst, runs/20_release_1_1.rst):

- The release run of both releases takes 5 h 56 min on this machine (run 29:
  3 h 37 min to release 1.0's final database, then the cone stage, the ECO,
  final, GDS and views stages, the sign-off of release 1.1 and its own
  checks), more than the issue's 2 h 25 min for release 1.0 alone on another
  machine; a session that lands within six hours must start it in its first
  minutes.
- Run 29's clone lay in a folder without the locked limits beside it, so its
  lock check had nothing to compare (not applicable for both releases);
  `signoff run --only lock` of both configurations on the same signoff/
  files, in a checkout that has them, passed.
- The line-end patches mend corner markers after the route, on the routed
  net: 274 patches in runs 27 and 29 (75 on M2, 194 on M3, 5 on M4), each a
  rectangle that lengthens a routed shape beyond its end by at most 18 nm on
  M2 and M3 and 39 nm on M4. Sign-off's routing check and the deck
  judged them clean; the deck ran on 54 of the die's 270 windows, so most
  patches were judged only by the router's rules in the routing check.
- The cone stage lists markers of one routed net alone and does not act on
  them: 8 after the last route of runs 27 and 29 (metal spacing and end-of-line keep-out
  inside `net7420`, `net7427`, `net7368` and a clock leaf net). Sign-off's
  routing check reported none of them.
- The ECO stage's setup repair on run 27's database found one miss at SS
  (-6.4 ps, `payload_desc_slot[0]` to `u_payload.tri_count_q[2]`, through
  the release 1.0 net that the cone now loads further) and, with its 5 ps
  margin, worked over five endpoints: it gave three cells their SLVT twins,
  an inverter, the flop `payload_desc_slot[1]` and the hold delay cell
  `hold9655` (HB4xp67 in RVT, which has no SLVT twin, so a BUFx4 in SLVT);
  the release 1.0 ECO stage bars BUF cells for hold repair only, not for
  setup repair's swaps. `hold9655` is the second of the two hold delay cells
  on `payload_data[10]`'s input path, and `payload_desc_slot[1]` is the
  register behind `payload_data[1]`. Traced with the flat timing of the two
  final databases (func constraints, OpenROAD, run 23 against run 27): on
  `payload_data[10]` hold slack falls from +123.4 to +70.1 ps at SS and
  from +55.4 to +30.7 ps at FF, and setup slack at SS rises from +4.7 to
  +91.5 ps; on `payload_data[1]` hold slack at SS falls from +60.2 to
  +49.2 ps. That is why their timing models ask for up to 78 and 12.5 ps
  more hold at SS than release 1.0's. Sign-off still met hold at every port
  in both modes, but a top that met hold at these inputs with release 1.0's
  models by less than that margin must time them again.
- The router's check reports hundreds of markers between held release 1.0
  nets alone (122 to 566 in the tiles that run 27's checks covered), which
  sign-off's routing check does not report on release 1.0; the cone stage
  leaves them.
- The cone is the whole fan-in of the four flag registers (422 cells), not
  a minimal patch, since the patched netlist's gates match release 1.0's
  only in part; it adds load on `payload_desc_slot` and the flag registers,
  which slowed `error_flags[3:2]` and `scan_out[20]` by about 60 ps at SS
  (doc/integration.rst, section Release 1.1).
- The release 1.0 ECO stage loses a neighbour whose name holds brackets
  (it takes the escapes out of marker names). Release 1.0's markers named
  none, and release 1.1 runs a copy patched by `eco/eco1_flow.patch`; the
  release 1.0 file is unchanged.
- The clear run's replay-start scenario times its beat from the previous
  replay's start delay, which the specification does not fix; a change of
  that delay would fail the run as a misaligned scenario.
- The patched bench holds eleven of the twelve release 1.0 runs (the
  twelve-run limit leaves one slot for the clear run); the survivor-stall
  run is repeated on the patched RTL by `make eco1-bench-1.0`, which runs
  every release 1.0 run there.
