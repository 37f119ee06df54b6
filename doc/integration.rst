=====================================
Meshlet binner integration reference
=====================================

The meshlet binner, ``meshlet_binner``, is delivered as a hardened block of
179.064 x 149.580 um. Each graphics processing cluster holds one instance,
twelve in the chip. It has one clock, one synchronous reset, four
valid/ready streams, four error flags and 21 scan chains. Signals route on M1
to M7 inside the block, M8 and M9 carry only its power grid, and the M9
straps are its supply pins. The block's behaviour at the ports is given in
the Meshlet binner interface specification, and the packet and beat formats
in the Meshlet binner specification, sections Record packets and Beats.

Every figure below names the run that produced it. Run 23 is the release
run of release 1.0: one ``make signoff`` in a clean checkout of commit
46f41b6 with an empty build folder, whose sign-off verdict is SIGNOFF PASS
and whose own checks all passed (section `Open items`_). Figures that rest
on the SRAMs' typical-only views are estimates (section `Estimates`_).
Run 29 is the release run of release 1.1: one ``make signoff`` in a clean
clone of commit be7f44d with an empty build folder, which rebuilt release
1.0 with run 23's databases and figures, applied the ECO, and ended SIGNOFF
PASS for both releases with every own check passing (section
`Release 1.1`_).

Views
=====

``make views`` writes the views from the final database into
``build/meshlet_binner/views``, and ``make views-check`` reads each of them
back in the tool that takes it at the top.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``meshlet_binner.gds``
     - Layout, top cell ``meshlet_binner``. The ten SRAM cells
       (``fakeram7_256x32``, ``fakeram7_64x256``) are placed but empty,
       because the kit ships no layout for them.
   * - ``meshlet_binner.lef``
     - Abstract: size, signal pins, supply pins on the M9 straps, and
       obstructions on M1 to M9 over the whole block except a band of
       0.256 um along its south edge (run 23), which a routing halo at the
       top should cover. From release 1.2 on, the outline and every pin
       shape are held to release 1.0's by ``make lef-check``, against a
       table written once from release 1.0's LEF. The obstructions follow
       each layout and may differ between releases.
   * - ``meshlet_binner_slow.lib``, ``meshlet_binner_fast.lib``
     - Timing models at SS (0.63 V, 100 C) and FF, for setup (read with
       ``read_liberty -max``).
   * - ``meshlet_binner_slow_early.lib``, ``meshlet_binner_fast_early.lib``
     - The same models with each output's clock-to-output arc on its early
       path, for hold (read with ``read_liberty -min``).
   * - ``meshlet_binner.v``
     - Netlist after scan insertion and layout, with the scan ports, without
       tap, fill and decap cells.
   * - ``meshlet_binner.spef``
     - Parasitics of the final layout, one set for every corner.
   * - ``meshlet_binner.func.sdc``, ``meshlet_binner.shift.sdc``
     - Constraints of the functional and scan-shift modes as the timer
       reads them at SS. Port delays refer to the clock pin of the register
       nearest the mean clock arrival at SS, the one that sign-off chooses
       there, so these files serve flat timing of the block's netlist.

Each timing model is written in a session of its own, so that the fast model
does not take the slow clock-to-output delays. ``clk`` has no driving cell
there, because the writer counts the clock port's driver into every arc, and
gets a 30 ps transition instead. The clock-to-output tables are set to the
block's own arrival from its registers at the specified 4 fF load, without
derates, and output pins carry no capacitance of their own, because on run
13's layout the writer's arcs came out up to 12 ps high and its output pins
carried the block's wire to the pin a second time (up to 58 ps on
``scan_out`` at SS). The writer takes no derate into the setup and hold
arcs, so these are measured in the same session with the constraints'
derates (0.95 and 1.05 on cells and nets, 0.90 and 1.10 on the SRAMs) and
the specified ``BUFx4_ASAP7_75t_L`` at each data input, less the delay that
the timer gives that driver into the pin's capacitance, which is that of the
whole port net. They are single values, so they hold for that driver. The
Liberty header names the clock transition and the driver. The models carry
the block's clock insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk``, so a top with propagated clocks
times the ports from the clock at the block's pin. With ideal clocks,
OpenSTA takes that insertion out of every arc. The outputs
``survivor_data[31:29]``, zero by the packet format, are driven by tie cells
and have no clock-to-output arc; the views stage lists them, and ``make
views-check`` fails if either view gives them an arc.

