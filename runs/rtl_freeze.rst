RTL freeze
==========

The RTL is frozen at commit 2122766. From there on, an RTL change needs a
reason from a report, a review finding or a failing test, and is recorded
here.

The last changes before the freeze came from the runs. The loop filter was
pipelined after placement missed timing by 12.5 ps (a8ec49f, see
:doc:`trial_placement`), and the input word register lost its clock gate
after the first clock tree, where the gate's enable, straight from
``rx_valid``, missed setup by 9.2 ps (2122766, see :doc:`first_clock_tree`).
The bench was given idle-bus noise in the same commit, because a mutant
survived the second change.

Function at the freeze
----------------------

``signoff run signoff/yotei_dmap.toml --only bench,mutants`` and, before it,
``--only lock,design,bench,coverage,mutants`` on the same RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Bench runs
     - 9 of 9 passing (14 items)
   * - Coverage
     - 99.1% of lines, 97.1% of branches
   * - Mutants
     - 28 of 30, and 19 of 20 in control logic
   * - Throughput in the workload
     - 12,000 payload words in 12,000 cycles

Coverage and mutants run in CI from this commit on (``make ci``, step
``function``).

Area and outline
----------------

At ``DECODE_WIDTH`` 2, from the flow of the freeze (``make place
THREADS=8``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized standard-cell area, scan flops swapped in
     - 5,272 um2
   * - Macro area, 4 fakeram7_64x256 and 8 fakeram7_256x34
     - 9,225 um2
   * - Placed cells (no taps or fill)
     - 34,660
   * - Placed design area, macros included
     - 14,683 um2, 53% of the core
   * - Outline
     - 137.16 x 205.74 um, 1:1.50

At 1:1.5, 54% of that area would need a core of about 133.8 x 200.7 um. The
ingress column sets the height instead: four 46.8 um macros with their 2 um
halos need 205.6 um, so we keep 205.74 um and the width that gives 1:1.5,
which places at 53% (52.8% by ``make check-floorplan``), inside the floorplan
check's band of 6 points around 54%.

The width choice
----------------

The plan sets ``DECODE_WIDTH`` to bring the placed count nearest 48,000,
which includes the tree and repair buffers. At width 2 the design has 34,660
cells after placement and 41,265 after the clock tree and hold repair (run 5
of :doc:`balanced_clock_tree`), 1.19 times as many. Width 4 synthesized at
37,417 cells, 40,928 with a trial write queue in the egress buffer
(:doc:`sizing`), and by the same growth would come to about 48,300 after the
tree. That is nearer 48,000, so by the plan's rule width 4 should be chosen.
It is not, because its skew and offsets bench runs fail: the egress lanes
fall out of step in the 4-cycle write bursts, and the trial queue did not
cure it. Width 2 is frozen, and the departure from the sizing rule stays
open in the README.

Changes after the freeze
------------------------

Two setup misses of the clean sign-off run on ee71b01
(:doc:`release_signoff`) had their cause in the RTL, and both were mended
there.

.. list-table::
   :header-rows: 1

   * - Miss at SS
     - Path
     - Cause
     - Change
   * - -38.9 ps in ``mbist`` and ``tap``, 208 endpoints
     - ``in_bist_data_reg`` to ``u_ingress_buf.u_bank0.u_ram/wd_in``
     - One data bit from the controller in the middle fans out to 1,024 data
       pins over the 200 um ingress column: 0.45 ns of buffer tree and
       multiplexer before four hold buffers
     - Each ingress wrapper registers the controller's signals beside its
       macro (``ydm_sram_64x256``), and the ingress controller waits one
       cycle more before ``DONE`` (``ydm_march``, ``STAGES``). The four
       stages are kept apart in synthesis.
   * - -24.6 ps in ``func`` and ``capture``, 12 endpoints
     - ``u_gearbox.phase[0]_reg`` to ``u_gearbox.g_slice[7].bits[83]_reg``
     - The head mask was decoded from the phase register in the same cycle:
       a fanout of 81 and ten levels of compare logic ahead of the slice
       write masks
     - The head mask is a register of its own, loaded from the next phase
       when a block ends, with an assertion that it matches the phase
       (``ydm_gearbox``)

The bench passes all nine runs on the changed RTL (``signoff run
signoff/yotei_dmap.toml --only design,bench``). The ingress BIST run takes
one cycle more, 901 core cycles, and the whole program from the TAP pins is
unchanged at 7,123 core cycles, because the egress run is the longer one.
