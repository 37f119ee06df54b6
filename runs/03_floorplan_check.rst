Floorplan and scan check
========================

``scripts/check_floorplan.tcl`` reads the placed database and the flow's
settings and holds them to the floorplan and scan targets. On the placed
database of the four-tester run it passed every item but one:

.. code-block:: text

   ok    core sized at 52.9% with scan flops, taps and macros (target 53.0%)
   ok    placed utilization 54.2% (from 53.0% to 62.0%)
   ok    no cell inside a macro keep-out (0)
   ok    every pin on its edge
   ok    every pin on M7 or below
   ok    no signal wire or route guide above M7
   FAIL  130 payload flops fenced, farthest 83.7 um from the nearest payload pin (limit 15)
   ok    8903 of 8903 flops on 21 chains
   ok    longest chain 424 flops (limit 500)
   ok    every chain ends at its scan_out

The payload fence had been attached to the region alone, which the global
placer ignores, so the payload input flops sat 40 um below their pins. The
floorplan now puts the fenced cells in a group of the region, as the placer
and legalizer expect, at 40% of the fence's area.

The check's own fault, ``turned_macro`` in the sign-off configuration, turns
the vertex memory to MX in a copy of the placed database. The check then
fails, as it must:

.. code-block:: text

   FAIL  u_vertex_ram.u_macro is upright (MX)
   FAIL  u_vertex_ram.u_macro at (108.952, -45.696) MX as planned
   FAIL  u_vertex_ram.u_macro lies inside the core
   FAIL  u_vertex_ram.u_macro keep-out of 1.0 um is free of rows (8)
   FAIL  no cell inside a macro keep-out (53)
   floorplan check: 6 failed

The demonstration ran on a copy made before the fence change, which is why the
payload item fails in it as well.
