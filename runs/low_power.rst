Low-power derivative, release 1.3
=================================

Release 1.2's revision A draws 91.86 mW at the typical corner on the spread-scene
workload (run 32). Run 34, sign-off's power on release 1.2's revision A rebuilt
byte for byte from this release's scripts, splits it: the SRAM macros take
58.23 mW of it. Each bank's 512x48 memory is a 512x64 macro with 16 bits masked
off, and by the two macros' Liberty files at the typical corner a 256x48 macro
takes 37.82 units of internal energy for a read and 48.44 for a write, against
68.90 and 80.02 for the 512x64. Two 256x48 macros with only the addressed one
enabled make an exact 512x48 memory at about 0.55 to 0.6 of the energy for each
access. They are 5.6% smaller than one 512x64 and read 1.16 ns sooner at the slow
corner (5.26 against 6.42 ns at the smallest load). The derivative
(``make VARIANT=lp``) therefore keeps release 1.2's RTL but for the memory
wrapper, and ships beside it.

.. list-table::
   :header-rows: 1

   * - Run
     - What it did
     - Result
   * - 34
     - ``signoff run signoff/almada_tsdf.toml --only power`` on release 1.2's
       revision A, rebuilt from this release's scripts (its 24 hand-off files
       equal ``runs/manifest_1.2.tsv``)
     - 91.86 mW, the same as run 32
   * - 35
     - first placement of the derivative
     - :doc:`first_placement_lp`
   * - 36
     - ``--only lvs`` on a copy of release 1.2's revision A with the GDS top
       cell renamed
     - fails: "has no cell almada_tsdf with shapes; its top cells are
       almada_tsdf_lp"
   * - 37
     - whole sign-off of both revisions of the first routed layout
     - every check passed but ``record`` (no rows yet); 70.02 and 69.84 mW;
       revision B +0.467 ns, with 29 of revision A's delay cells on its 200
       worst stage-B paths
   * - 38
     - whole sign-off with ``--record`` of both revisions after the delay cells
       were kept off revision B's paths
     - ``SIGNOFF PASS`` on both; figures below

Power
-----

Each figure is sign-off's ``power`` at the typical corner (1.20 V, 25 C) over
the workload's steady state, 20.3 us, with activity from a simulation without
cell delays.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Release 1.2, revision A (run 34)
     - Derivative, revision A (run 38)
     - Derivative, revision B (run 38)
   * - SRAM macros
     - 58.23
     - 36.01
     - 35.90
   * - Registers
     - 17.85
     - 17.89
     - 17.83
   * - Clock network
     - 8.18
     - 8.39
     - 8.40
   * - Other logic
     - 7.60
     - 8.06
     - 8.05
   * - Total (leakage 0.015)
     - 91.86
     - 70.35
     - 70.17
   * - Energy over the workload
     - 1,861.6 nJ
     - 1,425.8 nJ
     - 1,422.1 nJ

The macros draw 38% less, as the Liberty figures foretold, and the whole block
23.4% less than release 1.2's revision A, inside the bound of 73.5 mW. Until
release 1.5 no check judged that bound, because both configurations included
the release design's limits, which have no power goal. They now include
``signoff/almada_tsdf_lp.limits.toml``, and sign-off's ``goals`` judge
``power_mw`` against 73.5 mW: release 1.5's layouts draw 70.11 and 69.92 mW
(run 52). The
select register and the 48-bit multiplexer of each bank, and the longer clock
tree to twenty macros, add 0.9 mW in the other parts.

Revision B's paths
------------------

In release 1.2, revision B's worst path carried two of revision A's hold delay
cells on an SRAM data pin's net that its new paths share. The first routed
layout of the derivative (run 37) showed the same kind of sharing:
``scripts/delay_cells_on_paths.tcl`` found 29 delay cells of revision A on the
200 worst paths into stage B's endpoints of revision B, such as::

   delay_cells: 0.512 ns path to bank[3].u_lane.memory.memory_hi/A_DIN[17] carries hold16759 (sg13g2_dlygate4sd3_1)
   delay_cells: 0.539 ns path to bank[2].u_lane.memory.memory_lo/A_DIN[17] carries rebuffer7721 (sg13g2_dlygate4sd3_1)

