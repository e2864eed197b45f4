Restructuring of the two loops
==============================

The first RTL release (commit b57ba03) met timing at placement, with the accept
loop 37 logic levels deep. The restructuring moved the bank decode into the
voxelizer's third stage as one-hot masks that the head stores, and made each
head's order check a flag registered one cycle ahead from the stage contents and
the incoming points. The lane registers its forwarding compare one edge ahead.
No cycle was added or removed.

Both RTL versions were placed from the same scripts at ten banks (run 7).

.. list-table::
   :header-rows: 1

   * - Path
     - First release, slack (levels)
     - Restructured, slack (levels)
   * - Accept loop to port ``ready`` and skid
     - +1.624 ns (37)
     - +1.966 ns (16)
   * - Accept loop to transport registers and credits
     - +1.870 ns (33)
     - +3.034 ns (10)
   * - Accept loop to head and order flag
     - +2.991 ns (30)
     - +3.040 ns (17)
   * - Ports to order flag
     -
     - +2.048 ns (14)
   * - Lane stage A
     - +1.591 ns (29)
     - +1.210 ns (23)
   * - Lane stage B to SRAM write data
     - +0.965 ns (36)
     - +1.272 ns (39)
   * - Lane stage B to forwarding register
     - +1.107 ns (34)
     - +1.036 ns (34)

Logic cells went from 39,599 to 39,765 and registers from 6,936 to 6,958. The
slack gains are smaller than the depth gains because synthesis spends spare
slack on area, and runs of the same RTL differ by up to 0.4 ns. Three lane
changes (two subtractors in parallel, a second factor table for the forwarded
voxel, and Booth recoding in stage A) cost about 650 cells a lane and gained no
placed slack, so they were taken out again.
