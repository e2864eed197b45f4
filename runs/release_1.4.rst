Release 1.4
===========

Run 47 is ``make signoff THREADS=8`` for the three designs on fresh clones of
commit 033aa9f, each with an empty build folder and an empty home folder:
``VARIANT=140`` first, ``VARIANT=lp`` 40 minutes later and release 1.2's design
40 minutes after that, so that no two designs' whole sign-off runs and decks ran
at once. Each run rebuilt its design from the committed files to filled GDS and
hand-off views, made revision B by the metal-only ECO, compared the two GDS files
below Metal1, ran both whole sign-off runs with the release bars against the
figures in ``runs/signoff.csv``, the whole deck and the strict antenna deck on
both delivered GDS files, the grounded-fill bound of both revisions, every check
of the project's own, and the comparison of the rebuilt hand-off files with the
design's manifest. The speed grade's run adds the comparison of both LEF
abstracts with the derivative's outline and pins.

The fresh clones have no locked files beside them, so their ``lock`` check
judges nothing. The locked testbench's use rests on CI's function checks of all
six configurations and on the ``--record`` runs in the working tree (run 46 for
the speed grade), where ``lock`` passes on the seven locked files.

.. list-table::
   :header-rows: 1

   * - Step
     - Speed grade (``VARIANT=140``)
     - Derivative (``VARIANT=lp``)
     - Release 1.2 design
   * - Flow to filled GDS and views, revision B by ECO, base layers
     - passed (647, 324, 120 s)
     - passed
     - passed
   * - Both sign-off runs with ``--release``
     - ``SIGNOFF PASS`` on both (812 s)
     - ``SIGNOFF PASS`` on both (977 s)
     - passed
   * - Grounded-fill bound, setup and hold, A / B
     - +0.258, +0.037 / +0.258, +0.037 ns
     - passed
     - passed
   * - Register clock at the register file (slow, typical, fast)
     - +0.044, -0.029, -0.061 ns
     - passed
     - passed
   * - Scan shift, four-state reset run, floorplan, cycle match
     - passed; 176,228 cycles, 0 mismatches
     - passed
     - passed
   * - Views' bad cases, model comparison, correlation, density
     - passed
     - passed
     - passed
   * - Outline and pins against ``runs/pins_1.3.tsv``
     - passed, 372 pins in each revision's LEF
     - 
     - 
   * - Hand-off files against the manifest
     - 24 of 24 equal ``runs/manifest_1.4.tsv``
     - failed: 11_ready.def, the GDS, LEF, netlist and Liberty views differ
     - failed, as for the derivative
   * - Whole deck, strict antenna deck
     - only TM2.c on both; 0 markers on both
     - passed
     - passed (905 s)
   * - Steps passed, time
     - 21 of 21, 63.0 min
     - 19 of 20, 65.5 min
     - 19 of 20, 63.9 min

The speed grade's sign-off gave +0.316 ns of setup and +0.044 ns of hold in both
revisions, 83.21 and 82.96 mW, and 0 changed cells in revision B, with the same
figures as run 46 but for the one port buffer (933,547 against 933,538 um2 of
cells). CI passed 16 of 16 checks in 1,004 s on a fresh clone of 033aa9f.

The derivative's and release 1.2's runs failed only their manifest comparisons.
The ready stage had looked for input ports whose nets reach logic without a
buffer, and counted an antenna diode as logic::

   b_ready: buffered the port of s_axi_wdata[3]      (derivative)
   b_ready: buffered the port of s_axi_wdata[2]      (release 1.2's design)

Each of those nets held a buffer and an antenna diode, which sign-off does not
count as logic. Commit 5ba0859 counts no antenna diode as logic. On the released
``11_ready.def`` of both designs no port is then bare, and on the speed grade's
routed layout rst_reg_n alone, as in run 47, so the speed grade's layout and
``runs/manifest_1.4.tsv`` stand.

Run 48 is ``make views eco-b-views manifest-compare THREADS=4`` for each design on
fresh clones of 5ba0859, with an empty HOME:

.. code-block:: text

   manifest: PASS all 24 files equal runs/manifest_1.3.tsv byte for byte   (777 s)
   manifest: PASS all 24 files equal runs/manifest_1.2.tsv byte for byte   (791 s)
   manifest: PASS all 24 files equal runs/manifest_1.4.tsv byte for byte   (859 s)

The whole ``make signoff`` of 5ba0859 was not run, and stays open.
