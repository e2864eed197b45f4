Design review
=============

The plan was reviewed against the requirements before design work began, and a
second review of the plan followed. Each row gives the failing case, its
severity, the fix that the specification adopted, and the test or run that
covers it. Bench runs are named by their ``+test`` argument, and flow runs by
their number in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Camera 1's head (sequence 3) stalls on a full bank while its next point
       (sequence 4) is in the block. Camera 0's head (sequence 5) shares no bank
       with it, advances, and writes a bank before sequence 4 does.
     - high
     - A head is blocked while the other camera holds an older point anywhere
       in the block.
     - bench ``merge`` (this case), accept model (per-bank order)
   * - R2
     - An update issued three cycles after the last reads on the edge of the
       previous write, so one of them is lost.
     - high
     - Lanes issue only on one parity of the block-wide ``phase``.
     - lane unit test (issue gaps 2 to 5), bench ``lane`` (port spacings 1 to
       5), lane model (no edge with a read and a write; the any-gap variant
       fails)
   * - R3
     - Rounding in revision B after a plain truncating adder needs a 16-bit
       increment, over 400 cells in all.
     - high
     - Bias row ``round_bias`` and carry-select select ``round_select`` in
       revision A, rewired by the ECO.
     - model tests (worked cases, tree formulation against the rounding
       definition), bench ``lane`` and lane unit test (both revisions), the
       revision-B sign-off (101 instances added or moved, run 12, and
       *Revision B ECO*); from release 1.2 a metal-only ECO, with sign-off's
       ``[frozen]`` keeping ``base_layers``, ``make eco-b-count`` counting no
       cell changed and ``make base-layers`` comparing the GDS files (runs 28, 30 and 32,
       *Metal-only revision B, release 1.2*)
   * - R4
     - With equal sequences camera 0 wins every shared bank and camera 1
       starves.
     - high
     - One ``tie_owner`` flag alternates the winner.
     - bench ``workload`` (both cameras measured), bench ``merge``
   * - R5
     - Apply never completes under traffic, and a register reset alone loads
       reset values into the core.
     - high
     - Level apply with acknowledge, hold and drain; copy at core reset end;
       register reset clears only a pending apply.
     - bench ``apply``, ``reset_core``, ``reset_reg``
   * - R6
     - A page starts while a point is still in a skid buffer, and its updates
       land during the page.
     - high
     - Start only after both ``ready`` outputs were low for a cycle and every
       stage is empty; hold the ports to the end.
     - bench ``page``
   * - R7
     - The first floorplan fits only 11 or 12 banks and its alleys are full.
     - medium
     - Two macro columns against the core's sides with a central spine.
     - floorplan and global route at the chosen ``BANKS`` (runs 6 and 8)
   * - R8
     - The register clock tree arrives about 2 ns before the core tree, so
       configuration bits miss hold.
     - medium
     - Match the ``clk_reg`` insertion delay to ``clk_core`` at the register
       file.
     - clock latency after the tree and again on the routed wires (run record
       *Clock match at the register file*, runs 5, 6, 29 and 30;
       ``make clock-report``)
   * - R9
     - The cell count is taken at synthesis, the target as placed.
     - medium
     - Choose ``BANKS`` on synthesized logic cells and record the placed count.
     - run records *Bank count* (synthesized cells) and *Clock match at the
       register file* (placed cells)
   * - R10
     - Counters on the register clock cannot count core events.
     - medium
     - Count in the core domain.
     - bench ``edges`` and ``workload`` (counters against the scoreboard)
   * - R11
     - A restructuring that adds a cycle breaks the cycle match.
     - medium
     - The first release (commit b57ba03) fixes every latency that the ports
       see, and every later RTL is run against it in lockstep.
     - ``make cycle-match``, no mismatch on the restructured RTL over the nine
       bench runs (run record *Cycle match*)
   * - R12
     - Distance saturation can never fire, and the first update needs a factor
       of exactly 1.
     - low
     - No saturation logic; the factor for weight 0 is 0x8000.
     - model tests, bench ``lane`` (first update)
   * - S1
     - Apply with sparse traffic: a point accepted in the last cycle of
       ``ready`` sits in the skid when the core copies the registers, and is
       fused with a mix of old and new settings.
     - high
     - Apply waits, like a page, for both ``ready`` outputs to be low for a
       cycle and the skids, voxelizers and heads to be empty.
     - bench ``apply``
   * - S2
     - An asynchronous reset assertion in one domain corrupts the other domain's
       capture of shared signals and can disturb SRAM pins inside their setup
       window.
     - high
     - Both resets are synchronized in assertion and release; the copy happens
       only in a cycle with the request still set. The paths through the clears
       meet setup and hold at the SRAM controls, the ports and the other clock's
       registers.
     - bench ``reset_core``, ``reset_reg``; ``make reset-clear-timing`` on both
       revisions of the three designs (runs 49 and 52)
   * - S3
     - A tie flag that toggles on every contested grant locks to the lane's
       pop parity, so one camera never advances.
     - high
     - One flag for all banks, toggled only when the winner advances.
     - bench ``merge``, accept model (fairness)
   * - S4
     - After a core reset mid-page, the next page is shifted by the beats that
       the hub still holds.
     - high
     - First-beat markers ``brk_in_first`` and ``brk_out_first``.
     - bench ``page``
   * - S5
     - Paths between ``clk_core`` and ``clk_reg`` close with 50 ps of hold margin,
       which any pin skew at the chip level breaks.
     - medium
     - The constraints add a pin-skew allowance to the uncertainty between the
       clocks, and the integration notes state the skew that the chip must
       keep.
     - sign-off timing in ``func``, paths between the clocks (runs 5 and 6)

