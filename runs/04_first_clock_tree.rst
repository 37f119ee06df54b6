First clock tree
================

The clock tree was built on the fenced four-tester placement (run 5). The ten
SRAMs leave the clock net while the tree is built and then join the leaf of
the ungated register tree whose flops lie nearest their clock pins, 3 to 28 um
away. The constraints are read again with ``clock_tree_built`` set, so that
port budgets count from the mean arrival at the registers, and setup and then
hold are repaired at both corners in one session.

.. code-block:: text

   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 412
   [INFO CTS-0102]  Path depth 3 - 3
   Clock clk
    348.36 source latency u_replay.issue_step_q[3]$_SDFF_PN0_/CLK ^
   -147.06 target latency u_replay.u_vertex_file.u_staging_gate.u_icg/CLK ^
   [INFO RSZ-0032] Inserted 8476 hold buffers.

The skew that the tool reports is to a clock gate's own clock pin, which the
tree drives ahead of the registers by design.

=============================  ==============  ===================
Figure                         Placement       After tree, repair
=============================  ==============  ===================
Setup WNS at SS (ps)           -302.6          -69.5
Setup TNS at SS (ns)           -27.9           -1.6
Setup WNS at FF (ps)           +245.9          +152.5
Hold WNS at FF (ps)            -11.8           +6.5
Hold WNS at SS (ps)            +4.3            +13.3
Utilization                    54.1%           58%
=============================  ==============  ===================

Setup repair leaves 34 endpoints, all in the reciprocal unit of the cull
pipeline, so the remaining 70 ps must come from the RTL. Hold repair put 8,476
buffers in, 4.4% of the area, nearly one for each scan link, because a
flop's QN drives the next flop's SI over a short wire and the flow asks for
10 ps of hold margin at FF. Ordering each chain by clock-gate branch, or a
smaller margin, would cut that number. Hold at FF is 6.5 ps, short of the
margin after legalization.

Not checked here: extracted parasitics, the shift mode, and the clock-pin
slew limit of 60 ps at the typical corner.
