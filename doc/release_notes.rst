Release notes
=============

Release 1.5
-----------

Release 1.5 lays out all three designs again, so that a reset's clears meet
timing at the SRAMs, the ports and the other clock's registers. Their RTL,
behaviour, ports, outlines and pins are those of releases 1.2, 1.3 and 1.4, and
each comes in the same two revisions. The hand-off files of every design change
and are listed in ``runs/manifest_1.5.tsv``, ``runs/manifest_1.5_lp.tsv`` and
``runs/manifest_1.5_140.tsv``. The release runs are runs 51 to 53 (run records
*Reset timing through the clears, release 1.5* and *Release 1.5*).

Changes
~~~~~~~

* **Reset timing.** ``make reset-clear-timing`` times the paths from each reset
  synchronizer through the flops' clears, which sign-off's timer does not, to the
  SRAMs' enables, write enable and address, the ports and the other clock's
  registers, in both modes at the slow and fast corners on sign-off's
  parasitics. Release 1.4's layouts missed setup there by up to 3.04 ns. The
  flow's repair now sees these paths, and every design and revision meets them.
  ``make signoff`` runs the check and its failing twin.
* **Derivative's power bound.** Both derivative configurations include
  ``signoff/almada_tsdf_lp.limits.toml``, whose ``power_mw`` goal of at most
  73.5 mW sign-off's ``goals`` now judge. Before, they included the release
  design's limits, which have no power goal.
* **Revision B ECO.** The ECO takes the highest bit of the integer sum whose net
  is left as its sign. On the new derivative layout, repair had removed the nets
  of some lower bits, and the ECO's earlier count stopped at the first gap, so
  revision B's netlist was unequal to the patched RTL in four lanes.
* **Derivative's fill.** The derivative's fill keeps out of the guarded nets'
  shadow on the neighbouring metal layers only, as the speed grade's does. Its
  new layout guards 5,293 nets, and their shadow on every layer left TopMetal1
  at 23.93%, under the kit's 25%.
* **Documents.** The interface and the specification state when a page request
  stops being pending, what CTRL, STATUS and EMPTY read around a register reset
  and a page operation, when the brick handshake falls, the edge at which a
  register read samples, the empty operation's drain, revision B's ID value and
  the power grid's layers.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 design, A / B
     - Derivative, A / B
     - Speed grade, A / B
   * - Sign-off with ``--release``
     - PASS / PASS
     - PASS / PASS
     - PASS / PASS
   * - Setup, slow corner, without fill
     - +0.904 / +0.234 ns
     - +1.295 / +0.463 ns
     - +0.386 / +0.386 ns
   * - Hold, fast corner, without fill
     - +0.031 / +0.031 ns
     - +0.041 / +0.041 ns
     - +0.041 / +0.041 ns
   * - Setup and hold with the delivered fill, grounded
     - +0.883, +0.029 / +0.205, +0.028 ns
     - +0.923, +0.034 / +0.372, +0.032 ns
     - +0.371, +0.046 / +0.371, +0.046 ns
   * - Reset paths through the clears, worst judged setup
     - +1.435 / +1.435 ns
     - +1.670 / +1.668 ns
     - +0.498 / +0.499 ns
   * - Power, typical corner (bound)
     - 91.32 / 91.19 mW
     - 70.11 / 69.92 mW (73.5)
     - 83.49 / 83.24 mW (86.2)
   * - Standard-cell area, placed instances
     - 894,035 um2, 53,499
     - 922,299 um2, 57,006
     - 943,421 um2, 59,233

Open
~~~~

* Runs 52 and 53 ran in the working tree on commits 540ca63, 29dae07 and
  ef6225c, not on fresh clones of the release commit (run record *Release 1.5*).
* The reset check reports the SRAMs' data and bit mask without judging them,
  because an SRAM ignores them while its enable is low; through the clears they
  miss setup by up to 4.24 ns. It does not time the registers and clock gates of
  a reset's own clock through its clears. It reads sign-off's parasitics, which
  leave fill out, and the grounded-fill bound does not time the paths through
  the clears.