The ``hold`` cells came from hold repair after the tree, on the last nets before
the SRAM data pins, where the short paths meet revision B's cone. The
``rebuffer`` cells came from timing-driven global placement, which took delay
cells for buffers. In the derivative, hold repair after the tree and on the global
routes now holds the nets of revision B's cone and their drivers, as the ready
stage already did, so that it pads each short path on its own branch before it
joins the cone, and placement and setup repair take no delay cell. Revision A
still meets hold (+0.033 ns at the fast corner). The check then reads::

   delay_cells: worst path 0.390 ns, bank[3].u_lane.update_factor[9]$_DFF_PP0_/Q -> bank[3].u_lane.forward_voxel[4]$_DFF_PP0_/D
   delay_cells: 200 worst paths to stage B's endpoints, 0 delay cells on them

Revision B's worst path runs from bank 3's ``update_factor[9]`` through the
multiply-add and the new rounding select to ``forward_voxel[4]``, 38 cells, at
+0.391 ns in sign-off. One track of global-route overflow appeared at the corner
of bank 4's upper macro in this run, and the derivative's macros now keep 20 um
clear at their sides, which removed it.

Sign-off, run 38
----------------

.. code-block:: text

   SIGNOFF PASS almada_tsdf_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS almada_tsdf_lp_b: 31 passed; not applicable: rebuilt, levels, record

``lock`` passed in both runs on the five locked files, the testbench among them,
unchanged. The inputs that each run names (DEF, GDS, netlists, RTL and design
files) equal the files that the derivative's scripts rebuild.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, A (run 32)
     - Derivative, A (run 38)
     - Derivative, B (run 38)
   * - Die
     - 2649.12 x 1655.64 um, 4,385,989 um2
     - 2606.88 x 1629.18 um, 4,247,077 um2
     - same
   * - Macro area
     - 1,501,024 um2 (10 macros)
     - 1,416,998 um2 (20 macros)
     - same
   * - Standard-cell area, placed instances
     - 896,403 um2, 53,693
     - 916,869 um2, 56,288
     - same cells
   * - Setup, slow corner, func and shift
     - +0.620 ns
     - +1.032, +22.400 ns
     - +0.391, +22.400 ns
   * - Hold, fast corner, func and shift
     - +0.033 ns
     - +0.033, +0.033 ns
     - +0.033, +0.033 ns
   * - Shortest period of the worst path (period less setup slack)
     - 7.713 ns
     - 7.301 ns (137 MHz)
     - 7.942 ns (126 MHz)
   * - Static IR drop
     - 0.067%
     - 0.055%
     - 0.055%
   * - ECO: added, removed, resized, moved
     -
     -
     - 0, 0, 0, 0 (625 nets routed again)

The worst path of each group, timed on the routed layouts' extraction at the
slow corner (``scripts/loop_paths.tcl`` with ``LOOP_ROUTED=1``):

.. list-table::
   :header-rows: 1

   * - Group
     - Revision A
     - Revision B
     - Path (revision B's where it differs)
   * - SRAM read
     - +1.794 ns
     - +1.793 ns
     - ``bank[4].u_lane.memory.memory_lo/A_DOUT[20]`` to ``stored_word[10]``, 3 cells
   * - Lane forwarding loop, stage B to the forwarding register
     - +1.430 ns
     - +0.390 ns
     - ``bank[3].u_lane.update_factor[9]`` to ``forward_voxel[4]``, 38 cells
   * - Lane, stage B to the SRAM
     - +1.522 ns
     - +0.435 ns
     - ``bank[5].u_lane.update_factor[3]`` to ``memory_hi/A_DIN[17]``, 44 cells
   * - Lane, stage A
     - +1.697 ns
     - +1.697 ns
     - ``bank[4].u_lane.issue_half`` to ``update_difference[16]``, 26 cells
   * - Accept loop, router to ready
     - +2.464 ns
     - +2.464 ns
     - ``u_router.camera[1].valid`` to ``camera[0].u_skid.in_ready``, 18 cells
   * - Input ports
     - +1.637 ns
     - +1.636 ns
     - ``pt0_data[50]`` to ``u_router.camera[1].order_blocked``, 14 cells
   * - Output ports
     - +1.729 ns
     - +1.729 ns
     - ``bank[9].u_lane.stored_word[18]`` to ``scan_out[14]`` (4 ns budget), 4 cells

Revision A's worst path in sign-off (+1.032 ns) is in none of these groups. It
runs from the brick engine's ``u_engine.active`` through the page write data's
select, 18 cells, to ``bank[3].u_lane.memory.memory_lo/A_DIN[45]``: the engine
stands in the spine's east third, and bank 3 is the west column's southern bank,
so 2.3 ns of the path are the long wires and their slews. The SRAM read is no
longer a limit in either revision. A faster speed grade of revision A would start
from 7.30 ns, with the engine's page data to the far banks first; revision B,
whose rounding adds about 1 ns to stage B, from 7.94 ns.
