Cloning through repeaters and constant flops
============================================

Two changes of the cloning stage and the RTL were judged before the third
full pass, each on its own build of the earlier stages.

Fanout counted through repeaters (run 15)
-----------------------------------------

The specification's fanout rule counts the sinks that a cull-pipeline
register reaches, and a buffer or inverter tree splits the wire, not the
fanout. ``make fanout-slvt`` now counts the loads and ports that a register
reaches through BUF, INV and HB cells. On run 13's final database it fails:

.. code-block:: text

   fanout: FAIL 125 of 3436 cull-pipeline registers drive more than 32 sinks, worst u_cull.u_far_reciprocal.request with 291 sinks

The old count (38 over, through buffers only) missed the inverters. SDFHx1
has only QN, so most registers drive their loads through one inverter, and
the cloning stage counted the QN net alone. Timing-driven global placement
had also buffered some of those nets before cloning. The cloning stage now
walks the same trees, removes the placement buffers on the trees of the
registers over the limit (by name), halves the loads along the longer side
of their spread until each group holds at most 31, and gives every group but
the nearest a clone with its own copy of the inverters. Its planted fault
merges every clone back into its register, and the check fails on it (125
over, worst 414). On run 13's floorplan:

================================  ==============  ===============
At placement                      Run 13          Run 15
================================  ==============  ===============
Registers cloned, clones          2, 7            125, 160
Worst sinks through repeaters     291 (final)     32
Setup at SS (ps)                  +5.8            +2.6
Hold at FF before the tree (ps)   -11.9           -11.9
Area (um2)                        14,107          14,156
Flops, longest chain              9,320, 444      9,473, 452
================================  ==============  ===============

After the clock tree the stage gave +1.3 ps setup at SS and +9.5 ps hold at
FF, with 21 chains of at most 466 flops. Equivalence and the comparison with
the RTL need a routed netlist and were left to the full pass.

Constant flops removed in the RTL (run 16)
------------------------------------------

Run 13's synthesis kept 201 flops whose D input is tied to a constant,
because ``opt -keepdc`` does not remove them. The RTL now holds only the bits
that can change (the specification's freeze note lists them). The booth row
bits that were left out were each proved constant for any digits with Yosys
``sat``. ``make row-masks`` now repeats that proof from the RTL's own masks,
in CI, and fails on a copy with one mask bit dropped.

====================================  ==============  ===============
Synthesis                             Run 13          Run 16
====================================  ==============  ===============
Cells                                 66,941          65,592
Flops                                 9,313           9,107
Flops with a constant input           201             0
Area (um2)                            13,114.6        12,923.0
====================================  ==============  ===============

``signoff run --only lock,design,bench,coverage,mutants`` passed on the new
RTL (99.24% lines, 98.55% branches, mutants 30 of 30 and 17 of 20 control),
as did ``make reset-x`` and the comparison with the RTL on a database of the
synthesized netlist alone (9,120 registers and 652 macro inputs proved).
A comparison of run 13's netlist with the new RTL was tried and fails on the
renamed axis register bits and on the removed flops, as expected, so the
claim that no port changes rests on the bench and the proofs above.