* The derivative's hold repair finds revision B's cone by a count that stops at
  the first gap in the integer sum's nets, so in four lanes it starts below the
  sign. Mending it would move the speed grade's layout too.
* Release 1.4's open items stand, but for revision B of release 1.2's design,
  whose worst path now carries no delay cell of revision A.

Release 1.4
-----------

Release 1.4 is commit 5ba0859. It adds a 140 MHz speed grade of the low-power
derivative, ``almada_tsdf_140``, for a chip that needs more points per second
from the scanner head. It keeps the derivative's ports, registers, memories,
behaviour, outline and pins, so that a chip can take either part in the same
place, and comes in the same two revisions. Releases 1.2 and 1.3 are unchanged:
rebuilt with this release's scripts, their hand-off files equal
``runs/manifest_1.2.tsv`` and ``runs/manifest_1.3.tsv``. The release run is run
47 (run record *Release 1.4*), and the speed grade's records are *First
placements, 140 MHz speed grade* and *Speed grade of 140 MHz, release 1.4*.

Changes
~~~~~~~

* **Rounding.** The speed grade's multiply-add (``rtl_140/booth_mul_add.v``)
  holds revision B's rounding in revision A, switched by the bias tie: the test
  for an exact half comes from the operands' lowest set bits, the integer sum's
  sign from a prefix tree of its own, and the sign chooses the select in one
  gate. Revision B only ties the bias high, so its stage B is revision A's, and
  setup repair times it with the bias high too (specification, *Rounding in the
  speed grade*).
* **Page flag.** Each bank takes its own copy of the brick engine's page flag
  (``rtl_140/brick_engine.v``), placed by the bank. The derivative's worst path,
  from that flag to the far banks' SRAM data, had +1.032 ns at 8.333 ns; the
  engine's worst path now has +0.919 ns at 7.142 ns.
* **Behaviour.** The speed grade matches release 1.2's RTL cycle for cycle at
  every port over the full regression in both revisions (176,228 cycles each,
  ``make VARIANT=140 cycle-match``), and the locked testbench runs unchanged.
* **Outline.** The speed grade keeps the derivative's core (``FLOW_CORE_SIZE``),
  and ``make lef-compare VARIANT=140`` checks its LEF against the derivative's
  outline and pins (``runs/pins_1.3.tsv``). Synthesis is timed at 7.5 ns so that
  its cells start at 52.4% of that core, and the layout is signed off at
  7.142 ns.
* **Flow.** The ready stage buffers input ports that repair left bare, and
  routes again any net whose extracted wires fall apart
  (``flow/split_nets.py``). The speed grade's fill keeps out of its guarded nets'
  shadow on the neighbouring metal layers only. None of these changes the
  layouts of releases 1.2 and 1.3.
* **Build.** ``make VARIANT=140`` builds the speed grade into ``build/140``, and
  ``make signoff VARIANT=140`` signs it off. CI runs the function checks and the
  unit tests of the speed grade too.
* **Corrections.** The derivative's deck configurations now name their own files
  in their comments, and ``rtl_lp/voxel_sram.v`` and ``flow/macros_pairs.tcl``
  open with their title alone; no line of code changed.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative, A / B (run 38)
     - Speed grade, A / B (run 47)
   * - Sign-off with ``--release``
     - PASS / PASS
     - PASS / PASS
   * - Core clock
     - 8.333 ns (120 MHz)
     - 7.142 ns (140 MHz)
   * - Setup, slow corner, without fill
     - +1.032 / +0.391 ns
     - +0.316 / +0.316 ns
   * - Hold, fast corner, without fill
     - +0.033 / +0.033 ns
     - +0.044 / +0.044 ns
   * - Setup and hold with the delivered fill, grounded
     - +0.977, +0.028 / +0.336, +0.027 ns
     - +0.258, +0.037 / +0.258, +0.037 ns
   * - Shortest period of the worst path
     - 7.301 / 7.942 ns
     - 6.826 / 6.826 ns
   * - Power, typical corner (bound)
     - 70.35 / 70.17 mW (73.5)
     - 83.21 / 82.96 mW (86.2)
   * - Energy over the spread-scene workload
     - 1,425.8 / 1,422.1 nJ in 20.27 us
     - 1,445.3 / 1,441.0 nJ in 17.37 us
   * - Die, macro area
     - 4,247,077 um2, 1,416,998 um2
     - the same
   * - Standard-cell area, placed instances
     - 916,869 um2, 56,288
     - 933,547 um2, 57,660
   * - Logic cells from synthesis
     - 40,724
     - 42,388
   * - Points per 1,000 cycles, spread scene
     - 583 (69.96 M points/s)
     - 583 (81.62 M points/s)
   * - Repeated updates per 1,000 cycles
     - 500 (60.0 M/s)
     - 500 (70.0 M/s)
   * - Revision B against A
     - metal-only: 0 cells changed
     - metal-only: 0 cells changed, GDS equal below Metal1

