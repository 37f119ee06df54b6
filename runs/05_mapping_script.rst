Mapping script
==============

Runs 7 and 8 took the four-tester design through placement again after the
placement of run 5 had missed the clock by 302.6 ps on the reciprocal units.
The worst path there ran from a ``start`` copy through a ripple of 16
AO221/OA211 cells, although ``mlb_prefix_adder`` is written as a Kogge-Stone
tree. The platform's speed script (``&nf`` after repeated ``&syn2`` and
``&if -g``) had rebuilt the prefix adders as carry chains.

Run 7 changed only the mapping script, to the platform's ``abc_area.script``,
whose ``map -B 0.9`` step maps for delay. OpenSTA on the synthesized netlists
(1000 ps, 30 ps uncertainty, no wires) read:

.. code-block:: text

   speed script   wns +137.46 ps   59,947 cells   SLVT 13.7%
   area script    wns +339.47 ps   67,453 cells   SLVT 17.1%

Placed, run 7 read -218.8 ps, and its worst path was no longer in the cull
pipeline but in the replay expander's descriptor read, where ``desc_slot``
crossed the die to the binner's 32-to-1 descriptor multiplexer through a chain
of 20 buffers (about 600 ps) before the multiplexer itself:

.. code-block:: text

   Startpoint: replay_desc_slot[0]$_SDFFCE_PP1P_
   Endpoint: u_replay.pair_id_q[21]$_DFF_P_
   ...
   -218.8   slack (VIOLATED)

Run 8 registers the descriptor read in the descriptor file and takes the
data one cycle later in the replay expander. A pair never launches before
that edge, so the 16-cycle pair rate is unchanged (bench: 16 cycles a pair,
all twelve runs pass; mutants 28 of 30 and 17 of 20; coverage passes).

=====================  ==============  ==============  ==============
Figure                 Run 5           Run 7           Run 8
=====================  ==============  ==============  ==============
Synthesized cells      59,947          67,453          66,613
Core (um)              174.1 x 145.3   not kept        176.7 x 147.2
Setup WNS at SS (ps)   -302.6          -218.8          -189.6
Setup TNS at SS (ns)   -27.9           -16.6           -19.9
Setup WNS at FF (ps)   +245.9          +255.0          +256.1
Hold WNS at FF (ps)    -11.8           -12.0           -11.7
Global-route overflow  0               not kept        0
=====================  ==============  ==============  ==============

The worst path of run 8 is in the lane's
alignment stage. A registered alignment select drives one AND gate whose
output fans out to the whole 50-bit shifter row, and the placer buffers it
through eleven stages (about 600 ps) before the three-level XOR tree of the
sum:

.. code-block:: text

   Startpoint: u_cull.u_lane.g_align[1].g_level[0].g_bit[49].selected$_DFF_P_
   Endpoint: u_cull.u_lane.s3_sum[47]$_DFF_P_
   -189.6   slack (VIOLATED)

The fix is in the RTL: the decoded shift controls must be registered per
group of about 16 bits, so that no select drives the whole row, and kept
apart through synthesis. The register cloning stage only splits flops that
drive more than 32 sinks directly, so it does not reach a select behind a
gate. Not done in this run.

.. image:: placement_run8.png
   :width: 45%

.. image:: placement_run8_congestion.png
   :width: 45%

Not checked here: slack after the clock tree, the shift mode, and extracted
parasitics. Run 7's databases were overwritten by run 8.
