Release notes
=============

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