Open
~~~~

* The speed grade's worst path is a voxelizer path (+0.316 ns), which the
  synthesis at 7.5 ns leaves to the layout to repair.
* Sign-off still lists three surviving mutants in the speed grade's rounding:
  two in revision A, in logic that revision A's low bias holds constant, and one
  in revision B that the locked testbench does not reach and the lane unit test
  now kills (run record *Speed grade of 140 MHz, release 1.4*).
* As for the derivative: sign-off judges the layout under ``almada_tsdf``, its
  extraction leaves fill out, and TM2.c can be met only at the chip
  (``tool:`` and deck rows in ``signoff/pending``, tried again in run 45).
* Run 47 ran on commit 033aa9f: the speed grade passed all 21 steps, and the
  derivative and release 1.2's design every step but their manifests, which
  5ba0859 mends (run record *Release 1.4*). On fresh clones of 5ba0859 the three
  designs rebuild to their manifests (run 48); its whole ``make signoff`` was not
  run.
* From earlier releases: ``base_layers`` reads no GDS, one mutant of the queue
  survives, the Murphi models cover the first release's loop forms, and the
  timing models cannot carry budgets counted from the registers' mean clock
  arrival. The speed grade's size is 42,388 logic cells, +37% on the first
  estimate of 31,000.

Release 1.3
-----------

Release 1.3 is commit 8092f9f. It adds a low-power derivative beside the
design of release 1.2, for a chip that must fit the scanner head's power budget.
Each bank's memory in the derivative is two ``RM_IHPSG13_1P_256x48_c2_bm_bist``
macros, with only the addressed one enabled, in place of one 512x64 macro with 16
bits masked off. The derivative keeps the ports, clocks, modes, port budgets,
registers and behaviour cycle for cycle, and comes in the same two revisions.
Release 1.2's design is unchanged: its rebuilt hand-off files equal
``runs/manifest_1.2.tsv`` byte for byte, so a chip already taped out with it keeps
it. The release run is run 39 (run record *Release 1.3*), and the derivative's
record is the run record *Low-power derivative, release 1.3*.

Changes
~~~~~~~

* **Memory wrapper.** ``design_lp.json`` lists ``rtl_lp/voxel_sram.v`` in place
  of ``rtl/voxel_sram.v``, with the same module name and ports, so that no
  instance of release 1.2 gains a scope. Address bit 8 chooses the macro, and the
  read data come from the macro that was read, as bit 8 was registered at the
  read. The derivative's RTL matches release 1.2's cycle for cycle at every port
  over the full regression in both revisions (176,228 cycles each,
  ``make VARIANT=lp cycle-match``).
* **Power.** 70.35 mW for revision A and 70.17 mW for revision B at the typical
  corner on the spread-scene workload (run 38), 23.4% below release 1.2's
  revision A (91.86 mW). The SRAM macros draw 36.01 mW instead of 58.23 mW.
* **Floorplan.** Four stacked pairs of macros in each side column and two in a
  middle column under the spine, each pair facing its lane's 137.8 um channel
  (plan, *Floorplan of the low-power derivative*). The outline follows the same
  rule and is 2606.88 x 1629.18 um.