A top applies 5% of on-chip variation to the instance as cell derates,
which scale the clock-to-output arcs, and no ``-cell_check`` derate, since
the setup and hold arcs carry the block's derates already. A global
``set_timing_derate -cell_delay`` of the same values does the same. It needs
no extra clock uncertainty on the instance (section `Model accuracy`_). A top
reads the models of one corner as

.. code-block:: tcl

   read_liberty -corner slow -max meshlet_binner_slow.lib
   read_liberty -corner slow -min meshlet_binner_slow_early.lib
   set_timing_derate -early 0.95 -cell_delay [get_cells u_meshlet_binner]
   set_timing_derate -late 1.05 -cell_delay [get_cells u_meshlet_binner]

Ports
=====

The handshake of each stream and the order and content of its transfers are
given in the Meshlet binner interface specification, sections Transfers,
Record stream, Survivor stream, Payload stream, Replay stream and Error
flags. Signal pins are 0.024 um wide and 0.3 um deep, on M4 on the west and
east edges and on M5 on the north edge. Positions are in um from the block's
lower left corner, as placed in run 23.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 8 7 17 14 14

   * - Ports
     - Dir
     - Width
     - Edge
     - Layer
     - Position (um)
     - Max delay (ps)
     - Peer
   * - ``record_valid``, ``record_data``
     - in
     - 1, 256
     - west
     - M4
     - y 96.44 to 145.60
     - input 450
     - dispatcher
   * - ``record_ready``
     - out
     - 1
     - west
     - M4
     - y 96.25
     - output 450
     - dispatcher
   * - ``survivor_valid``, ``survivor_data``
     - out
     - 1, 32
     - west
     - M4
     - y 86.94 to 93.08
     - output 450
     - dispatcher
   * - ``survivor_ready``
     - in
     - 1
     - west
     - M4
     - y 86.75
     - input 450
     - dispatcher
   * - ``payload_valid``, ``payload_data``
     - in
     - 1, 128
     - north
     - M5
     - x 77.15 to 101.72
     - input 650
     - dispatcher
   * - ``payload_ready``
     - out
     - 1
     - north
     - M5
     - x 101.92
     - output 650
     - dispatcher
   * - ``replay_valid``, ``replay_data``
     - out
     - 1, 96
     - east
     - M4
     - y 129.13 to 147.56
     - output 500
     - raster setup
   * - ``replay_ready``
     - in
     - 1
     - east
     - M4
     - y 128.94
     - input 500
     - raster setup
   * - ``clk``
     - in
     - 1
     - west
     - M4
     - y 74.80
     -
     - cluster clock tree
   * - ``rst_n``
     - in
     - 1
     - west
     - M4
     - y 74.03
     - input 500
     - cluster reset
   * - ``error_flags``
     - out
     - 4
     - west
     - M4
     - y 68.22 to 68.80
     - output 500
     - status
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 21
     - west
     - M4
     - y 1.98 to 6.01
     - input 500
     - test
   * - ``scan_out``
     - out
     - 21
     - west
     - M4
     - y 6.20 to 10.04
     - output 500
     - test

