Release 1.2
===========

Run 33 is ``make signoff THREADS=8`` on a fresh clone of commit ca97655 (tag
``v1.2``), with an empty build folder and an empty home folder. It rebuilt both
revisions from the committed files to filled GDS and hand-off views, made
revision B by the metal-only ECO, compared the two GDS files below Metal1, ran
both whole sign-off runs with the release bars against the figures recorded in
``runs/signoff.csv`` (run 32), the whole deck and the strict antenna deck on both
delivered GDS files, the grounded-fill bound of both revisions, every check of
the project's own, and the comparison of the rebuilt hand-off files with
``runs/manifest_1.2.tsv``. Two earlier release runs, 29 and 31, are recorded
below, since each led to a change of the layouts.

Run 29: the first release run, on commit 2c85b4d
------------------------------------------------

The same command on a fresh clone of commit 2c85b4d passed 17 of its 18 steps in
56.7 minutes. Both sign-off runs ended in ``SIGNOFF PASS`` with the release bars,
the whole deck failed only TM2.c on both GDS files, and all 24 hand-off files
equalled the manifest of commit 7231bc3 byte for byte. The project's clock
report failed:

.. code-block:: text

   signoff: clock-report: FAILED in 12 s
   clock_report: register file at typ      clk_reg 1.033 ns, clk_core at its 177 neighbours 1.133 ns, difference -0.101 ns, limit 0.100 ns: FAIL
   17 passed, 1 failed
   make signoff: exit 2 in 3402 s

Release 1.1's run had judged that match only at the slow and fast corners; the
typical corner came into the report with release 1.2. The route stage now trims
the register clock on the extracted wires (run record *Clock match at the
register file*), which changed revision A's routed layout. The trial and
revision A's final stage therefore ran again, run 30 recorded both revisions
with ``--record``, and the manifest was written again from commit 4ac434f.
Commit 2c85b4d is not a release.

Run 31: the release run of commit 27a40ef
-----------------------------------------

With the register clock trimmed, the same command on a fresh clone of commit
27a40ef passed all 20 steps in 61.9 minutes (the antenna steps new among them),
with both sign-offs ``SIGNOFF PASS`` under the release bars, revision B's setup
at +0.067 ns (+0.059 ns with the fill), and all 24 hand-off files equal to the
manifest of commit 4ac434f. CI passed 11 of 11 on a fresh clone of it in 251 s.
Revision B's margin then led to a probe of the trial, which found that its setup
repair put delay cells on the new paths' shared nets (run record *Metal-only
revision B, release 1.2*). Commit 72b8f58 takes them out, run 32 recorded both
revisions with ``--record`` (revision B +0.265 ns), and the manifest was written
again. Commit 27a40ef is not the release.

Run 33: the release run of commit ca97655
-----------------------------------------

Every one of its 20 steps passed, in 62.4 minutes.

.. code-block:: text

   signoff: flow: passed in 546 s
   signoff: eco-b: passed in 281 s
   signoff: base-layers: passed in 113 s
   signoff: signoff: passed in 851 s
   signoff: deck-a: started, log in build/signoff_all/deck-a.log
   signoff: deck-b: started, log in build/signoff_all/deck-b.log
   signoff: antenna-a: started, log in build/signoff_all/antenna-a.log
   signoff: antenna-b: started, log in build/signoff_all/antenna-b.log
   signoff: fill-timing: passed in 255 s
   signoff: clock-report: passed in 13 s
   signoff: scan-shift: passed in 4 s
   signoff: four-state: passed in 0 s
   signoff: floorplan: passed in 3 s
   signoff: cycle-match: passed in 32 s
   signoff: views-bad: passed in 152 s
   signoff: model-compare: passed in 32 s
   signoff: correlation-a: passed in 60 s
   signoff: correlation-b: passed in 59 s
   signoff: density: passed in 294 s
   signoff: manifest: passed in 2 s
   signoff: deck: passed in 1042 s
   signoff: deck-bad: passed in 0 s
   signoff: antenna: passed in 0 s
   signoff: antenna-bad: passed in 4 s
   20 passed, 0 failed
   make signoff: exit 0 in 3743 s

Sign-off
~~~~~~~~

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS almada_tsdf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS almada_tsdf_b: 31 passed; not applicable: lock, rebuilt, levels

The ``lock`` check is not applicable in a clone, which has no locked copy of the
limits beside it; the working repository's run 32 passed it. Both ``record``
checks compared the rebuilt layouts' figures with those that run 32 recorded, so
the release repeats setup +0.620 and +0.265 ns and hold +0.033 and +0.033 ns, and
revision B's 0 cells added, removed, resized and moved, with ``[frozen]`` keeping
``base_layers`` and no exception.

