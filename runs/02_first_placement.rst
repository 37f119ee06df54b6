First placement
===============

The first placements ran the flow to ``4_place.odb``: floorplan at 53%, scan
flops swapped in, power grid, port buffers, timing-driven global placement,
cloning of cull-pipeline registers, chain stitching, electrical repair and
legal placement. Slack is from placement parasitics with ideal clocks at the
slow (SS) and fast (FF) corners, with the SRAMs on their typical-only views,
so every figure here is an estimate.

Scan enable timed at 1 GHz
--------------------------

The flow reads the functional constraints with ``scan_en`` free, so that hold
repair sees the shift paths into the scan inputs. In the first run (``TESTERS``
at 8) that also timed ``scan_en`` to every scan-enable pin within one cycle:

.. code-block:: text

   slow setup worst slack -1654.3 ps, total negative -5678715.3 ps
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: replay_data[3]$_DFF_P_

The timing-driven placer spent its effort on a net of nine thousand loads that
is static in both modes. The flow's branch of the constraints now gives paths
from ``scan_en`` ten cycles (``set_multicycle_path 10 -setup``, 9 for hold).
A false path was tried first and left every scan-enable pin unconstrained,
which the flow's own check stops on. Sign-off reads the constraints without
that branch and holds ``scan_en`` by case analysis. With ``scan_en`` out of the
way, the same placement read -367.2 ps at SS, on the reciprocal unit.

Four testers
------------

The second placement ran on the RTL with 4 testers and 21 chains. The third
ran after the payload fence was fixed (see *Floorplan and scan check*), on RTL
with small changes, and is the one in the pictures.

=====================================  ===================  ==================  ==================
Figure                                 8 testers, first     4 testers           4 testers, fenced
=====================================  ===================  ==================  ==================
Core (um)                              179.9 x 149.9        174.3 x 145.3       174.1 x 145.3
Flops on chains                        9,189 in 22          8,903 in 21         8,897 in 21
Longest chain                          418                  424                 424
Cloned cull registers                  1 into 13 clones     3 into 25 clones    2 into 19 clones
Utilization after placement            54%                  54%                 54.1%
Payload flops, farthest from a pin     not checked          83.7 um             6.5 um
Setup WNS at SS (ps)                   -1654.3 (-367.2)     -316.5              -302.6
Setup TNS at SS (ns)                   -5678.7 (-25.0)      -35.7               -27.9
Setup WNS at FF (ps)                   -866.7 (+185.3)      +202.8              +245.9
Hold WNS at FF (ps)                    -11.9                -13.5               -11.8
Global-route overflow                  0                    0                   0
Global-route wire length (um)          544,538              473,826             484,410
=====================================  ===================  ==================  ==================

Figures in parentheses exclude the paths from ``scan_en``.

The global-route estimate of the third run:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              534122        199024           37.26%             0 /  0 /  0
   M3              730247        255571           35.00%             0 /  0 /  0
   M4              563566         83778           14.87%             0 /  0 /  0
   M5              586135         56417            9.63%             0 /  0 /  0
   M6              423010         35472            8.39%             0 /  0 /  0
   M7              427100         11842            2.77%             0 /  0 /  0
   Total          3264180        642104           19.67%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 484410 um

The congestion map has its hot spot where the architecture expects it, between
the vertex memory and the bank array, where the register file and the testers
read the banks, and in the channel between the first two bank columns. It has
no overflow. The layout shows the cull pipeline and configuration registers
filling the north-west, and the north-east above the bank array still sparse.

.. image:: placement.png
   :width: 45%

.. image:: placement_congestion.png
   :width: 45%

The worst path runs inside the cull pipeline's reciprocal unit, in the second run
from a cloned ``slot_carry`` register of ``u_far_reciprocal`` through 22
levels of logic to ``u_near_reciprocal.g_candidate[1].first_term``. It is an
RTL path and the place to gain the 300 ps. The fast-corner hold misses are left to repair after
the clock tree.

Not checked here: slack after the clock tree and routing, the shift mode, and
anything that rests on extracted parasitics.