The delays are the specification's port budgets in mode ``func`` (Meshlet
binner specification, section Timing). They count from the mean clock arrival at the block's registers,
which the cluster's tree aligns with its own registers (section Clock_). An
input delay is the latest arrival of the signal at the pin after that edge,
so the block keeps the rest of the period. An output delay is the time that
the receiver needs before the next edge, so the block's output must arrive
that much before it. Every minimum delay is 0: an input must not change at
the pin before the clock edge at the block's registers, and an output may
change right after it. Inputs are specified with a ``BUFx4_ASAP7_75t_L``
driver and outputs with a 4 fF load. In mode ``shift`` every port has 5,000
ps both ways.

The payload return crosses the cluster with no retiming flops. Its 650 ps
budget leaves the block 350 ps for data and for ready, so the dispatcher's
clock-to-output and the channel to the north pins must take at most 650 ps,
and so must the channel back from ``payload_ready`` with the dispatcher's
setup.

Every input lands in a flop with at most one gate in front of it, and every
output leaves a flop, so no path runs through the block from an input to an
output. ``record_data`` bits 196 to 239 and 243 to 247 are not read by any
packet type and have no timing arc.

Clock
=====

``clk`` runs at 1.0 GHz in mode ``func`` and at 100 MHz in mode ``shift``,
with 30 ps of setup and 8 ps of hold uncertainty. In run 23 the block's tree
drives 9,275 clock pins, those of the 9,265 flops and the ten SRAMs, which
is the count that sign-off gives. The 127 clock gates sit inside the tree
and are not part of that count. The port budgets count from the mean clock
arrival at the block's registers, so the cluster's tree must balance the
block's ``clk`` pin one insertion delay ahead of the cluster's own
registers.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure (run 23)
     - SS
     - TT
     - FF
   * - Insertion delay from the ``clk`` pin to the mean register, with a
       30 ps transition at the pin (ps)
     - 260.9
     -
     - 160.3
   * - The same with a ``BUFx4_ASAP7_75t_L`` driving the pin, as sign-off
       measures it (ps)
     - 281.5
     - 208.6
     - 167.8
   * - Port registers, largest distance from that mean (ps)
     - 28.5
     - 20.5
     - 16.2
   * - Clock tree path in the models, rise, early to late (ps)
     - 223.7 to 320.0
     -
     - 136.1 to 208.6
   * - Capacitance of the ``clk`` pin in the models (fF)
     - 14.8
     -
     - 15.8

The first row comes from ``make views-check`` on run 23's layout, the second
and third from sign-off (``clock_arrival_clk_func_*``, ``port_skew``), which
holds the port registers within 50 ps of the mean. The clock tree path spans
every clock pin, the SRAMs' included. The largest skew between any two
registers of the block is 67.2 ps. Sign-off measures the clock transition at
TT only, where the worst at the flops' 9,265 clock pins is 49.9 ps. Neither
sign-off nor the project's own checks measure it at SS or FF. At those
corners the clock pins are covered only by sign-off's general slew check,
which holds every pin to the library's 320 ps limit. The models assume a
30 ps transition at ``clk``, and the cluster's tree should deliver about
that. A slower edge adds to the insertion delay, as the driver of the second
row does.

Reset
=====

``rst_n`` is active low and synchronous to ``clk``, with a 500 ps input
budget. It must be low for at least three consecutive sampled edges. There is
one clock domain, so a reset clears the whole block: configuration registers
to zero, bin size 64, batch open and empty, queues empty, ``error_flags``
zero. The SRAM contents survive and are unused.

The ports are held in reset one edge ahead of the logic behind them and
released one edge after it, so no transfer completes while that logic is in
reset. With e0 the first edge that samples ``rst_n`` low and r0 the first
that samples it high again, ``record_ready``, ``payload_ready``,
``survivor_valid`` and ``replay_valid`` are low from the cycle after e1 to
the cycle after r0+2, transfers at e0 and e1 are lost, and the first
transfer can complete at r0+4. The Meshlet binner interface specification,
section Reset, and the Meshlet binner specification, section Reset, give the
edges in full.

Scan
====

