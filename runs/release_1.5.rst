Release 1.5
===========

Release 1.5 lays out the three designs again with the flow's repair seeing the
paths through the reset clears (run record *Reset timing through the clears,
release 1.5*). Their RTL, constraints, outlines and pins are unchanged.

Run 51: figures of the new layouts
----------------------------------

Each design was built with ``make gds views eco-b-gds eco-b-views eco-b-synth``
at ``THREADS=8`` from commit 988446a, and each configuration's figures were
written to ``runs/signoff.csv`` by sign-off with ``--record``. The speed grade's
revision A ran as a whole run (``SIGNOFF PASS``, 29 passed). A whole run checks
the kit's extra rules as well, which took over 30 minutes a run, and three at
once ran out of memory, so the other five ran ``--record --only placement,
routing,slack,constrained,exceptions,power,size,goals,frozen``, which renews the
figures that ``record`` compares. Their ``goals`` fail in such a run only
because the checks left out measure the other figures.

Revision B of the derivative then measured no power: its workload failed on the
ECO's netlist, and ``make eco-b-equiv`` found the netlist unequal to the patched
RTL. Commit 0f84335 mends the ECO (run record *Reset timing through the
clears*). The derivative's figures come from a rebuild on a copy of the tree with
that change, whose hand-off files equal those of the working tree's rebuild file
for file (``runs/manifest_1.5_lp.tsv``).
On a copy of that tree, release 1.2's design and the speed grade rebuilt byte for
byte to the manifests that commit e70642c had recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 design, A / B
     - Derivative, A / B
     - Speed grade, A / B
   * - Setup, slow corner (ns)
     - +0.904 / +0.234 (was +0.620 / +0.265)
     - +1.295 / +0.463 (was +1.032 / +0.391)
     - +0.386 / +0.386 (was +0.316 / +0.316)
   * - Hold, fast corner (ns)
     - +0.031 / +0.031 (was +0.033 / +0.033)
     - +0.041 / +0.041 (was +0.033 / +0.033)
     - +0.041 / +0.041 (was +0.044 / +0.044)
   * - Power, typical corner (mW)
     - 91.32 / 91.19 (was 91.86 / 91.72)
     - 70.11 / 69.92 (was 70.35 / 70.17)
     - 83.49 / 83.24 (was 83.21 / 82.96)
   * - Standard-cell area (um2)
     - 894,035 (was 896,403)
     - 922,299 (was 916,869)
     - 943,421 (was 933,547)

Run 52: make signoff
--------------------

Run 52 is ``make signoff THREADS=8`` for each design in the working tree, with
the build folder of run 51, so each design's flow step found its stages built
from the same inputs, or rebuilt them where commit 0f84335 had changed an input.
The speed grade ran on commit 540ca63, and release 1.2's design and the
derivative on commit 29dae07, whose flow differs from 540ca63's only in the ECO's
sign lookup. On a copy of the tree with that change the speed grade's 24
hand-off files rebuilt equal to ``runs/manifest_1.5_140.tsv``. The working tree
held uncommitted documents alone during the runs.

