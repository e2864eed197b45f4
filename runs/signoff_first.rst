First full sign-off
===================

Run 9 rebuilt the block from the committed files at ten banks, with the
revision-B spare cells, and took it to GDS in 70 s on 8 threads. Run 10 is the
first whole ``signoff run signoff/almada_tsdf.toml`` on that layout: every group,
both modes, at the slow, typical and fast corners. It took 9.5 minutes on 8 jobs.

Run 9
-----

The earlier route (run 8) kept one track of overflow at an SRAM corner. Part of
it was not real: the router keeps its overflow markers in the database, and a
later global route that adds none wrote the old markers into its report again.
The route stage now deletes them before each global route, the pin-side macro
halo grows from 4 to 8 um, and the router gets 150 congestion rounds.

.. code-block:: text

   scan_stitch: 16 chains, lengths 114 456 456 456 456 456 456 456 456 456 456 456 457 457 457 457
   cts: 6 pad cells on the register clock, which now arrives -0.064 ns (slow) and 0.021 ns (fast) early
   route: global route overflow 0 tracks
   route: 0 antenna violations
   Design area 2376644 um^2 57% utilization.
   worst slack max 0.683
   worst slack min 0.074

The short chain holds the 114 ``clk_reg`` flops, which share no chain with
``clk_core`` flops.

Run 10
------

26 checks passed and four failed, all on configuration and testbench faults
rather than on the layout.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: 4 constant outputs not listed ...: s_axi_bresp[0], s_axi_bresp[1], s_axi_rresp[0], s_axi_rresp[1]
           fail unread_input: 34 unread inputs not listed ...: pt0_data[58], pt0_data[59], ... and 29 more
   FAIL  sdc          19 of 21 items passed
           fail input_delay/func: scan_in[0], ... : no [[timing.port]] gives input_ns (the SDC has [0, 4] ns ...)
   FAIL  gatesim      0 of 18 items passed
           fail synth/test=workload: fails from seed1, seed2, ones: BENCH FAIL workload cycle 1:
                a brick output beat moved outside a page out or swap
   ERROR record       runs/signoff.csv has no row for almada_tsdf

.. list-table::
   :header-rows: 1

   * - Failure
     - Cause
     - Fix
   * - 34 unread inputs, 4 constant outputs
     - Reserved point bits 63 to 58, the byte offset of a register address, the
       write data above bit 15, and the OKAY responses are not read or driven by
       design.
     - Each group is listed under ``[[allow]]`` with its reason.
   * - Scan pins in ``func`` have no stated budget
     - The functional constraints time ``scan_in`` and ``scan_out`` at 4 ns, but
       only ``shift`` had a port budget.
     - A functional port budget of 4 ns for ``scan_*``.
   * - Every gate-level run fails at cycle 1
     - From a random or all-ones start, ``brk_out_valid`` is high until the
       first reset reaches the flops, and the testbench took that as a beat.
       The specification now states that outputs are undefined until a reset
       has taken effect.
     - The testbench counts brick beats only once its checks are on.
   * - No recorded figures
     - First whole run.
     - Recorded once the testbench changes settled.

A run of ``structure``, ``sdc``, ``gatesim`` and ``bench`` alone then passed
every item (gate-level 18 of 18).

Run 10 figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, slow corner
     - +0.666 ns
   * - Hold slack, ``func``, fast corner
     - +0.023 ns
   * - Setup and hold slack, ``shift``
     - +22.22 ns, +0.023 ns
   * - Port register spread around the mean arrival, slow
     - 0.128 ns (``clk_core``), 0.041 ns (``clk_reg``), limit 0.5 ns
   * - Clock pin slew, typical
     - 94 ps, limit 150 ps
   * - Power on the workload, typical
     - 91.4 mW, of which the SRAMs 58.2 mW and the clock 8.0 mW
   * - Static IR drop
     - 0.062% (VDD), 0.053% (VSS), goal 1.5%
   * - Routing, antenna, DRC, LVS
     - 0 violations, 0 opens, 0 shorts
   * - Coverage
     - lines 100%, branches 99.6% (231 of 232)
   * - Mutants
     - 28 of 30 caught, control 19 of 20
   * - Cells
     - 39,765 logic cells synthesized, 52,439 placed, 56.7% utilization
   * - Outline
     - die 2649.12 x 1655.64 um, core 2588.64 x 1617.84 um

The one uncovered branch is a page acknowledge that ends with an apply already
pending (``core_control``, state ``PAGE_ACK``). Two mutants in the router's
sequence compares survived; the ``merge`` run now has directed cases for both
(an older point still in the other camera's voxelizer, and equal sequences that
must alternate), and a mutants run with them caught 29 of 30, control 20 of 20.
The one survivor left is the queue entry data, which is never reset and never
read before it is written.

Run 10 left out the kit's extra DRC rules, as the configuration does for a design
of over 10,000 cells, and sign-off did not check metal density.