Fill timing
~~~~~~~~~~~

.. code-block:: text

   fill_timing: A func  setup slow +0.619, hold slow +0.202, setup fast +2.999, hold fast +0.030 ns
   fill_timing: A shift setup slow +21.572, hold slow +0.202, setup fast +26.621, hold fast +0.030 ns
   fill_timing: A PASS, no negative slack in either mode at either corner with the fill
   fill_timing: B func  setup slow +0.233, hold slow +0.200, setup fast +2.999, hold fast +0.030 ns
   fill_timing: B shift setup slow +21.577, hold slow +0.200, setup fast +26.623, hold fast +0.030 ns
   fill_timing: B PASS, no negative slack in either mode at either corner with the fill
   fill-timing-bad: the check failed on the setup miss, as it must
   fill-timing-bad: the check failed on the missing log, as it must

The whole deck and the strict antenna deck
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   deck_verdict: gds/wires pass: 0 shapes of the database are missing from the GDS
   deck_verdict: gds/cells pass: 0 cells differ between the GDS and the database
   deck_verdict: deck pass: ran 862 KLayout rules, density; markers in build/signoff_deck/a/drc
   deck_verdict: rule/TM2.c fail: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1324.56, 827.82) in almada_tsdf
   deck_verdict: PASS drc open in 1916 s, failing only rule/TM2.c, as listed
   deck_verdict: PASS drc open in 1945 s, failing only rule/TM2.c, as listed      (revision B)
   deck-verdict-bad: the verdict failed on TM2.c, as it must
   antenna_strict: deck ran in 861 s on build/flow/almada_tsdf.gds
   antenna_strict: PASS, 0 markers over 31 rules in almada_tsdf
   antenna_strict: deck ran in 816 s on build/flow_eco_b/almada_tsdf_b.gds
   antenna_strict: PASS, 0 markers over 31 rules in almada_tsdf
   antenna_strict: FAIL, 14 markers over 31 rules in antenna_bad
   antenna-strict-bad: the check failed on the long strip, as it must

Metal-only revision B and the project's checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   count_changes: metal-only, no instance or fill cell added, removed, moved or sized
   count_changes: 0 instances added or moved, within the budget of 400
   count_changes: FAIL, not metal-only: 1 instances or fill cells added, removed, moved or sized
   eco-b-count-bad: the count failed on the moved cell, as it must
   base_layers: PASS, the 11 layers below Metal1 are equal (11 of them by hierarchy)
   base-layers-bad: the comparison failed on the added Activ box, as it must
   clock_report: clk_core  slow      6844 registers, insertion min 1.585 max 1.797 mean 1.719 ns, skew 0.212 ns
   clock_report: clk_reg   slow       114 registers, insertion min 1.729 max 1.803 mean 1.776 ns, skew 0.075 ns
   clock_report: register file at slow     clk_reg 1.776 ns, clk_core at its 177 neighbours 1.730 ns, difference +0.047 ns, limit 0.100 ns: PASS
   clock_report: register file at typ      clk_reg 1.121 ns, clk_core at its 177 neighbours 1.133 ns, difference -0.012 ns, limit 0.100 ns: PASS
   clock_report: register file at fast     clk_reg 0.762 ns, clk_core at its 177 neighbours 0.791 ns, difference -0.028 ns, limit 0.100 ns: PASS
   clock_report: PASS
   scan_shift: PASS, every bit reached scan_out after its chain's length
   fourstate: PASS, 305 samples of 26 control outputs known
   check_floorplan: PASS
   cycle-match: 176228 cycles compared over 9 runs, 0 runs with a cycle mismatch
   check_views: PASS, 11 views in build/views
   check_views: PASS, 11 views in build/views_b
   density: PASS 8 layers within the kit's limits
   density-bad: the check failed as it must
   manifest: PASS all 24 files equal runs/manifest_1.2.tsv byte for byte
   manifest-compare-bad: the comparison failed on the changed GDS checksum, as it must

The manifest was written from commit 72b8f58. Commit ca97655 adds to it only the
manifest itself, the figures of ``runs/signoff.csv`` and the two pictures, none
of them an input of the flow, so the comparison shows that the release rebuilds
the same hand-off files, byte for byte, from a fresh clone.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of ca97655, with an empty home folder, an emptied
environment and ``THREADS=4``, passed 11 of 11 checks in 292 seconds.