.. list-table::
   :header-rows: 1

   * - Step
     - Speed grade (``VARIANT=140``)
     - Derivative (``VARIANT=lp``)
     - Release 1.2 design
   * - Flow to filled GDS and views, revision B by ECO, base layers
     - passed (14, 54, 146 s)
     - passed (16, 56, 146 s)
     - passed (10, 43, 136 s)
   * - Both sign-off runs with ``--release``
     - ``SIGNOFF PASS`` on both (942 s)
     - ``SIGNOFF PASS`` on both (854 s)
     - ``SIGNOFF PASS`` on both (833 s)
   * - Reset paths through the clears and the check's failing twins
     - passed (236 s)
     - passed (174 s)
     - passed (161 s)
   * - Grounded-fill bound, setup and hold, A / B
     - +0.371, +0.046 / +0.371, +0.046 ns
     - +0.985, +0.033 / +0.397, +0.032 ns
     - +0.883, +0.029 / +0.205, +0.028 ns
   * - Register clock at the register file (slow, typical, fast)
     - +0.045, -0.039, -0.062 ns
     - +0.031, -0.026, -0.050 ns
     - -0.021, -0.047, -0.048 ns
   * - Scan shift, four-state reset run, floorplan, cycle match
     - passed; 176,228 cycles, 0 mismatches
     - passed; 176,228 cycles, 0 mismatches
     - passed
   * - Views' bad cases, model comparison, correlation, density
     - passed
     - density failed: revision A's TopMetal1 23.93%, under 25%
     - passed
   * - Outline and pins against ``runs/pins_1.3.tsv``
     - passed
     -
     -
   * - Hand-off files against the manifest
     - 24 of 24 equal ``runs/manifest_1.5_140.tsv``
     - 24 of 24 equal ``runs/manifest_1.5_lp.tsv``
     - 24 of 24 equal ``runs/manifest_1.5.tsv``
   * - Whole deck, strict antenna deck
     - only TM2.c on both; 0 markers on both
     - failed: revision A also TM1.c; 0 markers on both
     - only TM2.c on both; 0 markers on both
   * - Steps passed, time
     - 22 of 22, 59.1 min
     - 19 of 21, 44.5 min
     - 21 of 21, 50.8 min

Every configuration's sign-off gave the figures that run 51 recorded, and
revision B changed no cell in any design. The derivative's workload passes on
revision B's netlist, and sign-off's ``goals`` held both revisions of the
derivative to 73.5 mW (70.107 and 69.924 mW).

The derivative failed two steps on one cause. The fill guards every net on a
path within 0.75 ns of the worst setup slack, and with revision A's worst slack
up from +1.032 to +1.295 ns that window held 5,293 nets, against 1,955 in
release 1.3. Their shadow on every metal layer left revision A's TopMetal1 at
23.93%, which both ``density`` and the deck's TM1.c found::

   density: FAIL TopMetal1 global density 23.93% is under 25%
   deck_verdict: FAIL rule/TM1.c fail

Commit ef6225c fills the derivative as the speed grade is filled, out of the
guarded nets' shadow on the neighbouring layers only (``FILL_ARGS``). Run on
run 52's layout, that fill gave TopMetal1 28.37% and passed the density check
on every layer.

Run 53: the derivative again
----------------------------

Run 53 is ``make signoff THREADS=8 VARIANT=lp`` on commit ef6225c. Its flow step
rebuilt every stage, since ``design.mk`` had changed, and only the fill and the
GDS files came out different. ``make manifest`` wrote
``runs/manifest_1.5_lp.tsv`` from this rebuild (commit 9807d96) before the run
reached its manifest step, and a rebuild of the derivative on a copy of the tree
at ef6225c gave the same 24 files byte for byte.

.. list-table::
   :header-rows: 1

   * - Step
     - Derivative (``VARIANT=lp``)
   * - Both sign-off runs with ``--release``
     - ``SIGNOFF PASS`` on both, with the figures of run 52
   * - Reset paths through the clears and the check's failing twins
     - passed, with the figures of run 52
   * - Grounded-fill bound, setup and hold, A / B
     - +0.923, +0.034 / +0.372, +0.032 ns
   * - Density of the delivered GDS
     - passed on both revisions; revision A's TopMetal1 28.37%
   * - Hand-off files against the manifest
     - 24 of 24 equal ``runs/manifest_1.5_lp.tsv``
   * - Whole deck, strict antenna deck
     - only TM2.c on both; 0 markers on both
   * - Steps passed, time
     - 21 of 21, 50.1 min

The first ``make signoff`` of release 1.2's design was stopped in its sign-off
step, together with a start of the derivative's that would have run two more
sign-off runs at once with the other design's (two whole runs and two deck runs
at once had run out of memory before). Both were started again from their
first step, and the flow steps found their stages built.
