Speed grade of 140 MHz, release 1.4
====================================

These runs took the speed grade (``make VARIANT=140``) from its first routed
layout to sign-off at 7.142 ns. Runs 40 to 42 are its first placements (run record
*First placements, 140 MHz speed grade*).

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Outcome
   * - 43
     - ``make signoff VARIANT=140`` on the first routed layout
     - setup, hold and power passed in both revisions; ``goals`` failed on the
       die, 4,286,426 um2 against 4,247,100, and ``electrical`` on six SRAM
       address pins, 0.633 ns of slew against 0.595 ns
   * - 44
     - ``make signoff VARIANT=140`` with the derivative's core
     - ``parasitics`` failed on one net in both revisions, ``check-floorplan``
       on 52.6% starting utilization and ``density`` on TopMetal1 (23.73%);
       every other step passed
   * - 45
     - the two ``tool:`` rows tried again with sign-off 1.6d
     - unchanged: LVS finds no cell ``almada_tsdf`` in a GDS whose top cell is
       ``almada_tsdf_140``, and the extraction gives equal SPEF files with and
       without the fill in its database
   * - 46
     - sign-off of both revisions with ``--record``, synthesis at 7.5 ns
     - every check passed but ``electrical``'s ``port_buffers`` (rst_reg_n) in
       both revisions; the figures were recorded
   * - 47
     - release run: ``make signoff`` from fresh clones of commit 033aa9f
     - run record *Release 1.4*

Run 43
------

The floorplan sized the core from the synthesized cells, as for the other
designs, and the speed grade's 43,169 cells gave a die of 2,618.88 x 1,636.74 um.
``FLOW_CORE_SIZE`` now fixes its core at the derivative's 2,546.40 x 1,591.38 um,
which gives the derivative's die and pins. Six address pins of bank 0's SRAMs
ended over their slew limit at the slow corner::

   slew/func/slow_1p08V_125C: 6 pins over; worst bank[0].u_lane.memory.memory_hi/A_ADDR[5]
   0.6329 ns (at most 0.5952)

The second setup pass with the biases high had run after the flow's last repair
of the limits, so the limits are now repaired once more after it. Setup was
+0.554 ns in the flow's own extraction, and power 83.05 and 82.82 mW.

Run 44
------

Sign-off gave revision A +0.512 ns of setup and +0.031 ns of hold, and revision
B +0.501 and +0.031 ns, with 82.56 and 82.33 mW. Three steps failed.

``parasitics`` found one net of a spare kit with partial parasitics in both
revisions::

   1 of 58630 loaded nets have no or partial parasitics (unrouted or open?):
   bank\[0\].u_lane.spare_gen_low_0

The net was routed and LVS passed, but the router had reached its tie's output
pin twice, and the extractor joined only one of the two trees to the pin.
``flow/split_nets.py`` finds such nets in a SPEF. On run 44's SPEF it found this
net alone, and none in the derivative's or release 1.2's (0 of 56,803 and 53,736).
Routed again in place, the net came out split the same way twice, so the ready
stage now moves the tie of a split net by a site and routes it again
(``route_split_nets`` in ``flow/settings.tcl``); two moves joined it. The ECO
routes its own split nets again without moving a cell.

``check-floorplan`` measured 52.6% utilization at the floorplan, over the
specification's 52% within half a point. The speed grade keeps the derivative's
core, and its cells and macros synthesized at 7.142 ns came to 2,130,097 um2.
The select of the rounding was rewritten to save 32 multiplexers a lane, which
gave 2,129,643 um2, still 52.55%. Synthesis is now timed at 7.5 ns
(``SYNTH_PERIOD_NS``), which gives 2,121,665 um2 (52.36%); the layout is repaired
and signed off at 7.142 ns as before.

.. list-table::
   :header-rows: 1

   * - Synthesis period
     - Cells and macros
     - Utilization at the floorplan
     - Flow setup slack after the ready stage
   * - 7.142 ns, two rounded candidates (run 44)
     - 2,130,097 um2
     - 52.56%
     - +0.511 ns
   * - 7.142 ns, sign chooses the select
     - 2,129,643 um2
     - 52.55%
     - +0.479 ns at the trial stage (layout not kept)
   * - 7.5 ns, sign chooses the select
     - 2,121,665 um2
     - 52.36%
     - +0.316 ns

