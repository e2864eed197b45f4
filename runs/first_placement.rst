First placement
===============

The first pass through floorplan, macros, pins, grid, scan swap and placement ran
at twelve banks before the bank count was set. It decided that the two-column
floorplan with a central spine holds the design at 52% starting utilization and
that the RTL needs no timing fix before the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core, die
     - 2818.6 x 1761.5 um, 2879.0 x 1799.3 um (1.600 to 1)
   * - Utilization at floorplan, after repair
     - 52.0%, 55%
   * - Lane channels, spine
     - 184.5 um high, 1189.6 um wide
   * - Setup WNS, TNS
     - +0.880 ns, 0
   * - Hold with ideal clocks
     - -0.507 ns (lane registers into SRAM inputs, repaired after the tree)
   * - Routing estimate
     - worst tile 105%, no part of the die over 100%

The twenty worst paths all run from the SRAM's read data into the lane's read
register, with one buffer between, at +0.880 to +0.893 ns. That is the SRAM's
6.4 ns access time, not logic. The worst logic paths were:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Unit
     - Path
     - Logic levels
   * - +0.95
     - ``update_lane`` stage B
     - factor to forwarding register
     - about 30
   * - +0.96
     - voxelizer V2
     - ``TRUNC_RECIP`` to the multiply
     - about 38
   * - +1.14
     - ``core_control``
     - counters
     - about 31
   * - +1.60
     - router to skid
     - order check to ``ready``
     - about 36

The early sign-off run on this layout passed its lock, SDC, constraint and
exception checks. Scan chains were not yet stitched.
