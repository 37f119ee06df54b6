Hold by class
=============

Run 13 left hold misses on input-port and scan-input paths at both corners,
although its repair at global route had closed every endpoint with 10 ps to
spare. ``make hold-table`` (scripts/hold_views.tcl and scripts/hold_table.py)
was run on run 13's build to find out why. It times every hold endpoint in two
views: global route as the flow repairs it (both corners in one session,
parasitics estimated from a new global route of 6_global_route.odb), and the
extracted final layout as sign-off reads it (one corner a session, the
constraints read after the parasitics). It lists every endpoint under 30 ps
in either view in hold_table.csv, with the capture register's clock arrival
against the mean arrival that the port budgets count from. By class, run 13:

.. list-table::
   :header-rows: 1

   * - Class
     - Corner
     - Endpoints
     - Worst at global route
     - Worst extracted
     - Extracted less global route
     - Capture after mean
   * - input port
     - SS
     - 8
     - 33.7
     - 10.8
     - -25.0 to -0.7
     - -3.6 to 45.6
   * - input port
     - FF
     - 225
     - 10.9
     - -5.7
     - -17.4 to 2.2
     - -0.7 to 37.9
   * - scan input
     - SS
     - 8
     - 10.5
     - -10.8
     - -23.6 to -0.7
     - 2.1 to 27.9
   * - scan input
     - FF
     - 9
     - 11.4
     - -5.2
     - -17.4 to 2.8
     - -1.6 to 20.1
   * - register
     - SS
     - 234
     - 32.0
     - 10.3
     - -24.8 to 2.8
     - -1.2 to 56.6
   * - register
     - FF
     - 1459
     - -2.6
     - -2.3
     - -16.2 to 9.7
     - -5.7 to 45.2
   * - scan link
     - SS
     - 316
     - 25.8
     - 22.7
     - -12.2 to 6.0
     - -14.7 to 61.1
   * - scan link
     - FF
     - 8295
     - 8.0
     - 2.5
     - -17.3 to 10.7
     - -10.3 to 45.2

Slacks are in ps. The mean arrival was 269.1 ps at SS and 162.2 ps at FF
once extracted, and 295.3 and 176.4 ps at global route.

Cause
-----

The clock terms agree between the views. On the worst paths the capture
register's arrival less the reference register's differs by less than 5 ps.
The data paths do not. Global-route parasitics give a long wire about 1.8 times
the capacitance that extraction finds:

.. code-block:: text

   net                         global route   extracted
   scan_in_buffer_5/Y          22.59 fF       12.57 fF     scan_in[5] to g_slot[20].id_q[18]/SI
   replay_ready                16.25 fF        8.50 fF     port to input338
   _115022_/Y                   6.50 fF        4.68 fF     AND3 to u_replay.pop_q/D

so the same path is 16 to 26 ps slower at global route, and a hold repair
that stops at 10 ps there leaves -5 to -11 ps at sign-off. Setup sees the
same estimate from the other side and gains about 20 ps from global route
to the extracted layout (run 13: 0.0 ps to +20.5 ps at SS). The paths that
miss end at registers clocked late: ``u_replay.pop_q`` 29 ps after the mean
at FF, the payload divide registers 27 ps, the descriptor slots behind their
clock gates 28 ps at SS. A port or scan input launched at the mean then needs
that much delay of its own.

The flow also read its constraints before global routing, when the register
nearest the mean arrival, which the port budgets count from, was chosen on
parasitics that global route then replaced.

Fix
---

The estimate is kept, since the setup repair at global route leans on its
pessimism for the margin that setup keeps at sign-off. The global-route stage
now reads the constraints after the routes are estimated, and takes its hold
margins from the table: 15 ps on every endpoint (the registers' worst
difference at FF is 16.2 ps) and 25 ps on port and scan inputs, given by a
minimum input delay of -10 ps for the repair alone. What the margins leave is
the ECO stage's to repair on the extraction. Judged at global route on run
13's clock-tree database (run 14):

=========================  ===========  ===========
Global route               Run 13       Run 14
=========================  ===========  ===========
Hold cells (HB)            1,693        2,331
Area (um2)                 14,577       14,642
Setup at SS (ps)           0.0          0.0
Hold at SS (ps)            11.3         32.0
Hold at FF (ps)            10.0         9.8
=========================  ===========  ===========

The stage report gives hold with the budget restored. Its hold at FF
(9.8 ps) lies below the 15 ps margin, because detailed placement and the
incremental route after the repair move the new cells and their wires. The clock structure that clocks the
gated descriptor slots and the payload divide registers late is unchanged.