``density`` found TopMetal1 at 23.73% against the kit's 25%. At 7.142 ns the
fill guarded 5,746 nets within 0.75 ns of the worst slack, against 1,955 in the
derivative, and kept TopMetal1's filler out of their shadow on every metal layer.
``fill.py --shadow-layers 1`` keeps it out of the shadow on the neighbouring
layers only, which gave 27.91% on run 44's layout. Releases 1.2 and 1.3 fill as
before. The fill timing of run 44 passed: revision A +0.512 ns setup and
+0.019 ns hold, revision B +0.501 and +0.020 ns, with the fill as grounded shapes.

Run 45
------

The fill probe (``scripts/fill_extraction_probe.sh``) ran again on release 1.2's
layout: with 858,052 fill shapes in sign-off's database, each corner's SPEF
equalled the one without fill but for its ``*DATE`` line, while the fill
extracted as ground added 8.5% of net capacitance (562.38 against 610.16 pF at
the slow corner). ``--only lvs`` on the speed grade's delivered GDS stopped
with::

   error run: build/140/views/almada_tsdf_140.gds has no cell almada_tsdf with shapes;
   its top cells are almada_tsdf_140

Both items keep their ``tool:`` rows in ``signoff/pending``.

Run 46
------

Synthesized at 7.5 ns, the layout came out with +0.316 ns of setup and
+0.044 ns of hold in both revisions at sign-off, and every check passed but
one::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_reg_n

Repair after the tree had taken rst_reg_n's port buffer away, and the port fed
the reset bypass's multiplexer directly. The ready stage now buffers any input
port whose net reaches logic without a buffer, beside its pin, and routes it.
Releases 1.2 and 1.3 have no such port. The figures that run 46 recorded in
``runs/signoff.csv`` are those of the layout before that buffer; the release run
(run 47) compares the final layout with them.

Run 46 also listed sign-off's surviving mutants. Three lie in the speed grade's
rounding. In revision A, survivors 14 (``multiplicand_lowest``) and 30
(``column_propagate`` of the sign detector) change only logic that revision A's
low bias holds constant: with the bias low, both early selects equal the
fraction's carry, so neither the tie test nor the sign can reach a port. Revision
B, where that logic is live, kills both. Revision B's survivor 15 drops
``update_factor[10]`` from ``multiplier_below``. It shows only with a factor whose
lowest set bit is in column 10 and with bit 11 set, which of the table's factors
only 3072 has (new weight 3, old weight 29), and then only where the fraction is
not a half. The lane unit test now folds a difference of 24 at that factor, a
fraction of exactly 0.25, and the mutant lane writes 103 where 102 is expected.
The locked testbench does not reach that case, so sign-off still lists the
survivor.

Groups at 7.142 ns
------------------

The worst path of each group before (the derivative's run 38, as its closing
period with fill against 7.142 ns) and after (the speed grade's routed layout,
``LOOP_ROUTED=1`` with ``scripts/loop_paths.tcl``, the flow's extraction without
fill at the slow corner). With the delivered fill as grounded shapes, the worst
path of the whole block lost 0.058 ns (+0.316 to +0.258 ns).

.. list-table::
   :header-rows: 1

   * - Group
     - Before, A / B (with fill)
     - After, A / B (without fill)
   * - Brick engine to the SRAMs
     - -0.214 ns
     - +0.919 / +0.916 ns (``active_copy[5]`` to ``bank[5]`` ``A_MEN``)
   * - Lane stage B to forward
     - +0.184 / -0.855 ns
     - +0.387 / +0.371 ns
   * - Lane stage B to the SRAM data
     - +0.276 / -0.811 ns
     - +0.419 / +0.400 ns
   * - Lane stage A
     - +0.451 ns
     - +0.467 / +0.466 ns
   * - SRAM read
     - +0.547 ns
     - +0.397 ns
   * - Input ports
     - +0.390 ns
     - +0.671 ns
   * - Output ports
     - +0.483 ns
     - +0.621 ns
   * - Accept loop to ready
     - +1.218 ns
     - +1.122 ns

The worst path of the block is now a voxelizer path, ``u_control.trunc_recip[3]``
to ``camera[1].u_voxelizer.v2_base[15]`` (31 levels, +0.316 ns at sign-off in
both revisions), which synthesis at 7.5 ns left for the layout to repair. Each
revision's shortest closing period is 6.826 ns, 6.884 ns with the fill.