Every flop is a scan flop, in 21 chains stitched by clock leaf. Each chain
starts behind a buffer at its ``scan_in`` pin and ends at its ``scan_out``
pin. The scan flops (``SDFHx1_ASAP7_75t_L`` and its larger sizes) have only an
inverted output, so a chain of odd length shifts its data out inverted.
``make scan-shift`` shifted a pattern through every chain of run 23's final
netlist and found these lengths, 9,265 flops in all:

=====  =====  ============
Chain  Flops  Output
=====  =====  ============
0      445    inverted
1      436    not inverted
2      443    inverted
3      440    not inverted
4      437    inverted
5      444    not inverted
6      443    inverted
7      441    inverted
8      445    inverted
9      435    inverted
10     444    not inverted
11     437    inverted
12     442    not inverted
13     443    inverted
14     445    inverted
15     438    not inverted
16     440    not inverted
17     447    inverted
18     434    not inverted
19     443    inverted
20     443    inverted
=====  =====  ============

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The lengths and
inversions follow the layout and change with every run, so a test program
takes them from the shift simulation of the run that it tests.

``scan_en`` selects the mode and must be static within each: 0 in ``func``
(functional operation and scan capture) and 1 in ``shift``, at 100 MHz.
``scan_en`` is also the test enable of every clock gate, so all gates are
open in shift. The block's own layout timed ``scan_en`` with ten cycles of
the functional clock, so the top must change it only between modes, with at
least 10 ns between the change and the next shift or capture edge. The
SRAMs' chip enables are held low while ``scan_en`` is high. The SRAMs
themselves are not on any chain.

Above the block the chains can be joined to the cluster's chains or fed from
a compressor. In shift the ports have 5,000 ps of budget for setup and, as
in ``func``, none for hold: ``scan_in`` must not change before the clock
edge at the block's registers, and a flop of the cluster that captures
``scan_out`` is checked for hold against the early models. A cluster chain
flop on the tree that is balanced to the block (section Clock_) needs no
lockup latch at the boundary, but its hold is checked like any other. In
run 23 the block met hold in both modes at every corner with this 0 ps
budget, on the ``scan_in`` paths too.

Power
=====

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure (run 23, workload run, TT)
     - Value
   * - Power of one instance
     - 52.8 mW
   * - of which the ten SRAMs
     - 44.8 mW
   * - of which the clock tree
     - 2.6 mW
   * - of which leakage
     - 1.4 mW
   * - Twelve instances
     - 633.4 mW
   * - Static IR drop, VDD
     - 0.84% (5.9 mV)
   * - Static IR drop, VSS
     - 1.42% (9.95 mV)

The power comes from the testbench's sustained workload run at 1.0 GHz
(``+test=workload``), with the activity of a simulation without cell delays,
so glitch power is left out. The SRAMs' share rests on their views and on the
1.5 mW for each 256x32 macro and 3 mW for the 64x256 that the sign-off
configuration assigns them, so it and the drop are estimates. The drop is
measured at TT (0.7 V). In run 23 it peaks in the south-east, on VDD at the
clock buffer ``clkbuf_sram_0`` and on VSS at the triangle bank ``g_bank[2]``.

The specification allows 3% of drop on each rail. A top's own drop adds to
the block's, so the top's grid and bumps have 2.2% of VDD and 1.58% of VSS
left at the block's straps, on the bump plan below.

The grid is a mesh of 2.0 um straps at a 7.2 um pitch on M8 (horizontal)
and M9 (vertical), VDD and VSS alternating, joined through M7 to straps on
M5 and M6 and to the cell rails. The M9 straps are the supply pins, 24 of
VDD and 25 of VSS, from y = 1.071 to 148.509 um. The M8 straps lie under an
obstruction.

The chip's bump plan is not known yet. Sign-off's IR analysis assumed 16 um
supply pads centred as below, directly over the M9 straps. Each pad feeds
every M9 strap of its net that lies under it, at points 2 um apart along the
strap over the pad's height, and these points are the sources that the
sign-off configuration gives the analysis.

