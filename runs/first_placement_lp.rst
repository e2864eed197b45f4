First placement, low-power derivative
=====================================

Run 35 took the low-power derivative (``make VARIANT=lp``) through synthesis,
floorplan, macros, pins, grid, scan swap and placement with the arrangement
derived in the plan (*Floorplan of the low-power derivative*): four stacked pairs
in each side column and two in a middle column against the south edge. It is
set against the same stages of release 1.2's design, rebuilt from the same
scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 design
     - Derivative
   * - Synthesized cells (logic, registers)
     - 39,765, 6,958
     - 40,724, 6,968
   * - Cells and macros at floorplan
     - 2,179,123 um2
     - 2,104,724 um2
   * - Core
     - 2,588.6 x 1,617.8 um
     - 2,546.4 x 1,591.4 um
   * - Lane channels, spine
     - 200.4 um (two lanes each), 959.7 um
     - 137.8 um (one lane each), 1,293.3 um
   * - Utilization after repair
     - 56%
     - 56%
   * - Setup WNS with placement estimates
     - +0.703 ns
     - +1.528 ns
   * - Routing cells outside the macros over 80%, 90%, 100%
     - 9.96%, 4.05%, 0%
     - 11.17%, 4.85%, 0%

The global router's routability check found the tightest area at (720, 274) um,
at the mouth of bank 3's channel, asking for 93% of what detailed routing fills
with ease, with no part of the die over 100%::

   [INFO GRT-9041] The design will route. The tightest area, (720.0, 273.6) (748.8, 302.4) um, asks
   for 93% of what detailed routing fills with ease; 0% of the die asks for over 100%, and what
   passes 115% adds up to 11 tracks.

.. figure:: first_placement_lp.png
   :width: 100%

   Placed cells of run 35 (``make VARIANT=lp picture``).

.. figure:: first_placement_lp_congestion.png
   :width: 100%

   Global routing usage of run 35 (``make VARIANT=lp congestion-map``), blue below 50%,
   green at 70%, yellow at 85% and red at 100%, with the macros outlined. The vertical
   lines are the TopMetal1 and Metal5 supply straps.

The lanes of the side columns fill their channels' mouths and reach into the
spine, as in release 1.2, and each channel carries a row of buffers along the
pins of its two macros. The busiest routing lies in the middle column's upper
channel (bank 4) and at the side channels' mouths, where the lane buses enter, as
the derivation placed them. No lane's buses cross another bank's channel. The
north 800 um of the spine keeps the voxelizers, the router and the engine
together.

The worst paths of each group, with placement estimates (``make VARIANT=lp
loop-paths``):

.. list-table::
   :header-rows: 1

   * - Group
     - Slack (ns)
     - Levels
     - Path
   * - Lane stage B to the forwarding register
     - +1.528
     - 37
     - ``bank[7].u_lane.update_factor[1]`` to ``forward_voxel[15]``
   * - Lane stage A
     - +1.578
     - 31
     - ``bank[1].u_lane.forward_hit`` to ``update_difference[16]``
   * - SRAM read
     - +1.678
     - 3
     - ``bank[0].u_lane.memory.memory_hi/A_DOUT[42]`` to ``stored_word[21]``
   * - Lane stage B to the SRAM
     - +1.814
     - 38
     - ``bank[9].u_lane.update_difference[0]`` to ``memory_lo/A_DIN[29]``
   * - Ports to the heads
     - +2.039
     - 13
     - ``pt0_data[50]`` to ``u_router.camera[1].order_blocked``
   * - Accept loop to ready
     - +2.539
     - 16
     - ``u_router.camera[1].valid`` to ``camera[1].u_skid.in_ready``

The SRAM read is no longer the worst group. In release 1.2's first placement it
led at +0.880 ns, with the 512x64's 6.4 ns access time; the 256x48 reads 1.16 ns
sooner, and the half select adds a 2:1 multiplexer. The arrangement was kept, and
the run went on to the clock tree and routing.