* **Cell name.** The derivative's views carry ``almada_tsdf_lp`` (LEF macro,
  Liberty cell, netlist module, GDS top cell, SPEF and SDC design), so that a chip
  flow cannot mix them with release 1.2's.
* **Revision B's paths.** Revision A's hold repair pads the short paths on their
  own branches, off revision B's cone, and placement takes no delay cell for a
  buffer, so revision B's 200 worst stage-B paths carry none of revision A's
  delay cells. Revision B meets setup by +0.391 ns.
* **Build.** ``make VARIANT=lp`` builds the derivative into ``build/lp``, and
  ``make signoff VARIANT=lp`` signs it off as ``make signoff`` does release 1.2's
  design. CI runs the function checks on both of the derivative's
  configurations.
* **Correction to the notes of release 1.2.** The integration notes of release
  1.2 (*Spares and metal-only changes*) listed a third set of spares, 110
  buffers, inverters and delay cells named ``spare_eco_*`` for revision B's new
  selects. Revision A of release 1.2 holds no such cell: ``11_ready_spares.txt``
  is empty, and the 306 buffers that revision B's selects need are revision A's
  own cells on its own nets. Revision A carries two sets, 831 cells with their
  ties: the rounding kit (213 gates and 72 ties) and 42 general kits (420 cells
  and 126 ties). The notes are corrected; the layouts and files of release 1.2
  were never affected. The release records of 1.0 and 1.1 no longer quote a
  folder outside the repository.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, A / B
     - Derivative, A / B
   * - Sign-off (``--record``; ``--release`` in run 39)
     - PASS / PASS (runs 32, 33)
     - PASS / PASS (runs 38, 39)
   * - Setup, slow corner, without fill
     - +0.620 / +0.265 ns
     - +1.032 / +0.391 ns
   * - Hold, fast corner, without fill
     - +0.033 / +0.033 ns
     - +0.033 / +0.033 ns
   * - Setup and hold with the delivered fill, grounded
     - +0.619, +0.030 / +0.233, +0.030 ns
     - +0.977, +0.028 / +0.336, +0.027 ns
   * - Shortest period of the worst path
     - 7.713 / 8.068 ns
     - 7.301 / 7.942 ns
   * - Power, typical corner
     - 91.86 / 91.72 mW
     - 70.35 / 70.17 mW
   * - Die
     - 2649.12 x 1655.64 um (4.386 mm2)
     - 2606.88 x 1629.18 um (4.247 mm2)
   * - Macro area, standard-cell area, placed instances
     - 1,501,024 um2, 896,403 um2, 53,693
     - 1,416,998 um2, 916,869 um2, 56,288
   * - Static IR drop
     - 0.067%
     - 0.055%
   * - ECO: added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0

Open items
~~~~~~~~~~

* **The release run ran on commit c2f4c40.** Run 39 passed every step on both
  designs but the failing case of the manifest comparison, whose recipe had lost
  a quote. Commit 8092f9f restores it; on fresh clones of 8092f9f both designs
  rebuilt to their manifests and the failing case failed as it must, but the whole
  ``make signoff`` of 8092f9f was not run.
* **Sign-off judges the derivative under the RTL top's name.** Its LVS looks for
  the GDS cell named after the RTL top, ``almada_tsdf``, which the locked
  testbench fixes, and fails on a GDS whose top cell is ``almada_tsdf_lp``
  (run 36). Sign-off therefore judges the layout under ``almada_tsdf``, and
  ``make views`` proves each delivered GDS equal to it but for the top cell's name.
  The ``tool:`` rows ``views_cell:almada_tsdf_lp`` and ``views_cell:almada_tsdf_lp_b``
  stay in ``signoff/pending``. The routed DEF files keep the name
  ``almada_tsdf``.
* **Sign-off's extraction leaves fill out**, for the derivative as for release
  1.2 (``tool:`` rows), and the grounded-fill bound stands in.