.. list-table::
   :header-rows: 1
   :widths: 10 10 32 16 32

   * - Rail
     - Pads
     - Pad centres x (um)
     - Pad centres y (um)
     - M9 straps fed by each pad
   * - VDD
     - 12
     - 29.88, 73.08, 116.28, 159.48
     - 25, 75, 125
     - 3
   * - VSS
     - 10
     - 5.08, 48.28, 91.48, 134.68, 177.88
     - 50, 100
     - 3, and 2 at x 5.08 and 177.88

The pad centres are 43.2 um apart across and 50 um up for each rail, with
the rails staggered. The VSS pads at x 5.08 and 177.88 reach past the west
and east edges of the block, so each of them feeds only two straps. Their
sources are centred at x 8.68 and 174.28, 39.6 um from those of the next VSS
pad, where every other pad's sources lie 43.2 um from its neighbours'. The
top must provide bumps at that density or feed the M9 straps as well, or the
drop must be analysed again with its plan.

Timing exceptions
=================

The constraints hold no false path, no clock group and no disabled arc.
Every exception is in this table.

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - Constraint
     - Mode
     - Reason
     - What it asks of the top
   * - ``set_case_analysis 0 scan_en``
     - ``func``
     - Functional operation and scan capture run with ``scan_en`` low.
     - Hold ``scan_en`` at 0 throughout functional mode and capture.
   * - ``set_case_analysis 1 scan_en``
     - ``shift``
     - Scan shift holds ``scan_en`` high, which selects every scan input
       and opens every clock gate.
     - Hold ``scan_en`` at 1 throughout shift.
   * - ``set_multicycle_path 10 -setup``, ``9 -hold``, from ``scan_en``
     - layout only
     - The layout flow leaves ``scan_en`` free, so that shift paths get hold
       repair, and gives its paths ten cycles.
     - Change ``scan_en`` only between modes, at least 10 ns before the
       next active edge.
   * - ``set_timing_derate`` of 0.90 and 1.10 on the SRAM cells
     - both
     - The SRAM views are typical only, so their delays get 10% where the
       cells get 5%.
     - None. Paths through SRAMs stay inside the block.

The timing models were written from the layout form of the functional
constraints, so they carry the scan ports' arcs too. Their ``scan_en`` arcs
are plain one-cycle checks, which the top's case analysis switches off.

Model accuracy
==============

``make views-check`` times a wrapper with one instance of the block on the
models at SS and FF, with the specification's port budgets and the derates
above on the instance, and compares every port with flat timing of the
routed database under the constraints' own derates, one corner a session. A
port's gain is the slack that the models give it above flat timing: setup
and hold at the inputs, and at the outputs the setup and hold slack that
follows from the clock-to-output arrival. The check fails when a port is
more than 1 ps optimistic (gain above +1 ps) or more than 10 ps pessimistic
(gain below -10 ps). The table gives the lowest and highest gain on the
release 1.0 layout of run 29, with the views of that run and with views
rewritten from the same layout by the release 1.2 views stage:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Gain (ps)
     - SS, inputs
     - SS, outputs
     - FF, inputs
     - FF, outputs
   * - Release 1.0 views of run 29
     - +12.1 to +26.5
     - -0.1 to +0.1
     - +6.5 to +14.3
     - -0.1 to +0.1
   * - Rewritten by the release 1.2 views stage
     - -0.1 to +0.1
     - -0.1 to +0.1
     - -0.1 to +0.1
     - -0.1 to +0.1

``scan_en``, which the check times with its ten cycles on both sides, is
left out of the inputs column. The older views read its setup 114.9 ps
optimistic at SS and 80.1 ps at FF, and the rewritten ones within 0.1 ps.
The setup and hold arcs of the release 1.0 and 1.1 views carry no derate, so
a top had to add the largest input gain as clock uncertainty on the
instance's ``clk`` pin (27 ps at SS and 15 ps at FF). A top that kept that
margin with the rewritten models counts it twice. The table is in
``build/meshlet_binner/views_check/compare.txt`` after ``make views-check``,
with the ports of the largest gains.

