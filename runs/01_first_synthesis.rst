First synthesis
===============

The first synthesis of the complete RTL decided the number of triangle testers
and the number of scan chains. Both runs used ``flow/1_synth.tcl`` (Yosys,
flat, mapped to the ASAP7 SS libraries of all three flavours, flops on LVT,
``abc -D 1000``). They ran on the RTL before its first commit, about half an
hour apart. The cull pipeline gained timing fixes in between, so the two
netlists differ by more than the parameter alone. That difference is small
against the 6,000-cell gap between them.

.. list-table::
   :header-rows: 1

   * - TESTERS
     - Cells
     - Flops
     - Clock gates
     - Standard-cell area (um2)
     - LVT / RVT / SLVT cells
   * - 8
     - 65,910
     - 9,176
     - 127
     - 8,692
     - 9,846 / 41,747 / 7,520
   * - 4
     - 59,947
     - 9,002
     - 127
     - 7,968
     - 10,024 / 41,720 / 8,193

Four testers come nearer the planned 50,000 cells, so ``mlb_pkg`` sets
``TESTERS = 4`` and a meshlet-bin pair takes 16 cycles. The scan chain count
is ceil(9,002 / 450) = 21, so no chain comes near the limit of 500 flops.
SLVT is 13.7% of the cells, inside the 25% budget. The areas leave out the
4,716 um2 of the ten macros, which Yosys counts into its chip area.

The estimate of 48,500 cells was low. The cull pipeline alone synthesizes to
about 35,800 cells against 17,000 planned: its lane is about 14,000 cells, the
two FP multipliers about 7,800, the two reciprocal units about 6,200 and the
two FP adders about 4,300. The count is still within the locked ceiling of
100,000 cells and the sign-off bar of 1.5 times that.

The bench passed with four testers (``signoff run --only design,bench``):
``bench_replay_pair_cycles`` 16, ``bench_record_interval_cycles`` 10,
``bench_cull_latency_max_cycles`` and ``_min_cycles`` 22.