* **The bench lock in a fresh clone.** A clone in another folder has no locked
  copy beside it, so its ``lock`` check is not applicable. The claim that the
  locked testbench ran unchanged rests on CI's function check of both of the
  derivative's configurations and on run 38, where ``lock`` passed.
* **Revision A's worst path** (+1.032 ns) runs from the brick engine in the
  spine's east third to bank 3 in the west column's south; a faster speed grade
  would start there.
* **One mutant survives** in both of the derivative's fresh draws, the same as
  release 1.2's (a queue entry's data out of reset, which no port can observe).
* Release 1.2's other open items stand for both designs: TopMetal2 density
  (TM2.c) at the chip, sign-off's ``base_layers`` reading no GDS, size (+28% on
  the first estimate of 31,000 cells; the derivative has 40,724 logic cells), the
  Murphi models' loop forms and the timing models' port budgets.

Release 1.2
-----------

Release 1.2 is commit ca97655 (tag ``v1.2``). It
delivers the same two revisions, with the same RTL, outline, pins and targets as
release 1.1, but revision B is now a metal-only stepping of revision A: a chip
team that tapes out revision A makes revision B by changing only the metal and
via masks. The ECO record is the run record *Metal-only revision B, release 1.2*.
The release run is run 33 (run record *Release 1.2*).

Changes
~~~~~~~

* **Revision B changes metal only.** Against revision A's final database it
  adds, removes, resizes and moves no cell; it rewires 203 of revision A's
  spares, ties each lane's bias to a tie-high net that revision A already has,
  and routes the touched nets again. A tie left without loads keeps its net, so
  that sign-off counts no cell added or removed. Sign-off's ``[frozen]`` now keeps
  ``base_layers`` with placement, clock tree, pins, pin order, outline and the
  TopMetal1 grid, and has no ``except`` list. ``make eco-b-count`` counts 0
  instances added, removed, sized or moved and 0 fill cells changed.
* **The GDS files are equal below Metal1.** Sign-off's ``base_layers`` compares
  the databases and not the GDS: its frozen check passed on a revision B GDS with
  an added Activ box (``make frozen-gds-probe``). ``make signoff`` therefore
  compares the two delivered GDS files on all 11 layers below Metal1, Activ fill
  included (``make base-layers``), and shows the comparison failing on that box.
  The masks that differ are Metal1 to Metal5, Via1 to Via4, TopVia1 and
  TopMetal1 (fill only there); every layer below Metal1 is shared.
