First placements, 140 MHz speed grade
=====================================

Runs 40 to 42 took the speed grade (``make VARIANT=140``) through synthesis and
placement at 7.142 ns, in the derivative's outline, pins and macro arrangement.
Each was judged with ``make VARIANT=140 loop-paths``, which gives the worst path
of each group with placement estimates, and again with ``LOOP_BIAS_HIGH=1``,
which hangs every lane's bias net on a tie-high cell in a scratch session and so
times revision B's stage B on revision A's placement.

.. list-table::
   :header-rows: 1

   * - Group
     - Run 40
     - Run 41
     - Run 42
   * - Lane stage B to forward, revision A
     - +0.629
     - +0.608
     - +0.622
   * - Lane stage B to forward, bias high (revision B)
     - -0.541
     - +0.370
     - +0.604
   * - Lane stage B to the SRAM, revision A / bias high
     - +0.746 / +0.009
     - +0.745 / +0.622
     - +0.737 / +0.637
   * - Lane stage A
     - +0.678
     - +0.858
     - +0.762
   * - Brick engine to the SRAMs
     - +1.588
     - +1.521
     - +1.994
   * - SRAM read
     - +0.567
     - +0.510
     - +0.524
   * - Input ports
     - +0.975
     - +0.969
     - +0.969
   * - Output ports
     - +2.349
     - +2.475
     - +2.475

Slacks are in ns at the slow corner with placement estimates and ideal clocks.

Run 40
------

The first RTL of the speed grade built revision B's tie test into the
multiply-add as an AND of the fraction rows' XORs, switched by the bias tie, and
gave each bank a copy of the engine's page flag. Synthesis gave 43,169 logic
cells (the derivative: 40,724). Revision A's groups all had room, and the engine's
path, which limited the derivative's revision A (``u_engine.active`` to
``bank[3]`` ``memory_lo/A_DIN[45]``, a shortest period of 7.301 ns in run 38), now
started at the copies and had +1.588 ns. With the bias high, stage B missed by
0.541 ns::

   _54148_/Y (sg13g2_nand4_1)   0.243   4.736 v
   _54159_/Y (sg13g2_nor4_1)    1.045   5.781 ^
   _54194_/X (sg13g2_a21o_1)    0.508   6.289 ^
   ...
   bank[6].u_lane.forward_voxel[12]$_DFF_PP0_/D   7.058   -0.541 (VIOLATED)

The tie test waited for the compressor's rows and ran through a four-input NOR
of the smallest drive. Revision A's low bias makes that path a constant to the
timer, so no repair had seen it.

Run 41
------

The tie test was taken from the operands instead: the fraction is exactly one
half when the two operands' lowest set bits lie 14 columns apart in total
(specification, *Rounding in the speed grade*). An exhaustive comparison of that
rule with the product's low 15 bits, over every 17-bit difference and 16-bit
factor (2^33 pairs), found 0 mismatches among 1,966,080 ties. The test reads stage
B's registers, so it is ready long before the rows. Revision B's stage B rose to
+0.370 ns. The rest of its 0.24 ns deficit against revision A came from the
compressor cells that the high bias turns on, which repair still timed only with
the bias low.

Run 42
------

Where lanes hold their own tie test, setup repair runs a second time with every
bias net on a temporary tie-high cell (``repair_revision_b_setup`` in
``flow/settings.tcl``), after placement, after the tree and at global route.
Revision B's stage B came to +0.604 ns against revision A's +0.622 ns, and the
layout went on to the tree and routing. Cells came to 56% of the core after
repair, as in the derivative.

The global router's check found no part of the die over 100%::

   [INFO GRT-9041] The design will route. The tightest area, (705.6, 489.6) (734.4, 518.4) um,
   asks for 98% of what detailed routing fills with ease; 0% of the die asks for over 100%,
   and what passes 115% adds up to 28 tracks, 1 gcell edges lack tracks.

.. figure:: first_placement_140.png
   :width: 100%

   Placed cells of run 42 (``flow/picture.tcl`` on ``build/140/flow/6_place.def``).

.. figure:: first_placement_140_congestion.png
   :width: 100%

   Global routing usage of run 42 (``scripts/congestion_picture.tcl`` and
   ``scripts/congestion_png.py``), blue below 50%, green at 70%, yellow at 85% and
   red at 100%, with the macros outlined. Of 55,095 routing cells outside the
   macros, 8.76% are over 80%, 3.52% over 90% and none over 100% (the derivative's
   run 35: 11.17%, 4.85% and 0%).

The picture matches the derivative's: the lanes fill their channels and the
engine, router and voxelizers share the north of the spine. The macro arrangement
was kept unchanged, since no group is limited by it.
