=============
Design review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Records offered every cycle into a two-entry input skid. The second
       record waits until cycle 12 to issue and is decided 31 cycles after
       acceptance, and later records drift further, so the cull latency is
       not fixed.
     - high
     - No skid on the record input. A single input register, and a
       registered ``record_ready`` that predicts admission one cycle ahead
       from the issue window, queue room, configuration hold and batch
       state.
     - ``+test=workload``, ``+test=back_to_back``, decision assertion in
       every run
   * - R2
     - A bin-size packet one cycle behind a surviving record was applied in
       cycle 21. The replay could then start while the record's bitmask
       update was still due in cycle 22, or the record fell into the next
       batch with the wrong bin size. A flush could close the batch with two
       records in flight.
     - high
     - Flush and bin-size packets travel the schedule as tokens and close
       the batch in cycle 22 behind every earlier record. Nothing is
       admitted after a token until its batch has replayed, and the replay
       waits for an empty pipeline, an empty rectangle queue and complete
       payload.
     - ``+test=tokens``, with each packet in each of the ten cycles after a
       survivor
   * - R3
     - A sphere at (4, 0, 10) with radius 1, scale 960, screen centre 960
       and bin size 128 reaches pixel 1243.9 in column 9, but dividing by
       the near depth put its left edge at 1280 in column 10. Column 9 was
       not replayed, and the model shared the formula.
     - high
     - Each edge divides by the near or far depth, whichever keeps it
       outward for the sign of its numerator, using two reciprocals a
       record, and each edge moves out by one pixel after rounding down.
     - ``test_off_axis_sphere_keeps_column_nine``,
       ``test_surface_points_inside_rectangle``, ``+test=workload``
   * - R4
     - A sphere at (0, 0, 0.5) with radius 1 and near distance 0.1 has a
       near depth of -0.5. Its reciprocal turned the rectangle inside out,
       the clamp left no bin, and the meshlet took a slot and its payload
       but was never replayed. z - r = 0 gave infinite and NaN terms.
     - high
     - A sphere covers the whole grid unless its near depth is above the
       near distance, so a NaN near distance also gives the whole grid, as
       does an infinite or NaN rectangle term. A NaN or negative radius is
       culled and sets error flag 1.
     - ``test_sphere_containing_camera``,
       ``test_sphere_touching_near_plane``,
       ``test_near_depth_exactly_zero``,
       ``test_negative_radius_culls_with_flag``, ``+test=fp_special``
   * - R5
     - With six testers over eight single-port banks, two of the testers
       serve two banks each, so a pair takes 16 cycles instead of 64/6.
     - medium
     - ``TESTERS`` is 4 or 8, the values in the accepted range that divide
       64 into whole cycles. Other values fail elaboration, because the
       package then declares an array of negative size and the replay
       expander instantiates an undefined module. The package sets 4.
     - ``replay_pair_cycles`` goal of 16 in ``+test=workload``, and an
       elaboration with another value seen to fail in Verilator and in
       Yosys
   * - R6
     - With the port flops reset from the unit copies, transfers still
       completed on all four streams after ``rst_n`` was sampled low, into
       logic that the same reset then cleared. A survivor beat sent then
       brought back payload for a slot that no longer existed.
     - medium
     - Port flops are reset from the pin register, one edge ahead of the
       units, and released one edge after them. The specification gives the
       reset in edges after ``rst_n`` is sampled, the transfers that are
       lost, and the minimum length of three sampled edges.
     - Two ``+test=reset`` runs, ``+stream=record,payload,survivor,replay``
       and ``+stream=all,idle,all,record``, at the minimum length, in
       mid-traffic on each stream, from a random start state, with an
       access in the first cycle after release
   * - R7
     - A survivor decided behind another survivor's 12-cycle bitmask update
       left 25 cycles after acceptance, and a stalled ``survivor_ready``
       stretched this to about 80. Culled records were not measured.
     - medium
     - The survivor beat leaves on a path of its own in the cycle after the
       decision, and only the rectangle queues. Latency figures come only
       from runs that hold ``survivor_ready`` high, and an RTL assertion
       checks the decision cycle of every record.
     - Latency figures in ``+test=workload`` and ``+test=back_to_back``,
       ``+test=output_stall``, decision assertion in every run
   * - R8
     - 8,500 flops swapped from ``DFFHQNx1`` (0.2916 um2) to ``SDFHx1``
       (0.3645 um2) add about 620 um2, so a core sized at 53% on the
       synthesized netlist starts placement near 56%.
     - medium
     - The core is sized counting every flop as ``SDFHx1``, the tap cells
       and the macros.
     - The floorplan script's utilization report, held by the CI floorplan
       check
   * - R9
     - The size table added up to 42,500 cells rather than 50,000, and the
       lane's Booth-stage registers alone exceeded the 1,500 pipeline flops
       it assumed.
     - medium
     - Re-estimated at about 9,500 flops and 48,500 cells, with the first
       synthesis to set ``TESTERS``. It gave 65,910 cells and 9,176 flops
       with eight testers and 59,947 cells and 9,002 flops with four, so
       ``TESTERS`` is 4.
     - The run record First synthesis in runs/
   * - R10
     - At SS the tester path from an SRAM read (240 ps derated) through
       select fanout (90 ps), register-file multiplexing (180 ps) and the
       box test (130 ps) leaves under 250 ps for wires in the congested
       region.
     - medium
     - Bank outputs are registered before the testers.
     - Placed timing of the replay path, in the trial placement run record
       in runs/
   * - S1
     - The rectangle had no screen centre. A sphere on the view axis at
       z = 10 with radius 1, scale 1000, a 1920 x 1080 screen and bin size
       128 clamps to bin (0, 0), while its vertices return near (960, 540)
       in bin (7, 4), so no triangle passes and the meshlet is never
       replayed. Folding the centre into the numerator as centre*z fails
       too, giving a left edge of 82 for a sphere at x = -7.7 that reaches
       pixel 55.
     - high
     - The projection packet carries the screen centre (ox, oy) in pixels,
       added to each edge after the division by depth and before the clamp.
     - ``test_screen_centre_on_axis``,
       ``test_screen_centre_left_of_axis``, ``+test=workload`` with payload
       vertices projected from points inside the spheres
   * - S2
     - Admission reserved a slot for every record in flight. With 31 slots
       taken and a long run of culled records, each record held the last
       slot until its decision, so records entered every 23 cycles instead
       of 10. A workload in which every record survives hid this.
     - high
     - Admission looks only at the batch state and queue room. Up to two
       survivors decided behind a full batch wait with their beats in a
       two-entry overflow buffer and become the first slots of the next
       batch after the replay. A token that reaches a full batch closes
       that next batch.
     - ``+test=full_and_empty`` (fails unless every record taken with 31
       slots in use follows the one before by exactly 10 cycles; the fault
       ``slot_reservation`` reads 26), ``+test=back_to_back``,
       ``+test=tokens``, ``test_overflow_lands_in_next_batch``,
       ``test_overflow_schedule``, decision assertion in every run
   * - A1
     - With the projection slots issued last, in cycles 10 and 11, their
       results arrive in cycles 17 and 18. The rectangle still needs an
       add, two multiplies, a fixed-point add, the clamp and a four-step
       division, which does not fit before the decision in cycle 22.
     - high
     - The lane issues the projection slots first (cycles 2 and 3), then
       planes 0 to 5 (cycles 4 to 9), then the cone terms (cycles 10 and
       11).
     - Decision assertion and latency figures in every run, placed timing
       of the cull pipeline
   * - A2
     - A cutoff code of -128 means a cone that spans every direction. For a
       sphere of zero radius L*L <= Q holds for any unit axis, so the
       squared test culled such a meshlet wherever it lay.
     - medium
     - A cutoff of -128 disables the cone test.
     - ``test_cutoff_minus_128_keeps_zero_radius``, ``+test=fp_special``
   * - A3
     - The plan gave the payload input a two-entry skid buffer. The payload
       writer takes one beat every cycle and never stalls, so the second
       entry could never fill and would only add flops and a mux on the
       350 ps input path.
     - low
     - A single input register, with ``payload_ready`` a flop that is low
       only in reset and while a replay runs.
     - ``+test=payload_order_errors``, ``+test=counts``, reset runs (ready
       held low through reset and released at r0+4)
   * - A4
     - Registers replicated in the RTL to keep cull-pipeline fanout at 32
       sinks are merged again by synthesis, because they hold equal values.
       After synthesis 44 register bits drive more than 32 sinks. Merged,
       they also leave the comparison with the RTL without partners for
       104 registers.
     - medium
     - Synthesis runs every optimisation with ``-keepdc``, which keeps flops
       of equal content apart, so the replicas survive. The cloning stage
       after placement splits each register that still drives more than 32
       sinks by location, and the clones are proved by equivalence.
     - ``make fanout-slvt`` on the final netlist, signoff ``equiv`` and
       ``rtl``
   * - E1
     - The released database is filled, and the release 1.0 ECO stage locks
       every placed cell before it legalizes, so the copied cone cells find
       no free site. Taking fill out also removes start cells that the
       frozen placement check counts.
     - high
     - The cone stage takes fill and decap out before it places the new
       cells, and the final stage puts them back after the last route.
       Fill, decap and the removed gates are listed as frozen exceptions
       with their reasons, and fill is left out of the cell-count goals.
     - Release 1.1 ECO run (run 24), sign-off ``frozen`` and ``placement``
       of the release 1.1 configuration
   * - E2
     - Goals set from the cone's own figures fail on the stage's own
       additions. In release 1.0 the marker check added three neighbours
       to a second route (76 nets became 79), and hold repair and sizing
       add cells and nets.
     - medium
     - Each goal is the cone's figure plus a stated allowance for repair
       cells, the nets of resized cells and the marker check's neighbours,
       set before the first sign-off run of release 1.1.
     - Goals ``cells_added``, ``cells_removed`` and ``nets_rerouted`` of the
       release 1.1 configuration
   * - E3
     - A clear taken ten cycles after a record acts several cycles after
       its transfer. A refused payload header in those cycles sets flag 2
       before, with or after the clear, and the model, which has no cycle
       timing, cannot say which.
     - medium
     - The specification gives the acting edge (a clear taken at edge T
       acts at T + 1) and the edges at which flags rise. The testbench
       predicts flags 2 and 3 from them, and the model checks flags 0
       and 1.
     - ``+test=clear`` (flags checked after every edge),
       ``test_every_mask``, ``test_payload_flags_under_a_clear``
   * - E4
     - Admission is low during a replay and while a closed batch waits, so
       a clear offered then is held at the port. A run named for a clear
       during a replay would test only a clear taken after it.
     - medium
     - The specification states that a clear is admitted like every other
       packet. The run offers a clear during a replay, sees it held through
       the replay and taken at the first admission after it, and sees it
       clear flag 2 raised by the beat taken at the replay's first edge.
     - ``+test=clear``
   * - E5
     - The payload-order case sends type 0x07 to test the drop with flag 0.
       In release 1.1 it is a clear with mask 0xE, and the run passes on
       both releases while testing neither behaviour.
     - medium
     - In the patched cases the payload-order case takes type 0x08. The
       clear is tested only by its own run, and the release 1.0 cases are
       kept as they are.
     - ``+test=payload_order_errors``,
       ``test_only_the_clear_case_uses_type_07``
   * - C1
     - The change plan relied on the release 1.0 ECO stage's held route,
       repair and marker check, while the Timing section of the
       specification still said that the stage made no repair and that the
       router took every net again.
     - high
     - The Timing section describes the ECO stage as it is since run 22
       (repair on the extracted layout, held route, marker check), and the
       release 1.1 cone stage uses the same held route and marker check.
     - Release 1.1 ECO run (run 24), figure ``nets_rerouted``
   * - C2
     - If the cone copy joined a cone input to the wrong register (mask
       bits 2 and 3 swapped, say), a check of the patched netlist against
       the patched RTL alone would still pass, and the GDS would carry the
       fault.
     - high
     - Sign-off's ``equiv`` of the release 1.1 configuration compares the
       netlist of the ECO layout with the patched netlist, ``rtl`` compares
       it with the patched RTL, and ``gatesim`` runs every bench run,
       ``+test=clear`` included, on the ECO layout's netlist.
     - Sign-off ``equiv``, ``rtl`` and ``gatesim`` of the release 1.1
       configuration
   * - C3
     - If the input register or the ready prediction read the drop
       condition, a clear would stay in the input register after T + 1,
       clear every later flag and stop the next replay.
     - none
     - Neither the input register's valid bit nor the ready prediction
       reads the drop condition, so a clear leaves after one cycle exactly
       as a dropped packet does. A missed register in the cone list would
       fail sign-off's ``equiv``.
     - ``+test=clear`` (``record_ready`` high two cycles after each
       clear), sign-off ``equiv``
   * - C4
     - Fill put back after the cone's route but before the repair leaves
       the repair's buffers no free site, and resizing a release 1.0 cell
       breaks the frozen placement.
     - medium
     - Fill and decap go back in the final stage, after the release 1.0
       ECO stage's repair and its route. Cells that the repair resizes or
       adds are counted against the goals and listed as exceptions where
       the frozen check names them.
     - Release 1.1 ECO run (run 24), sign-off ``frozen``
   * - C5
     - The model gives only end flags, and whether a header is refused can
       depend on timing, so flags 2 and 3 around a clear cannot be
       predicted for generated traffic.
     - low
     - The clear run is built from directed scenarios whose beats and
       clears are aligned by the case's alignment file, and the bench
       checks that each pair lands the intended number of edges apart.
       Other runs check flags at the end only, as in release 1.0.
     - ``+test=clear``
   * - F1
     - Global route read long wires at about 1.8 times their extracted
       capacitance, and run 13 gained about 20 ps of setup from global
       route to sign-off. With the estimate calibrated, sign-off reads about
       what global route did, while global route repairs setup to 0 ps, the
       ECO stage repairs a miss to +5 ps and hold repair keeps no setup
       margin, so setup ends between 0 and +9 ps against the +10 ps target.
       One ratio for every wire would also read the lane's short nets about
       23% light (run 10: 6.50 fF estimated, 4.68 fF extracted).
     - high
     - The global-route wire resistance and capacitance are set by layer,
       fitted by ``scripts/rc_calibrate.py`` to the extraction of the
       release 1.0 layout (run 29) and written to
       ``flow/meshlet_binner/layer_rc.tcl``. Its ratios to extraction are
       reported by net length, short nets included.
       Setup is repaired at global route and in the ECO stage with explicit
       margins, derived so that sign-off reads at least +10 ps, and hold
       repair keeps them. Hold is repaired finally on the extracted layout
       in the ECO stage.
     - ``make hold-table`` (global route against the extracted layout, by
       class), goal ``setup_slack_ns`` of the sign-off configuration;
       run 32 (runs record Release run 1.2): setup +13.9 ps at SS, met,
       and hold at FF -0.8 ps on one input path, missed (pending)
   * - F2
     - The release 1.1 LEF check compared two LEFs built in the same run.
       Without the ECO flow a clean build of main has no release 1.0 LEF,
       and building 46f41b6 beside release 1.2 would take the run past six
       hours. The obstructions follow the placement, so a byte comparison
       would fail on any new layout.
     - medium
     - Release 1.0's outline and its 571 pins with their 618 shapes are
       written once from run 29's LEF into a committed table by
       ``scripts/lef_table.py --write``, and the build's LEF is compared
       with that table. Obstructions are left out of the comparison.
     - ``make lef-check`` against the committed table (the release 1.0 and
       1.1 LEFs of run 29 pass, the planted ``moved_lef_pin`` fails;
       run 32's LEF passes)
   * - F3
     - The shift constraints hold ``scan_en`` at 1, and with their test
       enable held high the clock gates pass no clock edge in the timer. A
       shift-mode report finds no arrival behind any of the 127 gates, so
       it either fails or judges the ungated flops alone.
     - medium
     - Skew and insertion delay are judged in func mode at SS and FF.
       Shift mode shares the tree and is not judged on its own.
     - ``make clock-tree``, which times func mode only
   * - F4
     - The chip's tree is balanced one insertion delay ahead of the block
       (281.5 ps at SS, 167.8 ps at FF), and the port budgets count from
       the mean arrival. Bringing 67 ps of skew to 35 ps by delaying the
       ungated majority moves the mean about 25 ps later, so outputs
       arrive about 25 ps late against their budgets at a top whose tree is
       unchanged, and the added buffers cost clock power that the power
       target needs.
     - high
     - The late gated branches are brought earlier instead of delaying the
       rest, and a target holds the mean insertion delay within 10 ps of
       release 1.0's at SS and FF.
     - ``make clock-tree`` insertion band (281.5 ps at SS and 167.8 ps at
       FF, each within 10 ps); run 32: 284.3 and 170.3 ps, met
   * - F5
     - The setup and hold arcs are single values that a top's instance
       derate does not scale, so the record inputs read 18.6 to 26.5 ps
       optimistic at SS. Arcs grown to be safe under derates are up to
       26.5 ps pessimistic without derates and fail the views check's 5 ps
       bound, and a top that keeps release 1.1's instance uncertainty
       counts the margin twice.
     - medium
     - The views check compares the models with flat timing with derates on
       both sides, one-sided, and fails on a port more than 1 ps optimistic
       or more than 10 ps pessimistic at SS or FF, in place of the
       two-sided 5 ps comparison without derates. The Meshlet binner
       integration reference, section Views, states the derates and no
       longer asks for the instance uncertainty.
     - ``make views-check``, planted fault ``short_setup`` of ``make
       views-check-faults``; run 32: every port group within 0.1 ps
   * - D1
     - 32 surviving records offered in every cycle, clears behind them.
       ``record_ready`` was still high in cycle 23 of the 32nd record, so a
       packet was taken at edge h + 24 with 32 slots assigned. A clear taken
       there acted before the batch's payload flags rose, and a record was
       held for the next batch. The ready flop read the batch state through
       a register of the binner's.
     - high
     - The binner gives the unpacker the batch state after the next edge
       (``batch_open_next``), so the decision that fills or closes the batch
       stops admission at that edge. The unpacker asserts that no packet is
       taken while the batch is closed.
     - ``+test=full_and_empty`` (fails on the assertion with release 1.1's
       RTL)
   * - D2
     - 34 survivors offered in every cycle, so slots 0 and 1 of the next
       batch are held, and a header for slot 1 taken at the first edge with
       ``payload_ready`` high after the replay. The held entries moved in
       one a cycle through the descriptor file's single write port, and only
       with room in both queues, so slot 1 was not yet waiting. The header
       set error flag 2, and the next batch never replayed.
     - high
     - The held descriptors are written, and their slots allocated, at the
       last edge of the replay through a write path of their own. The
       survivor beats and rectangles still move in one a cycle.
     - ``+test=full_and_empty`` (ends on the watchdog with only the
       admission repaired), ``test_released_header_for_a_held_slot``
   * - D3
     - Hold was repaired with less margin than the specification's 10 ps:
       none after the clock tree, 5 ps at global route and in the ECO stage,
       and the ECO stage passed a routed database on unrepaired at 0 ps. Run
       32's one hold miss at sign-off, -0.8 ps at FF from ``replay_ready``
       to ``u_replay.pop_q``, had read +5.9 ps in the ECO stage's repair.
     - medium
     - Every hold repair keeps 10 ps, and the ECO stage passes a database on
       unchanged only when its hold meets that margin. A hold-cell or area
       goal that misses then stays a listed miss.
     - Run 34 (runs record Release 1.2 repairs): sign-off reads hold met at
       every corner and in both modes (+9.9 ps at FF, +17.0 ps at SS);
       1,138 hold cells, goal of 1,000 missed (pending); area 9,364 um2
       and power 52.49 mW meet their goals
   * - D4
     - A full batch whose last three beats wait in the survivor queue with
       ``survivor_ready`` low through its replay, and one held survivor.
       ``record_ready`` was high in cycle X + 1 while the held beat filled
       the queue, and a record was taken at edge X + 2 with four beats
       queued (with two held survivors and two beats left, a cycle later).
       A survivor among those records met a full queue at its decision. The
       unpacker compared the queues' free counts of the cycle with its
       records in flight, and the held entry that moved in during that cycle
       was in neither.
     - high
     - The binner gives the unpacker the held entry that enters each queue in
       the cycle (``held_survivor_in``, ``held_rect_in``), and admission
       counts it. The unpacker asserts that no packet is taken while either
       queue lacks room for one more entry and every record in flight.
     - ``+test=output_stall``, held-queue section of the ``boundaries``
       case (fails on the binner's slot assertion with the RTL before the
       repair, and on the unpacker's new assertion at the handshake once
       that is added to it); the unpacker's queue assertion for rectangles
       fails on ``+test=fp_special`` with the records in flight left out of
       its admission term
   * - D5
     - ``make reset-x`` stopped on the RTL in Icarus Verilog 13.0 with an
       internal assertion (elab_expr.cc) on member selects of the unpacked
       struct array ``overflow_q`` in ``mlb_binner``.
     - medium
     - The two held entries are named as ``entry_t`` signals and their
       members are selected from those, with the function unchanged.
     - ``make reset-x`` on the RTL (passes); the fault
       ``unreset_error_flag`` of the sign-off configuration
   * - D6
     - Run 34 failed routing and DRC on 32 corner-spacing markers between
       nets that the ECO stage routed again and neighbours that it held as
       fixed metal, after a route loop that did not converge, and ``make
       views-check`` failed its netlist step (func hold at SS +19.6 ps
       against sign-off's +17.0 ps). The views' SDC had been written with
       both corners loaded, so its port budgets counted from another
       register than sign-off chooses at SS.
     - high
     - The ECO stage routes the changed nets among every other wire as
       regular wiring. Each mode's SDC of the views is written with the SS
       corner alone.
     - Run 35 (runs record Release 1.2 with the admission repair): the ECO
       stage's route ended with no violation, and sign-off found no routing
       or DRC marker; ``make views-check`` passes (netlist view func at SS
       setup +15.6 ps and hold +16.4 ps, as sign-off)
   * - D7
     - Run 35's ECO hold repair put an HB4xp67 on the ``replay_ready`` input
       net ahead of its input buffer, timed without its wire; on the
       extraction the path to the enable of ``u_replay.u_output_gate``
       missed setup at SS by 83.6 ps.
     - high
     - A threshold-swap stage after the ECO stage gives each cell on a path
       below the 12 ps setup margin at SS the SLVT master of its footprint,
       and fails unless setup meets the margin and hold keeps its margin
       or earlier value. The hold repair's timing of new cells without
       wires stays (README, Open).
     - Run 35: five swaps, setup at SS +15.6 ps and hold unchanged; the
       stage stopped with setup at SS -83.6 ps when its passes were set to
       none
   * - D8
     - Synthesis of the admission repair's RTL gave 13,055 um2 against
       12,864 um2 for run 33's, from a generic netlist that differs by 24
       gates. Renaming two signals alone gave 13,067 um2.
     - medium
     - ABC's map step gets a fixed delay target just above the design's
       depth, and the synthesis stage fails when the target cannot be met.
     - Run 36's synthesis: 12,887.2 um2; the stage stopped with a 900 ps
       target
   * - D9
     - The clock-tree stage's balancing left 72.8 ps of late spread at SS on
       run 35's placement against 42.5 ps on run 33's, and a pass whose
       every change stayed within its guard widened the spread from 69.0 to
       90.3 ps.
     - high
     - The trials read stale driver delays: OpenSTA times a net's driver
       again when a pin joins the net but not when one leaves it, and
       ``est::estimate_parasitic_net`` sets parasitics without timing the
       driver. The driver swap that was to mend it dropped the parasitics of
       the driver's input net. Now one load of the net that a pin left is
       reconnected, a sized cell's nets are all estimated again, and the
       stage stops if its recorded arrivals drift from a full estimate by
       more than 0.01 ps. A change is kept if every register below the
       changed nets stays in the guard band or no further out than before;
       the memories try every tap in reach and every buffer size. Skew on
       a final layout stays open (README, Open).
     - Probe sessions on run 36's tree (runs record Release 1.2 exact clock
       balancing): every trial and undo equal to a full delay calculation
       (up to 5.2 ps off without the reconnection, 30 ps with the driver
       swap); the drift check stopped the stage at 25.65 ps with the
       reconnection left out and read 0.000 ps in every pass of runs 37 and
       38; run 38's clock-tree stage finished in 1,480 s with 31.4 ps of
       late spread on the placement estimate (run 33: 42.5 ps) and 881 hold
       cells (run 33: 963); no final layout yet
   * - D10
     - With the lane's b2 operand taking ``centre_z_q`` under a select
       replicated 31 times, so that the six plane distances read the
       centre's z without its sign bit, every bench run passed. The cases
       of the twelve runs held one meshlet at negative world z, with every
       plane open, and the model keeps or culls each of their meshlets
       alike with the sign dropped from the plane distances.
     - medium
     - None in the RTL, which is correct. The ``fp_special`` case gains 52
       spheres at negative world depth in front of a camera at z = -50,
       across each of the six frustum planes moved to it, inside and out;
       with the sign bit dropped, 8 of them survive that the model culls and
       11 are culled that it keeps. The fault stands in the sign-off
       configuration as ``centre_z_sign``.
     - ``+test=fp_special`` (fails on the fault at survivor beat 35, and
       passed on it with the case before the change),
       ``test_negative_depth_records`` (fails with the new section left out
       of the case)

Rows R1 to R10 come from the first review of the plan and rows S1 and S2
from the second. Both reviews were done by reading the plan and the
requirements and working each case by hand, and nothing was run for them.
Rows A1 to A4 record later changes to the architecture and the cases that
led to them. Rows E1 to E5 come from the review of the release 1.1 change
plan and rows C1 to C5 from a second review of the specification's change
and the ECO plan, which worked cases of order, reset, replay, scan and the
new path across the die by hand; its other cases showed no fault. Rows F1 to
F5 come from the review of the release 1.2 change plan, which worked cases
through the plan, the requirements and the records of the released block by
reading. Rows D1 to D3 record defects reported against release 1.1's RTL and
the release 1.2 flow after run 32, and rows D4 to D9 defects reported against
the repaired RTL and its layouts in runs 34 and 35, each with the case or run
that shows it. Row D10 records a one-line fault of the RTL reported against
31f8375 that no bench run caught. Names
of the form ``+test=NAME`` are testbench runs, where ``+stream`` lists the
resets of a reset run, and names beginning with ``test_`` are tests of the
reference model.
