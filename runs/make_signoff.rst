Sign-off from a clean checkout
==============================

Run 15 is ``make signoff THREADS=8`` on a fresh clone of commit beb23e3, with an
empty build folder and an empty home folder. It rebuilt both revisions from the
committed files to GDS and hand-off views, ran both whole sign-off runs against
the figures recorded in ``runs/signoff.csv``, and ran the project's own checks.
Every step passed, in 23.4 minutes.

.. code-block:: text

   signoff: flow: passed in 75 s
   signoff: signoff-a: passed in 580 s
   signoff: clock-report: passed in 9 s
   signoff: scan-shift: passed in 4 s
   signoff: four-state: passed in 0 s
   signoff: floorplan: passed in 2 s
   signoff: cycle-match: passed in 31 s
   signoff: eco-b: passed in 68 s
   signoff: signoff-b: passed in 637 s
   9 passed, 0 failed

   SIGNOFF PASS almada_tsdf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS almada_tsdf_b: 32 passed; not applicable: rebuilt, levels

Both ``record`` checks passed, so the rebuilt layouts repeat the figures of runs
13 and 14 (setup +0.666 and +0.064 ns, hold +0.023 and +0.022 ns), and the ECO
again added 3 instances and moved 98.

Project checks
--------------

.. code-block:: text

   clock_report: clk_core  slow      6844 registers, insertion min 1.393 max 1.673 mean 1.579 ns, skew 0.280 ns
   clock_report: clk_reg   slow       114 registers, insertion min 1.598 max 1.678 mean 1.638 ns, skew 0.080 ns
   clock_report: register file at slow     clk_reg 1.638 ns, clk_core at its 177 neighbours 1.603 ns, difference +0.035 ns, limit 0.100 ns: PASS
   clock_report: register file at fast     clk_reg 0.696 ns, clk_core at its 177 neighbours 0.735 ns, difference -0.040 ns, limit 0.100 ns: PASS
   scan_shift: PASS, every bit reached scan_out after its chain's length
   fourstate: PASS, 305 samples of 26 control outputs known
   pass: utilization at the floorplan is 52.0%
   pass: outline is 1.600 to 1
   check_floorplan: PASS
   cycle-match: 168806 cycles compared over 9 runs, 0 runs with a cycle mismatch
   count_changes:     3 instances added
   count_changes:    98 instances moved
   count_changes:    90 instances sized
   check_views: PASS, 10 views in build/views_b

The clock report reads sign-off's parasitics. Port registers lie within 0.13 ns
of their clock's mean arrival at every corner. The ECO also sized 90 cells in
place, which neither adds nor moves an instance.

Outline at RTL freeze
---------------------

RTL freeze is declared in the README as of commit c00bfde. At 52% starting
utilization the floorplan gives:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 2649.12
     - 1655.64
     - 4,385,989
   * - Core
     - 2588.64
     - 1617.84
     - 4,188,005

Not run
-------

The run leaves out the kit's extra DRC rules and the metal density check, as in
runs 13 and 14, and the Murphi models (``make model``), which run outside this
sequence.
