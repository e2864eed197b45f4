Release 1.1
===========

Run 26 is ``make signoff THREADS=8`` on a fresh clone of commit a75d478 (tag
``v1.1``), with an empty build folder and an empty home folder. It rebuilt both
revisions from the committed files to filled GDS and hand-off views, ran both
whole sign-off runs with the release bars against the figures recorded in
``runs/signoff.csv`` (runs 24 and 25), the whole deck on both delivered GDS
files, the grounded-fill bound of both revisions, every check of the project's
own, and the comparison of the rebuilt hand-off files with
``runs/manifest_1.1.tsv``. Every one of its 17 steps passed, in 61.6 minutes.

.. code-block:: text

   signoff: flow: passed in 269 s
   signoff: eco-b: passed in 950 s
   signoff: signoff: passed in 754 s
   signoff: deck-a: started, log in build/signoff_all/deck-a.log
   signoff: deck-b: started, log in build/signoff_all/deck-b.log
   signoff: fill-timing: passed in 212 s
   signoff: clock-report: passed in 10 s
   signoff: scan-shift: passed in 3 s
   signoff: four-state: passed in 0 s
   signoff: floorplan: passed in 2 s
   signoff: cycle-match: passed in 29 s
   signoff: views-bad: passed in 135 s
   signoff: model-compare: passed in 32 s
   signoff: correlation-a: passed in 53 s
   signoff: correlation-b: passed in 52 s
   signoff: density: passed in 272 s
   signoff: manifest: passed in 2 s
   signoff: deck: passed in 921 s
   signoff: deck-bad: passed in 0 s
   17 passed, 0 failed
   make signoff: exit 0 in 3696 s

Sign-off
--------

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS almada_tsdf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS almada_tsdf_b: 31 passed; not applicable: lock, rebuilt, levels

The ``lock`` check is not applicable in a clone, which has no locked copy of the
limits beside it ("there is no [locked copy], so nothing was compared"); the
working repository's runs 24 and 25 passed it. Both ``record`` checks compared
the rebuilt layouts' figures with those that runs 24 and 25 recorded, so the
release repeats setup +0.782 and +0.219 ns, hold +0.033 and +0.030 ns, and
revision B's 142 ECO instances by sign-off's count (4 added and 129 moved by the
project's).

Fill timing
-----------

The grounded-fill bound (``make fill-timing``, ``make eco-b-fill-timing``), with
the metal fill of each delivered GDS:

.. code-block:: text

   fill_timing: A func  setup slow +0.771, hold slow +0.199, setup fast +3.071, hold fast +0.034 ns
   fill_timing: A shift setup slow +21.546, hold slow +0.199, setup fast +26.663, hold fast +0.034 ns
   fill_timing: A PASS, no negative slack in either mode at either corner with the fill
   fill_timing: B func  setup slow +0.200, hold slow +0.196, setup fast +2.951, hold fast +0.033 ns
   fill_timing: B shift setup slow +21.512, hold slow +0.196, setup fast +26.653, hold fast +0.033 ns
   fill_timing: B PASS, no negative slack in either mode at either corner with the fill
   fill-timing-bad: the check failed on the setup miss, as it must
   fill-timing-bad: the check failed on the missing log, as it must

The whole deck
--------------

Main, extra and density rules on both delivered GDS files, each with its own
``--out``:

.. code-block:: text

   deck_verdict: gds/wires pass: 0 shapes of the database are missing from the GDS
   deck_verdict: gds/cells pass: 0 cells differ between the GDS and the database
   deck_verdict: deck pass: ran 862 KLayout rules, density; markers in build/signoff_deck/a/drc
   deck_verdict: rule/TM2.c fail: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1324.56, 827.82) in almada_tsdf
   deck_verdict: PASS drc open in 1720 s, failing only rule/TM2.c, as listed
   deck_verdict: PASS drc open in 1708 s, failing only rule/TM2.c, as listed      (revision B)
   deck-verdict-bad: the verdict failed on TM2.c, as it must

Project checks
--------------

.. code-block:: text

   clock_report: clk_core  slow      6844 registers, insertion min 1.404 max 1.666 mean 1.580 ns, skew 0.262 ns
   clock_report: clk_reg   slow       114 registers, insertion min 1.557 max 1.636 mean 1.598 ns, skew 0.079 ns
   clock_report: register file at slow     clk_reg 1.598 ns, clk_core at its 177 neighbours 1.601 ns, difference -0.003 ns, limit 0.100 ns: PASS
   clock_report: register file at fast     clk_reg 0.684 ns, clk_core at its 177 neighbours 0.732 ns, difference -0.048 ns, limit 0.100 ns: PASS
   clock_report: PASS
   scan_shift: PASS, every bit reached scan_out after its chain's length
   fourstate: PASS, 305 samples of 26 control outputs known
   check_floorplan: PASS
   cycle-match: 176228 cycles compared over 9 runs, 0 runs with a cycle mismatch
   count_changes: 133 instances added or moved, within the budget of 400
   check_views: PASS, 11 views in build/views
   check_views: PASS, 11 views in build/views_b
   density: PASS 8 layers within the kit's limits
   density: PASS 8 layers within the kit's limits
   density-bad: the check failed as it must
   manifest: PASS all 24 files equal runs/manifest_1.1.tsv byte for byte
   manifest-compare-bad: the comparison failed on the changed GDS checksum, as it must

The manifest was written from commit d00cf3b. Between that commit and a75d478
only the README, the notes, the run records, the manifest itself and the
figures of ``runs/signoff.csv`` changed, none of them an input of the flow, so the comparison shows
that the release rebuilds the same hand-off files, byte for byte, from a fresh
clone.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of ``v1.1``, with an empty home folder, an emptied
environment and ``THREADS=4``, passed 11 of 11 checks in 4 minutes 11 seconds.
