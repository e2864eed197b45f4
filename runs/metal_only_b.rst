Metal-only revision B, release 1.2
==================================

Runs 27, 28, 30 and 32. Release 1.1 made revision B from revision A's routed database by
rewiring the spares placed for the rounding change, but its timing repair then
resized 123 cells, added 4 and shifted 129 (``[frozen] except`` listed them), so
revision B needed base-layer masks of its own. Release 1.2 makes revision B a
metal-only stepping of revision A: B adds, removes, resizes and moves no cell,
and changes only wires, vias and metal fill. Revision A is built for that change
and carries general spares for changes not yet known. The RTL is unchanged.

Method
------

The flow gains two stages after routing (``flow/flow.mk``, target ``route``).

``10_trial`` (``flow/b_trial.tcl``)
    applies revision B's change to a copy of the routed revision A (9_route) on
    its spares, exactly as the ECO does (``flow/eco_b_rewire.tcl``), routes it,
    and repairs the new paths to a setup aim of 0.45 ns in up to three rounds.
    Repair sizes cells up anywhere but buffers only in the *cone* of the new
    selects (from each lane's integer sign and select through the select's
    buffers and the result multiplexer to the registers and SRAM pins); it
    moves, clones, swaps and removes nothing, and holds registers and the SRAM
    read nets. Slew, capacitance and fanout limits are repaired too. Hold is
    padded before the cone. The stage writes the plan ``10_trial.txt``: the
    spares that the change takes, in order, the cells to size, and each added
    buffer with its place, nets and loads.

``11_ready`` (``flow/b_ready.tcl``), revision A's final layout
    takes the plan into the routed revision A: each planned cell gets its new
    master, and each tree of planned buffers whose root net revision A has, with
    all its loads on that net, becomes revision A's own cells; any other tree
    would stand as tied-off spares (``11_ready_spares.txt``). The changed cells
    are legalized around the locked rest and their nets, with those of shifted
    neighbours, routed again. Hold is then repaired on the extracted wires with
    the cone and the planned cells held, so that the padding neither undoes the
    plan's sizes nor lies on revision B's setup paths, and any broken limit is
    repaired.

The ECO (``flow/eco_revision_b.tcl``) then reads 11_ready, takes the spares in
the trial's order, wires any plan spares, routes the touched nets, and fails if
any cell was added, removed, sized or moved. ``make eco-b-count`` (project's
count, ``--metal-only``) and sign-off's ``[frozen]`` with ``base_layers`` judge
the result, and ``make base-layers`` compares the two delivered GDS files below
Metal1.

Attempts (run 27)
-----------------