* **Revision A built for the change.** A trial stage applies revision B's change
  to the routed revision A and repairs it; revision A then takes the trial's
  sizes (1,528 cells) and buffers (306, all on revision A's own nets) as its own
  cells before its final stage, ``11_ready``. The trial takes out the delay
  cells that setup repair adds on the new paths' shared nets to keep hold, and
  pads hold outside them. Revision A's figures changed as the
  table below shows, and it meets every target.
* **General spares.** Revision A carries 42 kits of inverter, two buffers,
  NAND2, NOR2, AOI21, OAI21, MUX2, XOR2 and a scan flop (420 cells, about 1% of
  the logic), spread over its logic, inputs tied low and outputs open. The
  integration notes list them and how a metal-only change takes one into use.
* **Register clock trimmed on the routed wires.** The release run of commit
  2c85b4d (run 29) failed the project's clock report at the typical corner: the
  register clock reached the register file 0.101 ns ahead of the core clock at
  its neighbours (limit 0.100 ns), because placement estimates price the long
  core tree lower than extraction does. The route stage now measures the offset
  on its extraction and routes in more pad cells; it added one ``sg13g2_buf_4``,
  and the report reads +0.047, -0.012 and -0.028 ns at the slow, typical and fast
  corners (run record *Clock match at the register file*).
* **Strict antenna check.** ``make signoff`` runs the kit's antenna deck, made
  strict so that only a diode on the layer judged protects a gate, on both GDS
  files (``make antenna-strict``), and shows it failing on a long strip
  (run record *Strict antenna check*). Both revisions have no marker.
* **Pictures.** The README's picture is 1,800 pixels wide and shows the placed
  cells, so that each lane's logic stands apart beside its SRAM. The run record
  shows revision B's change over revision A's layout.
* **Release names.** A fresh clone holds no tags, so the README and these notes
  name each release by its commit.

Figures
~~~~~~~

From run 32 (sign-off with ``--record`` on the layouts of commit 72b8f58, which
commit ca97655 rebuilds byte for byte in run 33):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Sign-off verdict (run 32 with ``--record``; run 33 with ``--release``)
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup, slow corner, without fill (sign-off)
     - +0.620 ns
     - +0.265 ns
   * - Hold, fast corner, without fill (sign-off)
     - +0.033 ns
     - +0.033 ns
   * - Setup and hold with the delivered fill, grounded
     - +0.619, +0.030 ns
     - +0.233, +0.030 ns
   * - Register clock against the core clock at the register file (slow, typical, fast)
     - +0.047, -0.012, -0.028 ns (limit 0.100)
     - same tree
   * - Static IR drop
     - 0.067%
     - 0.067%
   * - Power, typical corner, spread-scene workload
     - 91.86 mW
     - 91.72 mW
   * - Standard-cell area, placed instances
     - 896,403 um2, 53,693
     - same cells
   * - ECO: instances added, removed, resized, moved
     -
     - 0, 0, 0, 0 (sign-off and ``make eco-b-count``)

Open items
~~~~~~~~~~

* **Revision B's margin** is +0.265 ns at the slow corner (+0.219 ns in 1.1).
  Its worst path ends at bank 6's SRAM data pin through two delay cells of
  revision A's own hold repair on that pin's net (1.2 ns together). Release
  run 31, of commit 27a40ef, had passed with +0.067 ns, when the trial's setup
  repair still left its own delay cells on the new paths; that commit is not
  the release. The run record names what to try next.
* **Sign-off's extraction leaves fill out.** Tried a third time with sign-off
  1.6d in run 29: each corner's SPEF with the fill in the database equals the
  one without it but for ``*DATE``. The ``tool:`` rows ``fill_timing:almada_tsdf``
  and ``fill_timing:almada_tsdf_b`` stay in ``signoff/pending``, and the
  grounded-fill bound of ``make signoff`` stands in.
* **Sign-off's ``base_layers`` reads no GDS.** The project's own comparison of
  the GDS files stands beside it.
* **Revision A's power** rose to 91.86 mW (91.42 mW in 1.1) with the cells
  sized and buffers added for revision B, and its setup margin fell from +0.782
  to +0.620 ns.
* **TopMetal2 density (TM2.c)**, **size** (+28% on the first estimate of 31,000
  cells), **one surviving mutant**, **the Murphi models' loop forms**, **timing
  models and port budgets** and **the paths between the two clocks**: as in
  release 1.1 below.

Release 1.1
-----------

Release 1.1 is commit a75d478, tagged ``v1.1``. It delivers the same two
revisions with the same RTL, outline, pins and targets as release 1.0. It adds
the fill that ships in the GDS to the timing that closes, runs the kit's whole
deck on the GDS that ships, and makes the hand-off files rebuild to the same bytes.
The release run is run 26 (run record *Release 1.1*).

Changes
~~~~~~~

* **Fill in timing.** Sign-off's extraction leaves fill out, even when the
  database holds it (run record *Does sign-off extract fill?*). ``make signoff``
  therefore times each revision with the metal fill of its delivered GDS
  extracted as grounded shapes, in both modes at the slow and fast corners
  (``make fill-timing``, ``make eco-b-fill-timing``), and fails on any negative
  slack. ``signoff/pending`` lists the extraction as a tool fault for both
  revisions.
* **Fill drawn for timing.** The fill keeps 0.525 to 1.08 um from the wires,
  by layer (0.42 um in 1.0). It keeps 2.1 um from, and stays out of the shadow
  of, the nets of every path within 0.75 ns of the worst setup slack or 0.05 ns
  of the worst hold slack, with each path's own clock branch. Revision B's ECO runs twice, and its
  second pass repairs against the first pass's fill. With the fill, revision A
  has +0.771 ns of setup and +0.034 ns of hold slack (1.0: +0.323 and +0.009),
  and revision B +0.200 and +0.033 ns (1.0: -0.028 and +0.029). Every layer
  keeps the kit's density limits (run record *Fill and timing, release 1.1*).
* **The whole deck on the delivered GDS.** ``make signoff`` runs the kit's main,
  extra and density rules on both delivered GDS files, each with its own
  ``--out``. Only TM2.c, the chip's TopMetal2 minimum, fails, as listed.
* **Chain 15.** ``scan_in[15]`` and ``scan_out[15]`` are budgeted against
  ``clk_reg``, whose flops chain 15 holds, in both modes. The other chains' pins
  stay on ``clk_core``. The shift simulation passes on all 16 chains.
* **Same bytes.** The GDS files carry no write time, and the SPEF files a fixed
  ``*DATE``. The views' SPEF files carry each corner's scaled capacitances under
  ``*C_UNIT 1 PF``; release 1.0 wrote ``*C_UNIT 1.12 PF`` at the slow corner.
  ``make signoff`` compares the rebuilt files with ``runs/manifest_1.1.tsv``
  byte for byte (``make manifest-compare``).
* **Layout changes.** The chain-15 budgets changed the constraints, so both
  layouts were rebuilt. Revision A's setup slack is +0.782 ns and its hold
  +0.033 ns. Revision B's ECO now adds 4 instances and moves 129 (1.0: 8 and 120).

Figures
~~~~~~~

From runs 24 (revision A) and 25 (revision B), both with ``--record``, and the release run, on layouts built from the release
commit:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Sign-off verdict, release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup, slow corner, without fill (sign-off)
     - +0.782 ns
     - +0.219 ns
   * - Hold, fast corner, without fill (sign-off)
     - +0.033 ns
     - +0.030 ns
   * - Setup and hold with the delivered fill, grounded
     - +0.771, +0.034 ns
     - +0.200, +0.033 ns
   * - Scan shift, setup and hold (sign-off)
     - +21.93, +0.033 ns
     - +21.93, +0.030 ns
   * - Static IR drop
     - 0.061%
     - 0.061%
   * - Power, typical corner, spread-scene workload
     - 91.42 mW
     - 91.30 mW
   * - Whole deck on the delivered GDS
     - TM2.c only, as listed
     - TM2.c only, as listed
   * - ECO instances added or moved
     -
     - 133 of 400 (4 added, 129 moved); 142 by sign-off's count

Open items
~~~~~~~~~~

* **Sign-off's extraction leaves fill out.** This is a tool fault, listed in
  ``signoff/pending`` under the project's own keys ``fill_timing:almada_tsdf``
  and ``fill_timing:almada_tsdf_b``. Sign-off's own setup and hold are those of
  the unfilled block. The grounded-fill bound in ``make signoff`` stands in. It
  is pessimistic, since floating fill couples less, but it is not sign-off's
  judgement.
* **TopMetal2 density (TM2.c).** The block draws no TopMetal2, because the layer
  is the chip's, so the kit's global minimum of 25% can be met only at the chip.
  It is listed for the whole-deck configurations.
* **Revision B's setup margin.** +0.219 ns (+0.200 ns with fill). The ECO's repair
  only sizes cells and stops at the ``a22oi_1`` after the rounding select, the
  library's only size, which drives about 60 fF. Buffering after the select is
  the next step.
* **Size.** 39,765 logic cells at ten banks, 28% over the first estimate of about
  31,000 at twelve banks, and 0.2% over the specification's corrected plan
  (about 8,100 cells and 3,160 a bank). Nothing was padded or cut.
* **One mutant survives:** a queue entry's data reset, which no port can see,
  because an entry is always written before it is read.
* **The Murphi models** check the first release's forms of the accept loop and the
  lane forwarding, not the registered forms of the restructured RTL, which the
  cycle match covers instead.
* **Timing models and port budgets.** The constraints count port budgets from the
  registers' mean clock arrival, which a Liberty model cannot hold. Timed from
  the clock pins, the models show hold misses of up to 1.17 ns at the inputs,
  which the flat block does not have (run 24, ``make model-compare``). The chip must balance its tree
  to the models' insertion delay (see :doc:`integration`).
* **The paths between ``clk_core`` and ``clk_reg``** lie inside the block, so the
  models cannot show them. The chip must keep the two clock pins within 200 ps
  of each other.


Release 1.0
-----------

The open items of release 1.0 below are closed by release 1.1, except those
that its own list repeats.

Release 1.0 is commit 8842ed5, tagged ``v1.0``. It delivers both revisions
of the Almada-TSDF block as flat hard macros in IHP SG13G2: revision A, which
truncates the folded distance, and revision B, which rounds it to nearest through
a spare-cell ECO on revision A's routed database. The ID register tells them
apart (see :doc:`integration`).

Contents
~~~~~~~~

For each revision, ``make signoff`` writes the hand-off views into ``build/views``
(revision A) and ``build/views_b`` (revision B):

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout, filled
     - ``almada_tsdf.gds``
   * - Abstract
     - ``almada_tsdf.lef``
   * - Timing models at the slow, typical and fast corners
     - ``almada_tsdf_slow.lib``, ``almada_tsdf_typ.lib``, ``almada_tsdf_fast.lib``
   * - Routed netlist
     - ``almada_tsdf.v``
   * - Parasitics at each corner
     - ``almada_tsdf_slow.spef``, ``almada_tsdf_typ.spef``, ``almada_tsdf_fast.spef``
   * - Constraints, functional and scan shift
     - ``almada_tsdf.sdc``, ``almada_tsdf_shift.sdc``

The routed DEF of each revision goes with them. ``runs/manifest_1.0.tsv`` lists
every file with its size and SHA-256, as the release run wrote them. The
cycle-match record of the restructured RTL is the run record *Cycle match*.

Figures
~~~~~~~

From the release run (run 23), on layouts built from commit 8842ed5:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Sign-off verdict, release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack, slow corner
     - +0.788 ns
     - +0.223 ns
   * - Hold slack, fast corner
     - +0.021 ns
     - +0.034 ns
   * - Static IR drop
     - 0.061%
     - 0.061%
   * - Power, typical corner, spread-scene workload
     - 91.41 mW
     - 91.29 mW
   * - Die
     - 2649.12 x 1655.64 um
     - same
   * - ECO instances added or moved
     -
     - 128 of 400
   * - The kit's extra DRC rules (run 22)
     - no marker, and TM2.c open for the chip
     - same

Known limitations
~~~~~~~~~~~~~~~~~

* The fill is not in sign-off's timing, which reads the routed database.
  Extracted with the fill as grounded metal, a bound on its effect, revision B
  misses setup by 0.030 ns at the slow corner; revision A keeps +0.323 ns. The
  fill keeps the kit's minimum distance of 0.42 um from signal wires, which is
  where its coupling is largest.
* TopMetal2 is the chip's layer, so the block cannot meet the kit's global
  TopMetal2 density minimum (TM2.c). The chip must.
* The timing models cannot show the paths between ``clk_core`` and ``clk_reg``
  inside the block, and they count port budgets from the clock pins rather than
  from the registers' mean clock arrival. The chip must keep the two clocks'
  rising edges within the 200 ps pin-skew allowance and balance its tree to the
  models' insertion delay (see :doc:`integration`).
* The release's fill keeps wider distances from the SRAM outlines than the fill
  of runs 21 and 22. The release run checked it with the kit's main rules; its
  extra and density rules ran on it only in a trial on an earlier layout.
* The block has 39,765 logic cells at ten banks, 28% over the first estimate of
  about 31,000. Ten is the bank count within the accepted range that comes
  nearest it, and the specification's corrected plan gives the fixed part and
  the cells a bank adds.
* One mutant of the RTL survives (a queue entry's data reset, which no port can
  see).
