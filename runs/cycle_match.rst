Cycle match
===========

``make cycle-match`` runs the first RTL release (commit b57ba03) and the current
RTL side by side under every run of the testbench, drives both with the same
inputs, and compares every output port at every rising edge of ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles compared
     - Mismatches
   * - workload
     - 14,382
     - 0
   * - repeat
     - 12,764
     - 0
   * - merge
     - 14,072
     - 0
   * - lane
     - 12,654
     - 0
   * - apply
     - 24,258
     - 0
   * - reset_core
     - 14,888
     - 0
   * - reset_reg
     - 14,030
     - 0
   * - page
     - 47,484
     - 0
   * - edges
     - 13,980
     - 0

The table is from the run on the restructured RTL (commit 07e5849) with the
testbench of commit fdbeaa8, 168,512 cycles in all. ``make cycle-match-bad`` plants a one-cycle delay on ``pt0_ready``
in the current copy, and every run then reports a mismatch on that port, which
shows that the harness can fail. Ports on ``clk_reg`` are compared at every
``clk_core`` edge too, since each ``clk_reg`` edge falls on one.