Low-power derivative
--------------------

The plan of the low-power derivative (two 256x48 SRAMs for each bank) was reviewed
once, by reading the plan, the memory wrapper, the lane and the brick engine, the
records of release 1.2 and the macros' Liberty and LEF files.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A parameter with a generate block that chooses the memory adds a scope to
       release 1.2's instance names (``memory.genblk1.memory``), so its netlist,
       DEF and SPEF no longer equal its manifest and its macro-pin pattern
       matches nothing.
     - high
     - The derivative's design file lists a wrapper file of its own
       (``rtl_lp/voxel_sram.v``) with the same module name and ports, and
       every file of release 1.2 stays as it is.
     - release 1.2's hand-off files rebuilt with the derivative's scripts equal
       ``runs/manifest_1.2.tsv`` (24 of 24 files, and in the release run of
       1.3)
   * - D2
     - Twenty 256x48 macros in release 1.2's two columns of stacked pairs leave
       56.7 um lane channels, below the macro script's 60 um, with 26,700 um2 of
       rows for a lane that needs about 67,800. Pairs side by side leave no
       spine, and three columns part it.
     - high
     - The plan derives four stacked pairs in each side column and two in a
       middle column under the spine, with 137.8 um channels (plan,
       *Floorplan of the low-power derivative*).
     - run 35: first placement's congestion map, worst paths and picture
       against the derivation (run record *First placement, low-power
       derivative*)
   * - D3
     - A fresh clone in another folder has no locked files beside it, so its
       ``lock`` check judges nothing, and a release run there cannot show that
       the locked testbench ran unchanged.
     - medium
     - The claim rests on CI's function check, which runs ``lock`` on both of
       the derivative's configurations, and on the ``--record`` runs in the
       working tree.
     - CI (``lp-function``, ``lp-function-b``), ``--record`` runs of run 38
       (``lock`` passes on the five locked files)
   * - D4
     - Both designs' LEF macro, Liberty cell, GDS top cell and netlist module
       are ``almada_tsdf``, so a chip flow that reads one design's LEF with the
       other's GDS reports no error.
     - medium
     - The derivative's views carry ``almada_tsdf_lp``. Sign-off's LVS finds
       the GDS's cell by the RTL top's name, which the locked testbench fixes,
       so it judges the layout under ``almada_tsdf``, and the views check
       proves the delivered GDS equal to it but for the top cell's name.
     - run 36 (LVS on a renamed GDS fails: no cell ``almada_tsdf``), views
       check of both revisions; open as a ``tool:`` row in
       ``signoff/pending``
   * - D5
     - The power split cited for release 1.2 came from release 1.0's run 21,
       and release 1.2 recorded only totals.
     - low
     - Release 1.2's revision A is measured again in a run of release 1.3.
     - run 34 (sign-off's power on the rebuilt release 1.2 revision A); the
       integration notes' power table names a run for each figure

Speed grade of 140 MHz
----------------------

The plan of the speed grade (the low-power derivative at 7.142 ns) was reviewed
once, by reading the plan, the derivative's records of runs 38 and 39, the lane,
the multiply-add, the brick engine, revision B's patch, the constraints and the
locked testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Moving 0.8 ns of revision B's stage B into stage A puts stage A at
       7.436 ns in both revisions, since revision B is metal-only and stage A
       has only 0.506 ns of room.
     - high
     - The specification budgets each stage with a design margin of 0.1 ns, so
       stage A takes at most 0.351 ns and at least 0.604 ns must leave stage B
       from the rounding itself (*Stage budgets*). The tie test comes from the
       operands and the sign selects last, in revision A's RTL, and revision B
       only ties the bias high (*Rounding in the speed grade*).
     - runs 40 to 42 (both stages of both revisions at placement, revision B
       with the bias tied high), and both stages' slack in both revisions'
       sign-off (run 46)
   * - S2
     - The budget table's rows are sign-off's, without fill. The grounded-fill
       bound costs another 0.055 ns, so a layout closed to the table would fail
       it.
     - high
     - The specification's table counts the fill on every row.
     - ``make fill-timing`` and ``make eco-b-fill-timing`` on the speed grade's
       layouts in its ``make signoff`` (run 44) and release run
   * - S3
     - The draft limits carried no bound on power, so a layout at 88 mW would
       pass.
     - medium
     - Both locked limits files hold a goal of ``power_mw`` at most 86.2.
     - sign-off's ``goals`` in both revisions (run 44)
   * - S4
     - With an old weight of 2 and a new one of 1, old -2731 with new 5461 is
       exactly -0.5 (revision B: -1) and -2730 with 5462 exactly +0.5 (revision
       B: +1), with the same operand signs, difference, factor and weights, so a
       tie test whose sign comes from an earlier signal rounds one of them
       wrong.
     - medium
     - The sign comes from the integer columns through a prefix tree of its
       own. Only the test for an exact half comes from the operands, which fix
       it exactly.
     - both cases in the lane's unit test (``make unit VARIANT=140``,
       ``make eco-b-test VARIANT=140``), which fails on a revision B that
       takes the sign from the old distance; the cycle match of both
       revisions against release 1.2 (``make cycle-match VARIANT=140``)
