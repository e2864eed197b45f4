Release 1.0
===========

Run 23 is ``make signoff THREADS=8`` on a fresh clone of commit 8842ed5 (tag
``v1.0``), with an empty build folder and an empty home folder. It rebuilt both
revisions from the committed files to filled GDS and hand-off views, ran both
whole sign-off runs with the release bars against the figures recorded in
``runs/signoff.csv`` (run 21), and ran every check of the project's own.
Every one of its 14 steps passed, in 31.6 minutes.

.. code-block:: text

   signoff: flow: passed in 227 s
   signoff: eco-b: passed in 333 s
   signoff: signoff: passed in 767 s
   signoff: clock-report: passed in 6 s
   signoff: scan-shift: passed in 3 s
   signoff: four-state: passed in 0 s
   signoff: floorplan: passed in 1 s
   signoff: cycle-match: passed in 26 s
   signoff: views-bad: passed in 125 s
   signoff: model-compare: passed in 25 s
   signoff: correlation-a: passed in 62 s
   signoff: correlation-b: passed in 62 s
   signoff: density: passed in 259 s
   signoff: manifest: passed in 0 s
   14 passed, 0 failed
   make signoff: exit 0 in 1896 s

.. code-block:: text

   SIGNOFF PASS almada_tsdf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS almada_tsdf_b: 31 passed; not applicable: lock, rebuilt, levels

The ``lock`` check is not applicable in a clone, which has no locked copy of the
limits beside it ("there is no [locked copy], so nothing was compared"); the
working repository's runs 21 and 22 passed it. Both ``record`` checks compared the rebuilt layouts' figures with run 21's, so the
release repeats setup +0.788 and +0.223 ns and hold +0.021 and +0.034 ns, and the
ECO again changed 137 instances by sign-off's count (8 added and 120 moved by the
project's).

Project checks
--------------

.. code-block:: text

   clock_report: clk_core  slow      6844 registers, insertion min 1.394 max 1.664 mean 1.570 ns, skew 0.270 ns
   clock_report: clk_core  slow       375 port registers from -0.126 to +0.068 ns of the mean, worst u_engine.brk_out_valid$_DFFE_PP0P_/CLK, limit 0.500 ns: PASS
   clock_report: register file at slow     clk_reg 1.593 ns, clk_core at its 177 neighbours 1.586 ns, difference +0.007 ns, limit 0.100 ns: PASS
   clock_report: register file at fast     clk_reg 0.682 ns, clk_core at its 177 neighbours 0.720 ns, difference -0.038 ns, limit 0.100 ns: PASS
   scan_shift: PASS, every bit reached scan_out after its chain's length
   fourstate: PASS, 305 samples of 26 control outputs known
   check_floorplan: PASS
   cycle-match: 176228 cycles compared over 9 runs, 0 runs with a cycle mismatch
   count_changes: 128 instances added or moved, within the budget of 400
   check_views: PASS, 11 views in build/views_b
   frozen_except: PASS, the 120 moved or removed cells are listed
   check_views: PASS, 11 views in build/views
   density: PASS 8 layers within the kit's limits
   density-bad: the check failed as it must
   check-views-bad: missing: the check failed on almada_tsdf_fast.lib alone, as it must:
   check-views-bad: netlist: the check failed on almada_tsdf.v alone, as it must:

Manifest
--------

``make manifest`` wrote ``runs/manifest_1.0.tsv`` in this run: 24 files, the 11
views and the routed DEF of each revision, with size and SHA-256. It is copied
here from the run's build folder.

Extraction correlation on the release layouts
---------------------------------------------

``make correlation`` in this run timed the 100 worst endpoints of each corner
with each model, on sign-off's parasitics of the same run (errors against
sign-off's SPEF, in ns):

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - before: range, within 30 ps
     - router: range, within 30 ps
     - flow: range, within 30 ps
   * - A, slow setup
     - -0.007 to +0.067, 7
     - -0.127 to +0.009, 80
     - 0, 100
   * - A, fast hold
     - +0.013 to +0.066, 42
     - -0.005 to +0.011, 100
     - 0, 100
   * - B, slow setup
     - -0.024 to +0.171, 12
     - -0.138 to -0.071, 0
     - 0, 100
   * - B, fast hold
     - +0.014 to +0.066, 43
     - -0.005 to +0.011, 100
     - 0, 100

Before, the flow read revision B's worst 100 setup endpoints up to 0.171 ns
optimistic. Now its extraction is sign-off's, and the flow's own route and ECO
reports read +0.788 and +0.227 ns against sign-off's +0.788 and +0.223 ns.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of ``v1.0``, with an empty home folder and
``THREADS=4``, passed 11 of 11 checks in 3 minutes 54 seconds.