Estimates
=========

The SRAMs' Liberty views (``fakeram7_256x32``, ``fakeram7_64x256``) are
typical only, and sign-off scales their delays by 10% where the cells get
5%. Every figure that rests on them is an estimate: the slack of the paths
into and out of the SRAMs, the models' clock tree path, which spans the
SRAMs' clock pins too, the SRAMs' power and the IR drop. The port arcs and the
insertion delay start and end at flops and use the cells' own SS and FF
views, with the SRAMs only as loads on the clock tree.

Release 1.1
===========

Release 1.1 adds one record packet, type 0x07, which clears the error flags
in band (Meshlet binner interface specification, section Clearing the
flags). Nothing else changes at the ports: the same ports, pins, pin order,
outline, clock tree and scan chains, so integration keeps the release 1.0
LEF. At be7f44d, ``make eco1-lef-check`` compared the two files byte for
byte. A release 1.0 driver that never sends type 0x07 sees no difference,
except that a packet of that type no longer sets flag 0 and instead clears
the flags that its bits 3 to 0 select.

The change is an ECO on the release 1.0 final database. The cone stage
replaced the next-state logic of the four flag registers with 422 cells from
the patched netlist and removed 13 cells of the old logic, in the unpacker
and the payload writer and on the path between them. In run 29, the
release run (runs/20_release_1_1.rst), which wrote the same routed database
as run 27 (runs/19_eco_line_end_patches.rst), it routed
1,316 nets again on M2 to M7: the cones' own nets, the release 1.0 nets whose
M1 or M2 wires crossed the new cells, and 2 neighbours of one of them. It
lengthened routed wires at 274 line ends (75 on M2, 194 on M3, 5 on M4, by
at most 18 nm on M2 and M3 and 39 nm on M4) where they stood corner to
corner with a held wire. Every other wire, the power grid and the macros
are unchanged. The release 1.0 ECO stage then mended a setup miss of -6.4 ps
at SS (``payload_desc_slot[0]`` to ``u_payload.tri_count_q[2]``, through the
net that the copied logic loads further) by giving three cells their SLVT
twins, one of them a hold delay cell replaced by a BUFx4, and routed 11 nets
again.

