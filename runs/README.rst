Runs
====

Each row is one run of the flow that decided something. Slack is setup at the
SS corner with 5% OCV and 28 ps of uncertainty, in the worst of the ``func``,
``capture``, ``mbist`` and ``tap`` modes. Until the clock tree is built the
clocks are ideal and hold is not meaningful, so those rows leave it out. The
record of each run is the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - :doc:`trial_placement` ripple
     - Datapath and control RTL of f3b3676, first flow
     - Global placement
     - -349
     - -21,499
     - not judged
     - not routed
     - not routed
     - 35,327
     - not recorded
   * - :doc:`trial_placement` Kogge-Stone
     - RTL of 7a360c4, flow of 3a10038
     - Detailed placement
     - -12.5
     - -240.7
     - not judged
     - not routed
     - not routed
     - 35,415
     - 4,781 (synthesis)
   * - :doc:`sizing` width 4
     - RTL of ca3e333 at ``DECODE_WIDTH`` 4, flow before 3a10038
     - Global placement
     - -54.7
     - not recorded
     - not judged
     - not routed
     - not routed
     - 37,584
     - not recorded
   * - :doc:`trial_placement` after the loop fix
     - RTL of a8ec49f, flow of ba91341
     - Detailed placement
     - +3.1 (tap), +64.6 (func)
     - 0
     - not judged
     - not routed
     - not routed
     - 34,662
     - 4,538 (synthesis)
   * - :doc:`first_clock_tree`
     - RTL of a8ec49f, flow of the record's commit
     - Clock tree, global route
     - -9.2 (func), -27.1 at global route
     - not recorded
     - -27.4 (capture, FF), -276.7 (shift)
     - 0
     - not routed
     - 44,241
     - 6,256
   * - :doc:`balanced_clock_tree` run 3
     - RTL of 2122766, ``pclk`` root delay, SRAMs on the builder's macro tree
     - Clock tree (stopped in hold repair, RSZ-0060)
     - not reached
     - not reached
     - 8,690 hold buffers, out of buffers
     - not routed
     - not routed
     - not reached
     - not reached
   * - :doc:`balanced_clock_tree` run 4
     - As run 3, SRAM clock pins hung 80 ps early
     - Clock tree
     - -1.7 (``tap``)
     - -1.7
     - met after repair (4,965 buffers)
     - not routed
     - not routed
     - 41,756
     - 6,053
   * - :doc:`balanced_clock_tree` run 5 and :doc:`first_routed`
     - As run 4, port registers at the mean; route stage of 611f383
     - Routed, sign-off without function checks
     - -19.1 (``mbist``, SS)
     - -117.4 (``tap``, final stage)
     - -13.3 (FF)
     - 0
     - 0 (router), 0 (deck)
     - 41,602
     - 6,043
   * - :doc:`release_signoff`
     - ``make signoff THREADS=6`` on a clean clone of ee71b01
     - Sign-off in all five modes, verdict FAIL (22 checks pass)
     - -38.9 (``mbist``, ``tap``, SS), -24.6 (``func``)
     - -2,604 (``mbist``, SS, 208 endpoints)
     - -34.6 (``shift``, SS), -0.8 (FF)
     - 0
     - 0 (router), 0 (deck)
     - 45,741
     - 6,347
   * - :doc:`eco_stage`
     - ECO trial on the routed database of ee71b01, ``tap`` mode, 4 threads
     - ECO routing, stopped on DRT-1231 in the third iteration
     - +6.9 (repair's own view)
     - not measured
     - not measured
     - 0
     - 698 after the second iteration
     - 45,741 before the ECO
     - not measured
   * - :doc:`closure_run`
     - ``make signoff THREADS=12`` on a clean clone of 3778e5e
     - Routed (0 violations); ECO stopped on DRT-1231 three times
     - not signed off with the ECO
     - not signed off with the ECO
     - not signed off with the ECO
     - 0
     - 0 (router)
     - 44,854
     - 6,349
   * - :doc:`closure_run`, routed database
     - As above, final stage on the route stage's database, sign-off in all
       five modes, verdict FAIL (22 checks pass)
     - Sign-off
     - +1.6 (all four modes, SS)
     - 0.0
     - -58.0 (``shift``, SS), -4.5 (FF)
     - 0
     - 0 (router), 0 (deck)
     - 44,854
     - 6,349
   * - :doc:`closure_run2`, ECO database
     - ``make signoff THREADS=12`` on a clean clone of 44acd3d, taken up on
       0b03fa2 and 8d548d1 after the route stage (ECO changes only)
     - ECO routed again from the guides (0 violations); sign-off in all
       five modes, verdict FAIL (24 checks pass)
     - -2.0 (all four modes, SS, one endpoint)
     - -2.0
     - +2.4 (``shift``, SS), met everywhere
     - 0
     - 0 (router), 0 (deck)
     - 45,098
     - 6,376
   * - :doc:`closure_run2`, bc5728f
     - ``make signoff THREADS=12`` on bc5728f, stages through ``eco`` reused
       from the run above
     - Threshold swap, sign-off in all five modes, verdict OPEN (27 checks
       pass, ``rtl`` open, then read as a fault of the check; the cause was
       the flow's flop polarity, :doc:`flop_polarity`)
     - +8.9 (all four modes, SS)
     - 0.0
     - +2.4 (``shift``, SS), +4.7 (FF)
     - 0
     - 0 (router), 0 (deck)
     - 45,099
     - 6,376
   * - :doc:`release_run_v1_0`
     - ``make signoff THREADS=12`` on a clean clone of ae2c7d8 with an empty
       build folder, then ``signoff run --release``
     - Every stage to GDS, sign-off in all five modes, verdict OPEN (27
       checks pass, ``rtl`` open, then put down to the check and later found
       to be the flow's flop polarity, :doc:`flop_polarity`); the release
       sign-off fails on ``rtl`` alone
     - +6.3 (all four modes, SS)
     - 0.0
     - +1.7 (``shift``, SS), +3.9 (FF)
     - 0
     - 0 (router), 0 (deck)
     - 45,100
     - 6,377
   * - :doc:`release_run_v1_1`
     - ``make signoff THREADS=12`` on a clean clone of 2494b64 with an empty
       build folder, flops mapped with the inversion on QN, then ``signoff
       run --release``
     - Every stage to GDS, sign-off in all five modes, verdict PASS (28
       checks pass); the release sign-off passes
       (29 checks)
     - +6.7 (all four modes, SS)
     - 0.0
     - +1.0 (``shift``, TT), +2.3 (FF)
     - 0
     - 0 (router), 0 (deck)
     - 43,338
     - 6,254
   * - :doc:`release_run`
     - ``make signoff THREADS=8`` on a clean clone of 6b9aa5a with an empty
       build folder (no ``optimize_mirroring``, typical corner and an 8 ps
       hold target in the ECO, hold goal of +6 ps), then ``signoff run
       --release``; a second clean build of 6b9aa5a in another checkout and
       shell gave the same result files (:doc:`repeatable_runs`)
     - Every stage to GDS, sign-off in all five modes, verdict PASS (28
       checks pass, the hold goal among the goals); the release sign-off
       passes (29 checks)
     - +14.9 (all four modes, SS)
     - 0.0
     - +6.0 (FF, every mode), +9.7 (``shift``, TT)
     - 0
     - 0 (router), 0 (deck)
     - 43,722
     - 6,284
   * - :doc:`hold_margin` trial
     - ``make signoff THREADS=8`` on a clean clone of 6b9aa5a with the ECO's
       hold target and the threshold swap's floor at 10 ps (a scratch
       branch, not in the history); its stages up to routing are the
       release run's
     - Every stage to GDS, sign-off in all five modes, verdict FAIL on the
       hold goal alone (27 checks pass)
     - +14.0 (all four modes, SS)
     - 0.0
     - +5.6 (FF, every mode)
     - 0
     - 0 (router), 0 (deck)
     - 43,887
     - 6,296

   * - :doc:`functional_eco` one-buffer trials
     - One buffer ahead of the phase clock gate's enable on the ``vt_swap``
       database of v1.2 (build A), routed as the v1.2 ECO stage routed, then
       with the untouched nets held
     - Detailed route of two nets
     - not timed
     - not timed
     - not timed
     - not judged
     - DRT-1231 at an untouched pin with 455 violations in the first
       iteration; held: 0 in 51 s
     - 43,723
     - 6,284
   * - :doc:`functional_eco` development run
     - Revision 2 ECO of d9430e7 by hand on the ``vt_swap`` database of
       v1.2 (build A), then the final stage; sign-off of revision 2 cut
       short after ``lvs``
     - Final database, views
     - +9.8 (all four modes, SS)
     - 0
     - +8.1 (FF, every mode)
     - not judged
     - 0 (router); ``lvs``: one short of a held clock leaf into
       ``u_clock_recovery.delivered[3]_reg``, mended in 2ecbca3
     - 43,796
     - 6,292

   * - :doc:`functional_eco` clean run
     - Revision 2 of 391ad28 from empty build folders in two checkouts
       (builds A and B, 8 threads); sign-off of revision 2 on build A
     - Final database, views
     - +8.1 (all four modes, SS)
     - 0
     - +7.7 (FF, sign-off)
     - not judged
     - router 0; sign-off ``routing`` and ``drc``: spacing between
       rerouted and held nets; ``electrical``: slew 0.470 ns
     - 43,797
     - 6,292
   * - :doc:`functional_eco` after the clean run
     - Development sessions of 7fb34f3 on the route stage's database of a
       new base build (standing in for ``vt_swap``): the edit session, then
       the check sessions limited by a harness to a quarter of the block
     - Edit and one check with its reroute
     - not timed
     - not timed
     - not timed
     - not judged
     - edit: router 0; checker: 62 markers new since the base on 97 nets;
       their reroute: 916 router violations after the first iteration
     - 43,595
     - 6,278
   * - :doc:`functional_eco` with the whole-block route
     - ``make revision2-eco THREADS=8`` at 68b7123 on the rebuilt base, then
       its later sessions by hand at the next commit (reference check,
       extraction, hold round 1, check)
     - Hold round 1 and its check
     - +29.7 at SS in ``tap`` before round 1
     - not timed
     - -5.3 in ``shift`` before round 1 (19 buffers added)
     - not judged
     - edit: router 0 (whole block, 6,306 s); round 1: router 0, checker 18
       markers new since the reference on 27 nets
     - not counted
     - not counted
   * - :doc:`functional_eco` hold before the whole-block route
     - ``make revision2-eco THREADS=8`` at 0b5f1ac on the rebuilt base, then
       ``make revision2-signoff THREADS=8`` without ``--record``
     - Sign-off of revision 2 (29 groups pass; ``record`` fails, not recorded)
     - +15.6 at SS
     - 0.0
     - +7.2 at FF (sign-off), +7.4 in the stage's own timing
     - not read
     - router 0 in both whole-block routes (6,545 s and 6,673 s); sign-off's
       ``drc``, ``routing`` and ``lvs`` pass
     - 43,833
     - 6,295
   * - :doc:`functional_eco` (The recorded clean run)
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout
       of 37e8204 (base built there at 98163c2 from the same inputs), then
       ``signoff run signoff/yotei_dmap_revision2.toml --release``; a second
       build of 37e8204 gave the same revision 2 files but the manifest
     - Sign-off of both revisions, SIGNOFF PASS (base 27 groups, revision 2
       30); the release sign-off of revision 2 passes (31)
     - +15.5 at SS
     - 0.0
     - +7.2 at FF, every mode
     - not read
     - router 0 in both whole-block routes (5,748 s and 6,027 s); sign-off's
       ``drc``, ``routing`` and ``lvs`` pass
     - 43,820
     - 6,294
   * - :doc:`release_run_v1_4`
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` of 145fb72
       (revision 2 in the sources, short-reset mend) on build B, whose stages
       were built from an empty folder at 6d2dd14 with the same flow
       inputs, then ``signoff run signoff/yotei_dmap.toml --release``; build
       A gave the same files but the manifest
     - Sign-off, SIGNOFF PASS (29 groups); the release sign-off passes (30)
     - +18.0 at SS
     - 0.0
     - +7.2 at FF (``shift``)
     - 0
     - router 0 (route stage 3,200 s, ECO stage's whole-block route within
       3,663 s); sign-off's ``drc``, ``routing`` and ``lvs`` pass
     - 44,511
     - 6,340

Records that are not flow runs of the whole block:

* :doc:`flop_polarity`: the three-register case through the flow's
  synthesis, checked by sign-off's ``rtl`` with the old flop mapping, the
  new one, and the new one with a broken register.
* :doc:`repeatable_runs`: where two runs of the same inputs parted, what
  the OpenROAD wrapper pinned, and the flow of v1.2, whose clean builds
  repeat file for file.
* :doc:`hold_margin`: the block's hold margin, what the flow does for it,
  and where the ECO's hold buffers went.
* :doc:`final_netlist_bist`, :doc:`final_netlist_tap`: the BIST and TAP
  checks on the final netlist of the release run of v1.4, written by
  ``make record-results`` in that run; :doc:`final_netlist_bist_revision2`,
  :doc:`final_netlist_tap_revision2` the same for v1.3's revision 2.
