Sign-off of the filled layouts
==============================

Run 21 is the whole sign-off of both revisions with ``--record``, on the layouts
built from commit 0048cd2 with ``THREADS=8``: the flow with sign-off's extraction
and the slew repair on the global routes, revision B's ECO aimed at the frozen
layout's worst slack, and the first version of the fill. Without ``--release``,
the drc check ran the kit's extra rules too. Both gave ``SIGNOFF PASS`` and wrote
their figures into ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS almada_tsdf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS almada_tsdf_b: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup, slow corner (ns)
     - +0.788
     - +0.223
   * - Hold, fast corner (ns)
     - +0.021
     - +0.034
   * - Scan shift setup, slow, and hold, fast (ns)
     - +22.012, +0.021
     - +21.993, +0.034
   * - Power, typical corner (mW)
     - 91.41 (leakage 0.015)
     - 91.29
   * - Static IR drop (%)
     - 0.061
     - 0.061
   * - Placed cells, utilization
     - 52,647, 56.8%
     - 52,655, 56.8%
   * - ECO instances, sign-off's count
     -
     - 137 of 400
   * - DRC with the extra rules, LVS, antenna
     - 0, 0, 0 (drc 1,887 s)
     - 0, 0, 0 (drc 2,195 s)

Worst paths
-----------

Written by ``python3 scripts/path_summary.py build/signoff/almada_tsdf --count 3``
(and ``almada_tsdf_b``) from the run's reports. Levels count the cells between
the launching register and the endpoint.

Revision A:

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Levels
     - Slack (ns)
     - Stage
   * - setup, slow
     - ``bank[6].u_lane.memory.memory``
     - ``bank[6].u_lane.stored_word[34]$_DFF_PP0_``
     - 4
     - +0.788
     - lane stage R (SRAM read data to register)
   * - setup, slow
     - ``u_control.trunc_recip[1]$_DFF_PP0_``
     - ``camera[0].u_voxelizer.v2_base[15]$_DFF_P_``
     - 36
     - +0.805
     - voxelizer
   * - setup, slow
     - ``bank[6].u_lane.memory.memory``
     - ``bank[6].u_lane.stored_word[4]$_DFF_PP0_``
     - 2
     - +0.814
     - lane stage R (SRAM read data to register)
   * - hold, fast
     - ``bank[7].u_lane.update_other_voxel[11]$_DFF_PP0_``
     - ``bank[7].u_lane.memory.memory``
     - 5
     - +0.021
     - lane stage B (multiply-add to SRAM write)
   * - hold, fast
     - ``bank[6].u_lane.update_other_voxel[12]$_DFF_PP0_``
     - ``bank[6].u_lane.memory.memory``
     - 4
     - +0.041
     - lane stage B (multiply-add to SRAM write)
   * - hold, fast
     - ``bank[2].u_lane.update_other_voxel[3]$_DFF_PP0_``
     - ``bank[2].u_lane.memory.memory``
     - 5
     - +0.041
     - lane stage B (multiply-add to SRAM write)

Revision B:

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Levels
     - Slack (ns)
     - Stage
   * - setup, slow
     - ``bank[6].u_lane.update_factor[1]$_DFF_PP0_``
     - ``bank[6].u_lane.memory.memory``
     - 46
     - +0.223
     - lane stage B (multiply-add to SRAM write)
   * - setup, slow
     - ``bank[0].u_lane.update_factor[3]$_DFF_PP0_``
     - ``bank[0].u_lane.forward_voxel[3]$_DFF_PP0_``
     - 36
     - +0.230
     - lane stage B (multiply-add to SRAM write)
   * - setup, slow
     - ``bank[0].u_lane.update_factor[3]$_DFF_PP0_``
     - ``bank[0].u_lane.forward_voxel[0]$_DFF_PP0_``
     - 38
     - +0.233
     - lane stage B (multiply-add to SRAM write)
   * - hold, fast
     - ``bank[2].u_lane.update_other_voxel[3]$_DFF_PP0_``
     - ``bank[2].u_lane.memory.memory``
     - 5
     - +0.034
     - lane stage B (multiply-add to SRAM write)
   * - hold, fast
     - ``bank[0].u_lane.update_other_voxel[3]$_DFF_PP0_``
     - ``bank[0].u_lane.memory.memory``
     - 5
     - +0.041
     - lane stage B (multiply-add to SRAM write)
   * - hold, fast
     - ``bank[6].u_lane.update_other_voxel[14]$_DFF_PP0_``
     - ``bank[6].u_lane.memory.memory``
     - 5
     - +0.044
     - lane stage B (multiply-add to SRAM write)

Revision A's worst setup paths are the SRAM read paths of stage R, from the macro's data pins, which come 6.4 ns after the clock at the slow corner, through two to four cells into the read register; the voxelizer's path from the truncation reciprocal follows at +0.805 ns. Revision B's end in its lanes'
stage B, through the rounding select of the ECO: after the spare ``or2`` an
``a22oi_1``, for which the library has no stronger size, drives 55 to 68 fF with
a slew of up to 0.85 ns, which takes about 0.65 ns. The worst hold paths of both
revisions run from stage A's registers into the SRAM data pins, whose hold need
at the fast corner sets them.

Layout pictures of the final databases: ``doc/layout.png`` (revision A) and
``runs/layout_b.png`` (revision B), written by ``flow/picture.tcl`` from each
revision's routed DEF.

Next
----

In revision B's ECO, buffer the output of the rounding select's ``a22oi`` instead
of sizing only, and repair with the fill's parasitics, which would close the
0.030 ns that the fill bound takes from revision B and raise its setup margin.
