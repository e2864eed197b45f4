First route
===========

The first routed layout, at twelve banks, went through ``signoff`` timing and
layout checks. Setup passed with +0.570 ns, and the run found three classes of
failure.

.. list-table::
   :header-rows: 1

   * - Failure
     - Cause
     - Fix
   * - Shift-mode hold of -0.012 ns from ``rst_reg_n`` to its synchronizer
     - The reset pins are live in shift mode, but the functional constraints
       that the flow repaired against held them off hold checks.
     - A hold repair pass with the shift-mode constraints after the tree
   * - 159 ports with no buffer
     - The flow did not buffer the ports.
     - ``buffer_ports`` before scan stitching
   * - ``clk_reg`` 0.11 ns late at the register file
     - The flow's wire estimate differed from the extraction.
     - Extraction rules in the estimates, then a measured aim (see
       :doc:`clock_match`)

A hold repair without a setup margin took setup from +0.84 to +0.16 ns, because
the hold buffers on the SRAM write-data pins sit on the multiply-add path. A
setup margin of 0.4 ns in hold repair kept +0.58 ns.
