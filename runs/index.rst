Runs
====

Each row is a run that decided something. Slack is at the slow corner in ``func``
with 5% derates and 250 ps of setup uncertainty; hold is the worst of the fast and
slow corners. Figures from the router's own estimate are marked "flow", those from
``signoff`` are marked "sign-off". Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Banks
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - 12 and 10
     - synthesis
     - met
     - 0
     -
     -
     -
     -
     - :doc:`bank_count`
   * - 2
     - 12
     - detailed placement
     - +0.880 (flow)
     - 0
     - -0.507 (ideal clocks)
     - 0 estimated
     -
     -
     - :doc:`first_placement`
   * - 3
     - 12
     - global route
     - +0.65 (flow)
     - 0
     -
     - 99
     -
     -
     - :doc:`channel_overflow`
   * - 4
     - 12
     - routed, sign-off timing and layout
     - +0.570 (sign-off)
     - 0
     - -0.012 (shift)
     - 0
     - 0
     -
     - :doc:`first_route`
   * - 5
     - 10
     - routed, sign-off timing and layout
     - +0.299 (sign-off)
     - 0
     - +0.053
     - 0
     - 0
     -
     - :doc:`clock_match`
   * - 6
     - 10
     - routed, sign-off timing and layout
     - +0.812 (sign-off)
     - 0
     - +0.037
     - 0
     - 0
     - 949,250
     - :doc:`clock_match`
   * - 7
     - 10
     - detailed placement, first release against restructured
     - +0.885 / +0.877 (flow)
     - 0
     -
     -
     -
     -
     - :doc:`restructure`
   * - 8
     - 10
     - global route
     - +0.246 (flow)
     - 0
     - +0.046 (flow)
     - 1
     -
     -
     - :doc:`channel_overflow`
   * - 9
     - 10
     - GDS, restructured RTL with spare cells
     - +0.683 (flow)
     - 0
     - +0.074 (flow)
     - 0
     - 0 (router)
     - 875,620
     - :doc:`signoff_first`
   * - 10
     - 10
     - whole sign-off of run 9
     - +0.666 (sign-off)
     - 0
     - +0.023
     - 0
     - 0
     - 875,620
     - :doc:`signoff_first`
   * - 11
     - 10
     - revision B ECO, repair to 0.05 ns, sign-off timing and layout
     - -0.135 (sign-off)
     - -1.42
     - +0.014
     -
     - 0
     -
     - :doc:`eco_trial`
   * - 12
     - 10
     - revision B ECO, repair to 0.25 ns, sign-off timing and layout
     - +0.064 (sign-off)
     - 0
     - +0.022
     -
     - 0
     - 876,219
     - :doc:`eco_trial`
   * - 13
     - 10
     - whole sign-off of revision A (run 9), recorded
     - +0.666 (sign-off)
     - 0
     - +0.023
     - 0
     - 0
     - 875,620
     - :doc:`signoff_pass`
   * - 14
     - 10
     - whole sign-off of revision B (run 12), recorded
     - +0.064 (sign-off)
     - 0
     - +0.022
     - 0
     - 0
     - 876,219
     - :doc:`signoff_pass`
   * - 15
     - 10
     - ``make signoff`` from a clean checkout, both revisions
     - +0.666 / +0.064 (sign-off)
     - 0
     - +0.023 / +0.022
     - 0
     - 0
     - 875,620 / 876,219
     - :doc:`make_signoff`
   * - 16
     - 10
     - whole sign-off of both revisions with the release bars
     - +0.666 / +0.064 (sign-off)
     - 0
     - +0.023 / +0.022
     - 0
     - 0
     - 875,620 / 876,219
     - :doc:`signoff_pass`
   * - 17
     - 10
     - the kit's extra DRC rules on revision A (layout of commit 2555530, unfilled)
     -
     -
     -
     -
     - 0
     -
     - :doc:`drc_deck`
   * - 18
     - 10
     - flow extraction against sign-off's, same routed layout (commit 2555530)
     - +0.683 before, +0.642 now (flow); +0.642 (sign-off SPEF)
     - 0
     - +0.074 before, +0.023 now (flow)
     -
     -
     -
     - :doc:`extraction_correlation`
   * - 19
     - 10
     - both revisions rebuilt with sign-off's extraction (commit 65c4745), slack and electrical; then with the slew repair (commit 96acb91)
     - +0.788 / +0.223 (sign-off)
     - 0
     - +0.021 / +0.034
     - 0
     -
     -
     - :doc:`extraction_correlation`
   * - 20
     - 10
     - fill trials, revision A, deck with density (two runs)
     -
     -
     -
     -
     - 172 filler spacing, then 0; TM2.c both
     -
     - :doc:`fill_density`
   * - 21
     - 10
     - whole sign-off of both filled revisions with ``--record`` (layouts of commit 0048cd2)
     - +0.788 / +0.223 (sign-off)
     - 0
     - +0.021 / +0.034
     - 0
     - 0
     - 877,585 / 878,542
     - :doc:`final_signoff`
   * - 22
     - 10
     - the kit's whole deck (extra and density rules) on both filled revisions
     -
     -
     -
     -
     - TM2.c only
     -
     - :doc:`drc_deck`
   * - 23
     - 10
     - release 1.0: ``make signoff`` from a clean clone of the release commit
     - +0.788 / +0.223 (sign-off)
     - 0
     - +0.021 / +0.034
     - 0
     - 0
     - 877,585 / 878,542
     - :doc:`release_1.0`
   * - 24
     - 10
     - release 1.1 layouts (commit d00cf3b): fill probe, fill trials, revision A's whole sign-off with ``--record``, the whole deck on A's delivered GDS; revision B's record and deck were cut off when the machine stopped
     - +0.782 (sign-off)
     - 0
     - +0.033
     - 0
     - 0; TM2.c on A
     - 877,565
     - :doc:`fill_extraction`, :doc:`fill_timing`
   * - 25
     - 10
     - the same layouts rebuilt in a new checkout, equal byte for byte to run 24's; fill probe repeated; revision B's whole sign-off with ``--record``; the whole deck on B's delivered GDS
     - +0.219 (sign-off)
     - 0
     - +0.030
     - 0
     - 0; TM2.c on B
     - 878,480
     - :doc:`fill_extraction`, :doc:`fill_timing`
   * - 26
     - 10
     - release 1.1: ``make signoff`` from a fresh clone of commit a75d478 (``v1.1``)
     - +0.782 / +0.219 (sign-off)
     - 0
     - +0.033 / +0.030
     - 0
     - 0; TM2.c on both
     - 877,565 / 878,480
     - :doc:`release_1.1`

   * - 27
     - 10
     - trials of revision B as a metal-only change: repair aims and kinds in a trial on the routed revision A, in scratch folders
     - +0.624 (flow, A); B's trial from -0.705 to +0.613
     - 0
     - +0.004 (flow)
     - 0
     -
     -
     - :doc:`metal_only_b`
   * - 28
     - 10
     - release 1.2's layouts (commit 7231bc3): revision A made ready by the trial, with general spares; revision B metal-only; both with ``--record``; fill probe tried again
     - +0.621 / +0.204 (sign-off)
     - 0
     - +0.029 / +0.029
     - 0
     - 0
     - 896,560 / 896,560
     - :doc:`metal_only_b`, :doc:`fill_extraction`
   * - 29
     - 10
     - release run of commit 2c85b4d (``make signoff`` on a fresh clone): 17 of 18 steps passed, the clock report missed at the typical corner by 1 ps; fill probe tried a third time; strict antenna deck on both GDS files
     - +0.621 / +0.204 (sign-off)
     - 0
     - +0.029 / +0.029
     - 0
     - 0; TM2.c on both
     - 896,560 / 896,560
     - :doc:`release_1.2`, :doc:`clock_match`, :doc:`fill_extraction`, :doc:`antenna_strict`
   * - 30
     - 10
     - register clock trimmed at routing (commit 4ac434f); trial and revision A's final stage again; both revisions with ``--record``
     - +0.621 / +0.067 (sign-off)
     - 0
     - +0.033 / +0.033
     - 0
     - 0
     - 896,464 / 896,464
     - :doc:`clock_match`, :doc:`metal_only_b`
   * - 31
     - 10
     - ``make signoff`` from a fresh clone of commit 27a40ef: all 20 steps passed; replaced by commit ca97655
     - +0.621 / +0.067 (sign-off)
     - 0
     - +0.033 / +0.033
     - 0
     - 0; TM2.c on both
     - 896,464 / 896,464
     - :doc:`release_1.2`
   * - 32
     - 10
     - the trial's setup-repair delay cells kept out of revision B's cone (commit 72b8f58); both revisions with ``--record``
     - +0.620 / +0.265 (sign-off)
     - 0
     - +0.033 / +0.033
     - 0
     - 0
     - 896,403 / 896,403
     - :doc:`metal_only_b`
   * - 33
     - 10
     - release 1.2: ``make signoff`` from a fresh clone of commit ca97655 (``v1.2``)
     - +0.620 / +0.265 (sign-off)
     - 0
     - +0.033 / +0.033
     - 0
     - 0; TM2.c on both
     - 896,403 / 896,403
     - :doc:`release_1.2`
   * - 34
     - 10
     - release 1.2's revision A rebuilt from release 1.3's scripts, sign-off's ``power`` alone, for its split
     -
     -
     -
     -
     -
     - 896,403
     - :doc:`low_power`
   * - 35
     - 10
     - low-power derivative, first placement (four stacked pairs a side column, two in the middle)
     - +1.528 (flow)
     - 0
     -
     - 0 (estimate)
     -
     -
     - :doc:`first_placement_lp`
   * - 36
     - 10
     - LVS alone on release 1.2's GDS with its top cell renamed ``almada_tsdf_lp``
     -
     -
     -
     -
     - LVS fails: no cell ``almada_tsdf``
     -
     - :doc:`low_power`
   * - 37
     - 10
     - derivative's first routed layout, whole sign-off of both revisions
     - +1.195 / +0.467 (sign-off)
     - 0
     - +0.030 / +0.029
     - 0
     - 0
     - 913,367 / 913,367
     - :doc:`low_power`
   * - 38
     - 10
     - derivative with revision A's delay cells kept off revision B's paths; both revisions with ``--record``
     - +1.032 / +0.391 (sign-off)
     - 0
     - +0.033 / +0.033
     - 0
     - 0
     - 916,869 / 916,869
     - :doc:`low_power`
   * - 39
     - 10
     - release 1.3: ``make signoff VARIANT=lp`` and ``make signoff`` from fresh clones of commit c2f4c40; the manifest steps again from fresh clones of 8092f9f
     - +1.032 / +0.391 and +0.620 / +0.265 (sign-off)
     - 0
     - +0.033 on all four
     - 0
     - 0; TM2.c on all four
     - 916,869 and 896,403
     - :doc:`release_1.3`
   * - 40
     - 10
     - speed grade, first placement at 7.142 ns (tie test from the fraction rows)
     - +0.567 (flow); bias high -0.541
     - 0
     -
     - 0 (estimate)
     -
     -
     - :doc:`first_placement_140`
   * - 41
     - 10
     - speed grade, placement with the tie test from the operands
     - +0.510 (flow); bias high +0.370
     - 0
     -
     - 0 (estimate)
     -
     -
     - :doc:`first_placement_140`
   * - 42
     - 10
     - speed grade, placement with setup repaired with the bias high too
     - +0.524 (flow); bias high +0.604
     - 0
     -
     - 0 (estimate)
     -
     -
     - :doc:`first_placement_140`
   * - 43
     - 10
     - speed grade, first whole sign-off
     - +0.554 (flow)
     - 0
     -
     - 0
     -
     - 934,117
     - :doc:`speed_grade`
   * - 44
     - 10
     - speed grade in the derivative's core, whole sign-off
     - +0.512 / +0.501 (sign-off)
     - 0
     - +0.031 / +0.031
     - 0
     - 0
     - 932,872 / 932,872
     - :doc:`speed_grade`
   * - 45
     - 10
     - the two ``tool:`` rows tried again (fill extraction, LVS of a renamed GDS)
     -
     -
     -
     -
     - LVS fails: no cell ``almada_tsdf``
     -
     - :doc:`speed_grade`
   * - 46
     - 10
     - speed grade synthesized at 7.5 ns, both revisions with ``--record``
     - +0.316 / +0.316 (sign-off)
     - 0
     - +0.044 / +0.044
     - 0
     - 0
     - 933,538 / 933,538
     - :doc:`speed_grade`
   * - 47
     - 10
     - release 1.4: ``make signoff`` of all three designs from fresh clones of commit 033aa9f
     - +0.316 / +0.316 (sign-off, speed grade)
     - 0
     - +0.044 / +0.044
     - 0
     - 0; TM2.c
     - 933,547 / 933,547
     - :doc:`release_1.4`
   * - 48
     - 10
     - the three designs' hand-off files rebuilt from fresh clones of commit 5ba0859
     -
     -
     -
     -
     -
     -
     - :doc:`release_1.4`
   * - 49
     - 10
     - reset paths through the clears timed on release 1.4's layouts of all three designs
     - -0.897, -0.290, -3.042 (reset paths, sign-off parasitics)
     -
     - +0.399 or more
     -
     -
     -
     - :doc:`reset_clear_timing`
   * - 50
     - 10
     - three trials of repair that sees the paths through the clears, all three designs to ``11_ready``
     - +1.574, +1.670, +0.498 (reset paths, flow)
     -
     -
     - 2 in the first trial, then 0
     -
     -
     - :doc:`reset_clear_timing`
   * - 51
     - 10
     - new layouts of all three designs, sign-off with ``--record``; derivative's revision B ECO mended
     - +0.904 / +0.234, +1.295 / +0.463, +0.386 / +0.386 (sign-off)
     - 0
     - +0.031, +0.041, +0.041
     - 0
     - 0 (speed grade, A)
     - 894,035, 922,299, 943,421
     - :doc:`release_1.5`
   * - 52
     - 10
     - release 1.5: ``make signoff`` of all three designs; the derivative failed density and TM1.c
     - +0.904 / +0.234, +1.295 / +0.463, +0.386 / +0.386 (sign-off)
     - 0
     - +0.031, +0.041, +0.041
     - 0
     - 0; TM2.c, and TM1.c on the derivative's revision A
     - 894,035, 922,299, 943,421
     - :doc:`release_1.5`
   * - 53
     - 10
     - the derivative's ``make signoff`` again, with its fill out of the guarded nets' shadow on the neighbouring layers only
     - +1.295 / +0.463 (sign-off)
     - 0
     - +0.041 / +0.041
     - 0
     - 0; TM2.c
     - 922,299 / 922,299
     - :doc:`release_1.5`

The cycle match of the restructured RTL against the first release, and that of
the low-power derivative against release 1.2, are recorded in :doc:`cycle_match`.
