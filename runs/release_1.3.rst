Release 1.3
===========

Run 39 is ``make signoff THREADS=8 VARIANT=lp`` and ``make signoff THREADS=8`` on
fresh clones of commit c2f4c40, each with an empty build folder and an
empty home folder. The first rebuilt the low-power derivative from the committed
files to filled GDS and hand-off views, made its revision B by the metal-only ECO,
compared the two GDS files below Metal1, ran both whole sign-off runs with the
release bars against the figures recorded in ``runs/signoff.csv`` (run 38), the
whole deck and the strict antenna deck on both delivered GDS files, the
grounded-fill bound of both revisions, every check of the project's own, and the
comparison of the rebuilt hand-off files with ``runs/manifest_1.3.tsv``. The
second did the same for release 1.2's design against ``runs/manifest_1.2.tsv``,
which shows that nothing in it moved. The base design's run started 34 minutes
after the derivative's, so that no two pairs of whole sign-off runs and decks ran
at once.

First pass, commit e744662
--------------------------

The derivative's run on a fresh clone of commit e744662 passed 19 of its 20 steps
in 56.9 minutes. Both sign-off runs gave ``SIGNOFF PASS`` with the release bars,
the deck failed only TM2.c, and the strict antenna deck found no marker. The
manifest failed on the two GDS views alone:

.. code-block:: text

   manifest: revision A almada_tsdf_lp.gds differs: 125437514 bytes 9814578d145befa9, committed 125437514 bytes 8062fa20b6c21734
   manifest: revision B almada_tsdf_lp.gds differs: 125358608 bytes 21dbbb7c66f4acf3, committed 125358608 bytes 07e46120360185ea
   manifest: FAIL 2 of 24 files differ from runs/manifest_1.3.tsv
   19 passed, 1 failed

The script that gives the views their cell name wrote the GDS with its writing
time, where the flow writes none. Commit c15a8e5 writes it without timestamps
(two rewrites then gave the same file), and the manifest was written again. The
other 22 files had been equal. Commit e744662 is not the release, and release 1.2's
design was not run on it to the end.

Run 39
------

.. list-table::
   :header-rows: 1

   * - Step
     - Derivative (``VARIANT=lp``)
     - Release 1.2 design
   * - Flow to filled GDS and views, revision B by ECO, base layers
     - passed (477, 271, 117 s)
     - passed (527, 272, 155 s)
   * - Both sign-off runs with ``--release``
     - ``SIGNOFF PASS`` on both (715 s)
     - ``SIGNOFF PASS`` on both (837 s)
   * - Grounded-fill bound, setup and hold, A / B
     - +0.977, +0.028 / +0.336, +0.027 ns
     - +0.619, +0.030 / +0.233, +0.030 ns
   * - Register clock at the register file (slow, typical, fast)
     - +0.045, -0.039, -0.073 ns
     - +0.047, -0.012, -0.028 ns
   * - Scan shift, four-state reset run, floorplan, cycle match
     - passed (0 of 176,228 cycles mismatched against release 1.2, both revisions)
     - passed (against the first release)
   * - Views' failing cases, timing models, extraction correlation, density
     - passed
     - passed
   * - Manifest comparison
     - 24 of 24 files equal ``runs/manifest_1.3.tsv``
     - 24 of 24 files equal ``runs/manifest_1.2.tsv``
   * - Manifest comparison's failing case
     - stopped: shell syntax error
     - stopped: shell syntax error
   * - Whole deck, its failing case
     - only TM2.c on both GDS files; passed
     - only TM2.c on both GDS files; passed
   * - Strict antenna deck on both GDS files, its failing case
     - 0 markers on both; passed
     - 0 markers on both; passed
   * - Steps passed, time
     - 19 of 20, 55.5 min
     - 19 of 20, 61.8 min

Both runs passed every step but one, the failing case of the manifest
comparison, which stopped with ``Unterminated quoted string``: a quote was lost
in its make recipe when the case learned the design's cell name. The comparison
itself had passed on both designs. Commit 8092f9f restores the quote and changes
nothing else. ``make views eco-b-views manifest-compare manifest-compare-bad`` on
fresh clones of 8092f9f, with empty home and build folders, rebuilt both designs,
found all 24 files of each equal to its manifest, and saw the failing case fail on
the changed GDS checksum, as it must (781 s for the derivative, 868 s for
release 1.2's design). The whole ``make signoff`` of commit 8092f9f was not run
within this session; its other steps' inputs are those of c2f4c40, whose
rebuilt files equal the same manifests.

``lock`` is not applicable in a clone in another folder, which has no locked copy
beside it. It passed in run 38 and in CI, which runs the function checks on both
of the derivative's configurations with the locked copy beside the clone: CI
passed 13 of 13 checks on a fresh clone of commit e744662 in 418 s, with ``lock``
passing in each sign-off call.