The timing models differ from release 1.0's where the copied logic loads a
register that drives a port, and at two payload inputs. At be7f44d,
``scripts/eco1_lib_diff.py`` compared every arc of the two releases' views
(run 27 against run 23). At SS, the clock-to-output arcs of
``error_flags[3]`` and ``error_flags[2]`` are up to 71.7 and 70.3 ps
slower, because the flag registers now also feed
their copied next-state logic, and ``scan_out[20]`` up to 61.4 ps slower,
because its chain ends at ``payload_desc_slot[4]``, which the refused-header
logic now reads too (run 24: 61.6, 59.1 and 63.7 ps). ``error_flags[1]`` is
up to 14.1 ps slower. ``payload_data[10]`` asks for up to 78.4 ps more hold
and 84.1 ps less setup at SS (32.6 and 35.1 ps at FF), and
``payload_data[1]`` up to 12.5 ps more hold and 14.4 ps less setup (run
24's models moved no payload input by more than 7.6 ps). Both come from the
ECO stage's setup repair: ``hold9655``, the second hold delay cell on
``payload_data[10]``'s input path, became a BUFx4 in SLVT, and
``payload_desc_slot[1]``, the register behind ``payload_data[1]``, its
SLVT twin. In the flat timing of the two final databases (run 23 against
run 27, func constraints), ``payload_data[10]``'s hold slack falls from
+123.4 to +70.1 ps at SS and from +55.4 to +30.7 ps at FF, and
``payload_data[1]``'s from +60.2 to +49.2 ps at SS. A top that met hold at
these inputs with release 1.0's models by less than that must time them
again. Every other arc moved by at most 7.5 ps at SS and 6.0 ps
at FF, and the clock tree path by at most 1.9 ps. Sign-off of runs 27 and 29 met
every port budget in both modes, with the worst setup at +5.6 ps at SS
(``payload_data[126]``) and the worst hold at +10.3 ps at FF.

Run 29 signed release 1.1 off (SIGNOFF PASS, section `Open items`_). Its
views, which ``make views`` wrote at be7f44d into
``build/meshlet_binner_eco1/views/``, are the ones for hand-off. The model
differences above were measured on run 27's views, which come from the same
final database.

Release 1.2
===========

Release 1.2 is the release 1.1 function with two repairs of the record and
payload streams, laid out again from its RTL, as a drop-in replacement: the same ports, pins, pin order, outline, macro places
and power grid. ``make lef-check`` compares its LEF's outline and pin shapes
with release 1.0's table; its obstructions follow the new layout and may
differ (section `Views`_). It is not signed off: its first release run, run 32
on 7cef5ea, ended ``SIGNOFF FAIL`` (runs record Release run 1.2), and release
1.1 stays the release for hand-off. Run 32 missed hold at FF by 0.8 ps on the
path from ``replay_ready`` to ``u_replay.pop_q``, the 60 ps clock slew limit
at TT on 19 register clock pins (62.1 ps), the power goal (52.72 mW against
52.5 mW) and the clock skew goal; its LEF equals release 1.0's, and setup
(+13.9 ps at SS), cell area (9,495 um2) and hold cells (833) meet their
goals. Run 32's RTL predates the two stream repairs below. Run 34 lays out
the repaired RTL (runs record Release 1.2 repairs) and ended ``SIGNOFF
FAIL`` on 32 corner-spacing markers that its ECO route left, with setup
+11.6 ps at SS, hold +9.9 ps at FF, 9,364 um2 of cells, 52.49 mW, clock
slew within its limit, a mean insertion delay of 287.2 / 171.8 ps and 57.1
ps of skew at SS. Run 35 lays out the admission repair as well (runs record
Release 1.2 with the admission repair). It has no routing or DRC marker and
its views pass the project's check, and it ended ``SIGNOFF FAIL`` on the
area and power goals (9,604.7 um2, 52.71 mW), with setup +15.6 ps at SS,
hold +9.9 ps at FF, a mean insertion delay of 289.8 / 173.7 ps and 73.7 ps
of skew at SS; the figures below are run 32's unless named.

What changes for a top against release 1.1:

- The batch closes to admission at the decision of its 32nd survivor, so no
  packet is taken from edge h + 24 of the record that fills it until the
  batch opens again. Release 1.1 could take one packet at h + 24, which was
  then held for the next batch, or, for a clear, acted before the batch's
  payload. Both survivors held for the next batch now wait for payload from
  the end of the replay that releases them. In release 1.1 slot 1 waited
  one cycle later, so its header taken at the first edge after the replay
  set error flag 2. ``record_ready`` is high again after a replay one cycle
  earlier than in release 1.1, and stays low while a held survivor that has
  just entered the survivor or rectangle queue leaves no room for one more
  entry (interface specification, Record stream). A driver that keeps to
  the interface specification needs no change.
- The clock tree is balanced again. The goal is a mean insertion delay at the
  register clock pins within 10 ps of release 1.1's (281.5 ps at SS and
  167.8 ps at FF, with a ``BUFx4_ASAP7_75t_L`` driving ``clk``) and at most
  35 ps of skew at SS, against 67.2 ps in release 1.1. ``make clock-tree``
  reports both on the final layout, SRAM clock pins apart. On run 32's final
  layout it read a mean of 284.3 ps and 54.1 ps of skew at SS, and 170.3 ps
  and 32.3 ps at FF, so the means meet their band and the skew goal is
  missed; the SRAM clock pins arrive at 227.9 to 259.7 ps at SS and 136.4 to
  153.5 ps at FF. Sign-off's own figures are a latency of 284.3 ps and a
  skew of 54.1 ps (release 1.1: 281.5 and 67.2 ps).
