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

Low-power derivative against release 1.2
----------------------------------------

Release 1.2's revision A draws 91.86 mW on the workload (sign-off run 32). Its
SRAM share was never measured, but in release 1.0's revision A the macros took
58.23 of 91.41 mW (run 21). The derivative therefore builds each bank's 512x48
memory from two 256x48 macros, of which only the addressed one is enabled. By
the macros' Liberty files the 256x48 takes 37.82 pJ a read and 48.44 pJ a write
at the typical corner, against 68.90 and 80.02 pJ for the 512x64, and reads in
5.26 ns against 6.42 ns at the slow corner. Two 256x48 macros are 5.6% smaller
than one 512x64. Only the memory wrapper changes (``rtl_lp/voxel_sram.v``, named
in ``design_lp.json``), and every other RTL file is release 1.2's.

``make cycle-match-lp`` (or ``make VARIANT=lp cycle-match``) runs release 1.2
(commit ca97655, with its own ``design.json`` and the 512x64 model) beside the
derivative's RTL with the 256x48 model, under the same testbench. It then runs
both again as revision B, with ``eco/revision_b.patch`` applied to both copies
and the bench built with ``REVISION_B``, as ``eco/design_b.py`` writes it for
revision B's sign-off. The logs are in ``build/lp/cycle_match/a`` and ``b``.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles compared
     - Mismatches, revision A
     - Mismatches, revision B
   * - workload
     - 14,382
     - 0
     - 0
   * - repeat
     - 12,764
     - 0
     - 0
   * - merge
     - 14,366
     - 0
     - 0
   * - lane
     - 12,654
     - 0
     - 0
   * - apply
     - 31,680
     - 0
     - 0
   * - reset_core
     - 14,888
     - 0
     - 0
   * - reset_reg
     - 14,030
     - 0
     - 0
   * - page
     - 47,484
     - 0
     - 0
   * - edges
     - 13,980
     - 0
     - 0

Each revision compared 176,228 cycles in all, with the testbench of commit
8c8bf0f, which release 1.2 also carries. The runs of both revisions took about a
minute on four jobs.

``make cycle-match-lp-bad`` applies ``tests/cases/cycle_match_late_half_select.patch``
to the derivative's copy, so that the wrapper selects the read half one edge
late. Every run then stops on a mismatch of ``brk_out_data``, the first one in
the workload run:

.. code-block:: text

   cycle-match: test=workload: stopped early, cycle mismatch, CYCLE MISMATCH brk_out_data at 66159000: current 44f200436e00, reference 000000433c00
   cycle-match: 0 cycles compared over 9 runs, 9 runs with a cycle mismatch
   cycle-match-lp-bad: the cycle match found the late half select as it must

The match covers the RTL only. The derivative's netlists and its power split
have not been run yet, so the saving is an estimate from the Liberty figures.
