Release notes
=============

Release 1.0
-----------

Release 1.0 is commit 8842ed5, tagged ``v1.0``. It delivers both revisions
of the Almada-TSDF block as flat hard macros in IHP SG13G2: revision A, which
truncates the folded distance, and revision B, which rounds it to nearest through
a spare-cell ECO on revision A's routed database. The ID register tells them
apart (see :doc:`integration`).

Contents
~~~~~~~~

For each revision, ``make signoff`` writes the hand-off views into ``build/views``
(revision A) and ``build/views_b`` (revision B):

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout, filled
     - ``almada_tsdf.gds``
   * - Abstract
     - ``almada_tsdf.lef``
   * - Timing models at the slow, typical and fast corners
     - ``almada_tsdf_slow.lib``, ``almada_tsdf_typ.lib``, ``almada_tsdf_fast.lib``
   * - Routed netlist
     - ``almada_tsdf.v``
   * - Parasitics at each corner
     - ``almada_tsdf_slow.spef``, ``almada_tsdf_typ.spef``, ``almada_tsdf_fast.spef``
   * - Constraints, functional and scan shift
     - ``almada_tsdf.sdc``, ``almada_tsdf_shift.sdc``

The routed DEF of each revision goes with them. ``runs/manifest_1.0.tsv`` lists
every file with its size and SHA-256, as the release run wrote them. The
cycle-match record of the restructured RTL is the run record *Cycle match*.

Figures
~~~~~~~

From the release run (run 23), on layouts built from commit 8842ed5:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Sign-off verdict, release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack, slow corner
     - +0.788 ns
     - +0.223 ns
   * - Hold slack, fast corner
     - +0.021 ns
     - +0.034 ns
   * - Static IR drop
     - 0.061%
     - 0.061%
   * - Power, typical corner, spread-scene workload
     - 91.41 mW
     - 91.29 mW
   * - Die
     - 2649.12 x 1655.64 um
     - same
   * - ECO instances added or moved
     -
     - 128 of 400
   * - The kit's extra DRC rules (run 22)
     - no marker, and TM2.c open for the chip
     - same

Known limitations
~~~~~~~~~~~~~~~~~

* The fill is not in sign-off's timing, which reads the routed database.
  Extracted with the fill as grounded metal, a bound on its effect, revision B
  misses setup by 0.030 ns at the slow corner; revision A keeps +0.323 ns. The
  fill keeps the kit's minimum distance of 0.42 um from signal wires, which is
  where its coupling is largest.
* TopMetal2 is the chip's layer, so the block cannot meet the kit's global
  TopMetal2 density minimum (TM2.c). The chip must.
* The timing models cannot show the paths between ``clk_core`` and ``clk_reg``
  inside the block, and they count port budgets from the clock pins rather than
  from the registers' mean clock arrival. The chip must keep the two clocks'
  rising edges within the 200 ps pin-skew allowance and balance its tree to the
  models' insertion delay (see :doc:`integration`).
* The release's fill keeps wider distances from the SRAM outlines than the fill
  of runs 21 and 22. The release run checked it with the kit's main rules; its
  extra and density rules ran on it only in a trial on an earlier layout.
* The block has 39,765 logic cells at ten banks, 28% over the first estimate of
  about 31,000. Ten is the bank count within the accepted range that comes
  nearest it, and the specification's corrected plan gives the fixed part and
  the cells a bank adds.
* One mutant of the RTL survives (a queue entry's data reset, which no port can
  see).