- The timing models carry the block's derates in their setup and hold arcs,
  and a top applies 5% cell derates to the instance and no extra clock
  uncertainty (section `Model accuracy`_). On run 32 every port group of the
  models read within 0.1 ps of flat timing under the derates, at SS and FF. Release 1.1's instance
  uncertainty of 27 ps at SS and 15 ps at FF is dropped.
- Every port arc and the clock tree path come from a new layout, so a top
  times the instance again with the release 1.2 models; no arc can be
  carried over from release 1.1's. The block keeps release 1.0's port
  budgets.

Open items
==========

Run 23 ended SIGNOFF PASS: 29 checks passed and 5 had nothing to judge
(frozen, antenna, rebuilt, levels, record), and no item is pending.
Setup and hold are met in both modes at every corner, with the worst setup
at +4.7 ps at SS and the worst hold at +30.7 ps at SS, +19.6 ps at TT and
+10.4 ps at FF. The project's own checks after sign-off (floorplan, scan
shift, reset on the netlist, fanout and SLVT share, views check) all
passed.

What sign-off did not cover, from its notes on run 23:

- DRC ran on 54 of the die's 270 windows; the other windows were not
  checked.
- The SRAMs carry no layout and were taken as their LEF pins in DRC and LVS.
  LVS traced the GDS's metal and vias to the cells' pins and extracted no
  device, since the kit has no LVS deck.
- Equivalence and the RTL comparison ran with ``scan_en`` at 0, so they did
  not compare the scan outputs; ``make scan-shift`` shifted every chain of
  the final netlist instead.
- Power and IR drop take the SRAMs' power from their Liberty views, and the
  activity from a run without cell delays, so glitch power is left out.

What the integrating team should know beyond sign-off:

- The setup slack at SS is +4.7 ps, on ``payload_data`` input paths that run
  through two hold delay cells each, added for the ports' hold margin at
  global route. A top that misses its ``payload_data`` budget at the block's
  edge takes it from this margin.
- The timing models are optimistic at the inputs under derates, by up to
  27 ps at SS and 15 ps at FF (section `Model accuracy`_).
- The bump plan behind the IR figure is an assumption that the top must
  meet (section `Power`_).

Run 20, before the release, failed sign-off on three M3 corner-spacing
markers that the ECO stage's route left beside held neighbours; the ECO
stage now
checks the routed nets' surroundings with the router's own design-rule check
and routes the neighbours again, and run 23's ECO route left none.

Release 1.1 is signed off. Run 24, its first build, ended SIGNOFF FAIL
on routing (257 corner-spacing and 4 end-of-line markers between nets that
the ECO routed and neighbours held as fixed metal) and DRC (100
corner-spacing errors in the sampled windows). The router's check does not
see corner errors against a held net's fixed metal (run 26's probe), so the
cone stage of be7f44d lengthens the routed wire at each corner marker after the
route and checks again. Run 29, the release run, ended SIGNOFF PASS for
``meshlet_binner_eco1``, release 1.1's sign-off configuration at be7f44d
(29 checks passed; lock, antenna, rebuilt, levels and record not applicable): routing and DRC clean, setup
+5.6 ps at SS and hold +10.3 ps at FF, frozen ports, pins, outline, clock
tree and placement, and every goal met (422 cells added, 13 removed, 1,324
nets routed again); the own checks on its layout passed, and release 1.1's
LEF equals release 1.0's. The lock check had nothing to compare in that
run (its clone lay without the locked limits beside it); ``signoff run
--only lock`` on the same files passed.
