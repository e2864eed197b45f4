Sign-off of both revisions
==========================

Runs 13 and 14 are whole ``signoff`` runs with ``--record`` on the layouts of
run 9 (revision A) and run 12 (revision B), after the fixes of
:doc:`signoff_first`, the testbench's new order cases and its revision-B mode.
Both ended in ``SIGNOFF PASS``. Run 13 took 10.8 minutes on 8 jobs and run 14
11.9 minutes on 6, side by side. Their main figures are in ``runs/signoff.csv``,
which later runs are compared with.

.. code-block:: text

   SIGNOFF PASS almada_tsdf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS almada_tsdf_b: 31 passed; not applicable: rebuilt, levels, record

   PASS  mutants      2 of 2 items passed
           note: survivor 0 (all): rtl/bank_queue.v:43: bank[7].u_queue.entry[2].data is never reset
   PASS  frozen       9 of 9 items passed          (revision B: ports, pins, pin order, outline,
                                                    clock tree, placement, TopMetal1, TopVia1)
   PASS  goals        4 of 4 items passed          (revision B: eco_instances 110, at most 400)

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (run 13)
     - Revision B (run 14)
   * - Setup slack, ``func``, slow corner
     - +0.666 ns
     - +0.064 ns
   * - Hold slack, fast corner
     - +0.023 ns
     - +0.022 ns
   * - Setup and hold slack, ``shift``
     - +22.22 ns, +0.023 ns
     - +22.21 ns, +0.022 ns
   * - Clock skew, port register spread (sign-off)
     - 0.280 ns, 0.186 ns
     - 0.281 ns, 0.186 ns
   * - Power on the workload, typical
     - 91.38 mW
     - 91.26 mW
   * - Static IR drop, worst rail
     - 0.062%
     - 0.063%
   * - DRC, LVS, routing and antenna violations
     - 0
     - 0
   * - Coverage, lines and branches
     - 100%, 99.6%
     - 100%, 99.6%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Placed cells, cell area, utilization
     - 52,439, 875,620 um2, 56.7%
     - 52,442, 876,219 um2, 56.8%
   * - Cells added, moved and removed against revision A (``frozen``)
     -
     - 13, 97, 82

The one surviving mutant removes the reset of a queue entry's data. An entry is
always written before it is read, so no port can see the change. The one
uncovered branch is the page acknowledge that ends with an apply already
pending.

The runs leave out the kit's extra DRC rules, as the configurations do for a
design of over 10,000 cells, and sign-off did not check metal density. The
revision-B setup margin of +0.064 ns is thin and rests on the ECO's aim of
+0.25 ns in the flow's extraction, which was set from this layout's extraction
gap (:doc:`eco_trial`).

Release bars
------------

Runs of both configurations with ``--release`` on the same layouts (run 16) also
ended in ``SIGNOFF PASS``, in 11.2 and 13.3 minutes on 8 jobs:

.. code-block:: text

   SIGNOFF PASS almada_tsdf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS almada_tsdf_b: 32 passed; not applicable: rebuilt, levels
