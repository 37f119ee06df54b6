Placement closure
=================

Runs 10 and 11 took the design from the -189.6 ps of run 8 to a met clock at
placement, with scan flops, clock gates, 5% OCV and 30 ps uncertainty at SS.

Run 10 decodes the lane's alignment shift in stage c + 2. Each term's distance
becomes one-hot byte and bit selects and two thermometer codes for the sticky
mask, and the extra place for a window without a top bit is computed from the
product's top bit before the stage register. Stage c + 3 then shifts in two
AND-OR levels from registered selects. The lane left the list of failing
paths, and the replay's descriptor read came to the top:

.. code-block:: text

   Startpoint: replay_desc_slot[0]$_SDFFCE_PP1P_
   Endpoint: replay_desc_id[7]$_DFF_P_
     76.3   76.3 ^ replay_desc_slot[0]$_SDFFCE_PP1P_/QN (SDFHx1_ASAP7_75t_L)
     ... 15 buffers ...
     35.2  590.1 v _062004_/Y (INVx4_ASAP7_75t_R)
     ... 7 BUFx16f ...
   -263.2   slack (VIOLATED)

The binary slot selected one of 32 descriptors, so each select bit fanned out
to about 500 multiplexer inputs across the descriptor file. The other failing
group (the reciprocal units' ``first_term`` and the near adder's ``s1_small``)
started at clones of wide registers. A clone is an SDFHx1, which took 255 ps
to drive its 30 sinks, and the flow had every scan flop on its dont-use list,
so repair could not size it.

Run 11 sends the replay's pick to the descriptor file as a one-hot select
(``head_lowest`` registered beside the binary slot), allows the SDFHx1 to
SDFHx4 sizes in the layout stages, and adds a setup repair after detailed
placement, as in any placement stage. The bench passes unchanged (record
interval 10, latency 22, 16 cycles a pair).

.. code-block:: text

   Iter | Resized | Inserted |   WNS    |  Viol
      0 |       0 |        0 | -160.736 |   112   u_cull.u_near_adder.s1_small[3]
  final |       9 |        0 |    0.283 |     0
   [INFO RSZ-0051] Resized 9 instances: 1 up, 0 up match, 0 down, 8 VT

=====================  ==============  ==============  ==============
Figure                 Run 8           Run 10          Run 11
=====================  ==============  ==============  ==============
Synthesized cells      66,613          66,696          66,501
Core (um)              176.7 x 147.2   176.7 x 147.2   177.1 x 147.7
Setup WNS at SS (ps)   -189.6          -263.2          +1.8
Setup TNS at SS (ns)   -19.9           -11.9           0
Setup WNS at FF (ps)   +256.1          +254.6          +253.0
Hold WNS at FF (ps)    -11.7           -11.8           -11.7
Global-route overflow  0               0               0
Placed utilization     54%             54%             54%
=====================  ==============  ==============  ==============

The placed slack rests on placement parasitics, ideal clocks and the SRAMs'
typical-only views, so it is an estimate. Hold is repaired after the tree.