Run 27 is the set of trials that chose the method, in scratch folders, on the
routed revision A with its general spares (flow's extraction: setup +0.624 ns,
hold +0.004 ns), with the working tree that became commit 657c3a8. After the
rewiring alone, the new selects missed by 0.705 ns (bank 0): the integer sum's
sign, the latest signal of the lane, now passes the tie logic, the select's
buffers, the ``a22oi_1`` multiplexer and an ``o21ai_1`` before the long net to
the SRAM data pin, and the library has those two cells in one drive only.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Repair in the trial
     - Cells sized, buffers added
     - Trial's worst slack of B (ns)
     - Result
   * - 1
     - aim revision A's worst slack (0.624 ns), sizing and buffering anywhere
     - 1,144, 1,150
     - +0.613
     - rejected: buffers on the multiplier's input nets
   * - 2, 3
     - aim 0.3 and 0.5 ns, sizing only
     - 151, 10 hold cells
     - +0.022, +0.001
     - stops at the one-drive cells
   * - 4
     - aim 0.3 ns, sizing and few-cell buffering
     - 151, 10 hold cells
     - +0.021
     - as 2
   * - 5
     - aim 0.3 ns, buffering anywhere
     - 397, 792
     - +0.316
     - rejected: again the multiplier's inputs
   * - 6
     - aim 0.3 and 0.45 ns, buffering in the cone, few cells at a time
     - 120, 10 hold cells
     - -0.035, -0.108
     - stops short
   * - 7
     - aim 0.3 ns, buffering in the cone, sizing anywhere
     - 1,396, 237
     - +0.322
     - metal-only B: first -0.215 ns (revision A's own hold repair turned a
       planned ``buf_4`` on bank 2's path into a delay cell), then +0.083 ns
       with the cone and planned cells held during that repair; the trial's
       margin shrank by 0.08 to 0.24 ns by lane on the way to the final layout
   * - 8
     - aim 0.45 ns, as 7
     - 1,703, 299
     - +0.446
     - metal-only B +0.347 ns, but sign-off's electrical check failed: inverter
       pairs split into an own inverter and spares left 9 nets of revision A
       with a fanout of 9, and one net at 312 fF (limit 300)
   * - 9
     - as 8, trees of buffers taken whole, limits repaired in the trial and
       in revision A
     - 1,631, 309
     - +0.393
     - metal-only B +0.295 ns, sign-off PASS for both (commit 657c3a8), but
       sign-off's frozen figures counted 10 cells added and 82 removed: the 10
       spare tie-high cells that came into the netlist and the ties whose nets
       the ECO destroyed, though no cell changed in the layout
   * - 10 (run 28)
     - as 9; a tie left without loads keeps its net, and each lane's bias
       joins revision A's nearest tie-high net (the SRAM's delay-pin ties)
       instead of a spare tie-high
     - 1,501, 344
     - +0.372
     - metal-only B +0.208 ns (flow), chosen for run 28
   * - 10 again (run 30)
     - as 10, on revision A's layout with the register clock trimmed at
       routing (one more pad cell)
     - 1,495, 335
     - +0.232 (bank 6; the other lanes +0.486 to +0.848)
     - metal-only B +0.067 ns (sign-off); release run 31 passed, then replaced
   * - 11 (run 32)
     - as 10, but the delay cells that setup repair adds to keep hold where it
       buffers (18, all on the cone's nets) are taken out again, and hold is
       padded outside the cone
     - 1,528, 306
     - +0.411 (bank 0; bank 6 +0.463)
     - metal-only B +0.265 ns (sign-off), shipped in release 1.2

All 344 buffers of attempt 10 lie on nets that revision A has, with their loads,
since the new selects drive the same ``round_select`` nets and multiplexers as
revision A's carry does. They are revision A's own cells, so revision B needs no
spare buffer: ``11_ready_spares.txt`` is empty, and the machinery for spares on
revision B's own nets stands unused. Most of the 1,501 sized cells are inverters
and buffers of the select trees; the rest are the adders' cells before the
integer sign. Repair is not exactly repeatable across layouts: attempt 10's trial
differs from attempt 9's, since the bias nets route differently.
On run 30's layout the same method sized 1,495 cells and added 335 buffers,
and attempt 11 (run 32) 1,528 and 306, again all on revision A's own nets, and
again placed no spare buffer.

Before and after (run 32)
-------------------------

Release 1.1's figures are those of its record runs 24 and 25; release 1.2's are
those of run 32, sign-off with ``--record`` on the layouts of commit 72b8f58,
whose hand-off files ``runs/manifest_1.2.tsv`` lists. Run 28 had recorded the
layouts of commit 7231bc3 (A +0.621/+0.029 ns, B +0.204/+0.029 ns); the route
stage's register-clock trim (run record *Clock match at the register file*)
then changed revision A's routed layout, the trial ran again on it, and run 30
recorded A +0.621/+0.033 ns and B +0.067/+0.033 ns. Attempt 11 then kept the
setup repair's delay cells out of the cone, and run 32 replaced those figures. Setup is at the slow corner and hold at the fast corner,
the worst of both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - B: instances added, removed, resized, moved (sign-off's count)
     - 142 added or moved (4 added and 129 moved by the project's count)
     - 0, 0, 0, 0
   * - B: instances added, removed, sized, moved (``make eco-b-count``)
     - 4, 0, 123, 129
     - 0, 0, 0, 0
   * - B: sign-off's ``[frozen]``
     - placement with 133 cells under ``except``
     - ``base_layers`` and placement kept, no ``except``: PASS
   * - B: spares used
     - 213 rounding spares
     - 203 rounding spares; no buffer spare and no spare tie-high needed
   * - B: instances rewired, nets with changed pins
     - 312 rewired
     - 409 rewired, 602 nets (sign-off: 648 nets routed again)
   * - Delivered GDS files below Metal1
     - differ (Activ, GatPoly, Cont, pSD)
     - equal, all 11 layers (``make base-layers``)
   * - A: setup, without fill (sign-off)
     - +0.782 ns
     - +0.621 ns
   * - A: hold, without fill (sign-off)
     - +0.033 ns
     - +0.033 ns
   * - B: setup, without fill (sign-off)
     - +0.219 ns
     - +0.265 ns
   * - B: hold, without fill (sign-off)
     - +0.030 ns
     - +0.033 ns
   * - A: setup and hold with the delivered fill, grounded
     - +0.771, +0.034 ns
     - +0.619, +0.030 ns
   * - B: setup and hold with the delivered fill, grounded
     - +0.200, +0.033 ns
     - +0.233, +0.030 ns
   * - A: power, typical corner
     - 91.42 mW
     - 91.86 mW
   * - A: standard-cell area
     - 877,565 um2
     - 896,403 um2
   * - A: placed instances
     - 52,643
     - 53,693

What limits
-----------

Revision B's worst path (run 32, +0.265 ns) runs from bank 6's
``update_factor`` register through the multiplier and the integer adder to the
sign, the rewired spares (``nor2b_2``, ``or2_2``), the select's inverters, an
``a22oi_1`` of the multiplexer, a buffer and an ``o21ai_1`` into ``A_DIN[26]``
of bank 6's SRAM. Two delay cells of revision A's own hold repair at routing
stand on that pin's net (``rebuffer6667``, ``sg13g2_dlygate4sd1_1``, 0.63 ns
with 99 fF to drive, and ``hold12405``, ``sg13g2_dlygate4sd2_1``, 0.59 ns):
they pad the hold of revision A's short paths into that pin, which share the
net with revision B's new ones. Revision A's worst path is
its own, from an SRAM's read data (+0.620 ns).

Run 30's worst path of B (+0.067 ns) had carried a 0.65 ns delay cell that the
trial's setup repair had added on a net of the cone to keep hold where it
buffered (``hold14472``); a probe that listed the cells that each repair adds
found 18 such cells in the trial's first round, and none from its hold repair,
which holds the cone. Attempt 11 takes them out again, and the trial's worst
slack of B rose from +0.232 to +0.411 ns.

Next, if more margin is wanted: let revision A's hold repair at routing pad the
SRAM data pins on the private branches of the short paths (the multiplexer's
other inputs) rather than on the pin's net, which would take part of those 1.2 ns
off these paths; and let the trial time the final layout once more (a second
trial on 11_ready) to win back what revision A's legalization and routing of
the plan take.

Picture
-------

.. image:: layout_b.png

Revision B's change over revision A's layout (``make eco-b-picture``, run 32,
1,800 pixels wide): the nets whose pins the ECO changed in yellow, the rewired
cells in the first highlight colour; other signal wires are not drawn. Each
lane's change sits beside its final adder, next to its SRAM, and the ID
register's beside the register file.

Checks seen to fail
-------------------

* ``make eco-b-count-bad``: the metal-only count on a copy of B's DEF with one
  spare tie shifted by a site fails.
* ``make base-layers-bad``: the comparison on a copy of B's GDS with a 1 um
  Activ box added outside the core fails on Activ (a box at the die's centre
  first fell inside existing Activ, where the masks are equal, and passed).
* ``make frozen-gds-probe``: is a probe, not a check: sign-off's frozen check with
  ``base_layers`` passed (9 of 9 items) on revision B's database with the GDS
  that carries the added Activ box (run 28, on the layouts of commit 657c3a8).
  So ``base_layers`` compares the databases (the same cells in the same places)
  and reads no GDS, and ``make base-layers`` compares the GDS files.

Sign-off excerpts (runs 32 and 33)
----------------------------------

Sign-off's lines are run 32's; the grounded-fill bound, the GDS comparison and
the ECO counts are from the release run, run 33, on the same layouts.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 164 s
   PASS  slack        42 of 42 items passed, 169 s
   PASS  power        4 of 4 items passed, 447 s
   PASS  ir           2 of 2 items passed, 532 s
   PASS  lvs          10 of 10 items passed, 717 s
   PASS  drc          3 of 3 items passed, 2155 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS almada_tsdf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  electrical   19 of 19 items passed, 114 s
   PASS  slack        42 of 42 items passed, 119 s
   PASS  frozen       9 of 9 items passed, 260 s
   PASS  power        4 of 4 items passed, 327 s
   PASS  ir           2 of 2 items passed, 509 s
   PASS  lvs          10 of 10 items passed, 779 s
   PASS  drc          3 of 3 items passed, 2234 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS almada_tsdf_b: 31 passed; not applicable: rebuilt, levels, record
   B figures: cells_added=0, cells_removed=0, cells_resized=0, cells_moved=0, nets_rerouted=648, eco_instances=0, setup_slack_ns=0.265124, hold_slack_ns=0.032604
   fill_timing: A func  setup slow +0.619, hold slow +0.202, setup fast +2.999, hold fast +0.030 ns
   fill_timing: A shift setup slow +21.572, hold slow +0.202, setup fast +26.621, hold fast +0.030 ns
   fill_timing: A PASS, no negative slack in either mode at either corner with the fill
   fill_timing: B func  setup slow +0.233, hold slow +0.200, setup fast +2.999, hold fast +0.030 ns
   fill_timing: B shift setup slow +21.577, hold slow +0.200, setup fast +26.623, hold fast +0.030 ns
   fill_timing: B PASS, no negative slack in either mode at either corner with the fill
   base_layers: Activ 1/0                equal: the same shapes in the same cells, placed alike (1.9 s)
   base_layers: PASS, the 11 layers below Metal1 are equal (11 of them by hierarchy)
   count_changes: metal-only, no instance or fill cell added, removed, moved or sized
   count_changes: metal-only, no instance or fill cell added, removed, moved or sized
   count_changes: FAIL, not metal-only: 1 instances or fill cells added, removed, moved or sized
   eco-b-count-bad: the count failed on the moved cell, as it must
