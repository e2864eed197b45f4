Release 1.1
===========

Run 26 is ``make signoff THREADS=8`` on a fresh clone of the commit tagged
``v1.1``, with an empty build folder and an empty home folder. It rebuilds both
revisions from the committed files, runs both whole sign-off runs with the
release bars, the whole deck on both delivered GDS files, the grounded-fill
bound, every check of the project's own, and the comparison of the rebuilt
hand-off files with ``runs/manifest_1.1.tsv``.

Its result is recorded here by the commit that follows the release commit.
