Fill and timing, release 1.1
============================

Release 1.0 shipped a GDS with metal fill 0.42 um from every wire, while sign-off
timed the block without fill. With that fill extracted as grounded shapes,
revision B missed setup by 0.028 ns. Sign-off's extraction leaves fill out (run
record *Does sign-off extract fill?*), so release 1.1 draws the fill for timing
and bounds it in ``make signoff``.

Design of the fill
------------------

``flow/fill.py`` keeps a distance from the block's own wires on each metal layer.
By the kit's extraction rules, a neighbour at 0.42 um doubles a wire's fringe
capacitance, one at 1.05 um adds 28% (Metal2) to 39% (Metal5), and one at 2.1 um
adds 4 to 6%. Fill above or below a wire counts as much as a near neighbour: the
rules give Metal2 44% more capacitance over Metal1 than over the substrate, and
nothing for diagonal neighbours.

* **Each layer's keep-out** is the largest distance of the rules' table that
  leaves every 800 um window 1.5 points over the kit's minimum of 25%. Metal2 and
  Metal5 carry the least wiring beside the SRAMs and keep 0.735 and 0.525 um,
  Metal3 0.84 um, Metal4 1.05 um. Metal1, whose global minimum of 35% binds,
  keeps 1.08 um.
* **Guarded nets** (``flow/fill_guard.tcl``, from the routed database with the
  flow's extraction, which is sign-off's): every net on a path within 0.75 ns of
  the worst setup slack (slow corner) or 0.05 ns of the worst hold slack (fast
  corner), in each mode (hold only in scan shift, whose setup slack is over
  20 ns). Clock nets are left out, except each path's own branch below the point
  it shares with the other edge's: the launch branch for setup and the capture
  branch for hold. The fill keeps 2.1 um from guarded wires on their layer, and
  stays out of their shadow, 0.42 um either side, on every other metal layer.
* **Revision B** gets its fill after its ECO, around its own wires and guarded
  nets. The ECO runs twice from the frozen layout. The second pass, the one
  delivered, extracts every state of the layout with the first pass's fill as
  grounded shapes, less any box that its own wires come within 0.42 um of
  (``flow/fill_clear.py``). Its aims and repairs therefore count the fill: its
  setup aim was +0.660 ns, revision A's worst slack with that fill, against
  +0.781 ns in the first pass.

The guard margin of 0.75 ns comes from the trials below. With 0.5 ns, a path at
+1.302 ns without fill, whose nets of 0.1 pF are driven by a ``nor2b_1`` and a
``nand2_1``, fell to +0.666 ns, the largest loss of an unguarded path that the
trials showed. The margin is set above it; the bound in ``make signoff`` checks the
outcome, whatever a path's loss.

Trials on revision A (layout of run 24, timing with fill as grounded shapes; the
first three on the layout of release 1.0, whose unfilled slack was +0.788 and
+0.021 ns):

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Tightest window (%)
   * - 1: keep-outs 1.08/0.84/1.05/1.05/0.84, setup guard 0.5 ns (release 1.0 layout)
     - +0.746
     - +0.007
     - Metal5 25.76
   * - 2: Metal3 0.84, Metal5 0.63
     - +0.746
     - +0.007
     - Metal5 26.51
   * - 3: and the capture branch of hold paths guarded
     - +0.780
     - +0.021
     - Metal5 26.51
   * - 4: run 24 layout, and the launch branch of setup paths guarded
     - +0.668
     - +0.033
     - Metal5 26.37
   * - 5: setup guard 0.75 ns
     - +0.771
     - +0.034
     - Metal5 25.81
   * - Delivered: Metal2 0.735, Metal5 0.525
     - +0.771
     - +0.034
     - Metal5 26.39

Before and after
----------------

Worst slack of each revision, in ns, from sign-off's timer in a session for each
mode and corner (``scripts/fill_timing.tcl``). "Without fill" uses sign-off's own
SPEF (run 24 for revision A, run 25 for revision B) and equals sign-off's figures. The two filled columns extract the
same routed layout with the fill as grounded shapes (``flow/extract.tcl``). "1.0
fill" is that release's fill drawn on the release 1.1 layouts
(``flow/fill.py --metal-keepout 0.42``, no guards). "1.1 fill" is the delivered
GDS's fill (``make fill-timing``, ``make eco-b-fill-timing``).

.. list-table::
   :header-rows: 1

   * - Revision, figure
     - Without fill
     - 1.0 fill
     - 1.1 fill
   * - A, setup, ``func``, slow
     - +0.782
     - +0.405
     - +0.771
   * - A, hold, ``func``, fast
     - +0.033
     - +0.037
     - +0.034
   * - A, setup, ``shift``, slow
     - +21.933
     - +21.317
     - +21.546
   * - A, hold, ``shift``, fast
     - +0.033
     - +0.037
     - +0.034
   * - A, total net capacitance, slow
     - 552.8 pF
     - 631.0 pF (+14.1%)
     - 599.2 pF (+8.4%)
   * - B, setup, ``func``, slow
     - +0.219
     - +0.093
     - +0.200
   * - B, hold, ``func``, fast
     - +0.030
     - +0.035
     - +0.033
   * - B, setup, ``shift``, slow
     - +21.928
     - +21.316
     - +21.512
   * - B, hold, ``shift``, fast
     - +0.030
     - +0.035
     - +0.033
   * - B, total net capacitance, slow
     - 558.5 pF
     - 636.8 pF (+14.0%)
     - 607.1 pF (+8.7%)

On release 1.0's own layouts, the 1.0 fill left revision A at +0.323 ns and
revision B at -0.028 ns (``tests/cases/fill_timing_b_1.0``, which
``make fill-timing-bad`` shows the check failing on). The second ECO pass alone,
which repairs against fill, takes revision B to +0.093 ns under the same 1.0 fill.

Density of the delivered fill (``make density``, ``make eco-b-density``), global
and window minimum in %:

.. list-table::
   :header-rows: 1

   * - Layer
     - A global
     - A windows from
     - B global
     - B windows from
     - Limits
   * - Activ
     - 37.31
     - 34.86
     - 37.32
     - 34.87
     - 35 to 55, windows 25 to 65
   * - GatPoly (no fill)
     - 22.86
     - 19.43
     - 22.86
     - 19.43
     - at least 15
   * - Metal1
     - 36.98
     - 34.11
     - 37.05
     - 34.32
     - 35 to 60, windows 25 to 75
   * - Metal2
     - 43.89
     - 29.25
     - 44.14
     - 29.98
     - 35 to 60, windows 25 to 75
   * - Metal3
     - 44.95
     - 27.93
     - 45.07
     - 28.40
     - 35 to 60, windows 25 to 75
   * - Metal4
     - 47.12
     - 29.16
     - 47.18
     - 29.70
     - 35 to 60, windows 25 to 75
   * - Metal5
     - 39.76
     - 26.39
     - 40.23
     - 26.41
     - 35 to 60, windows 25 to 75
   * - TopMetal1
     - 27.04
     - 15.49
     - 28.26
     - 16.02
     - 25 to 70

Every window maximum is within its limit, too (the largest is Metal4's 56.2% against 75%).

The whole deck
--------------

The kit's main, extra and density rules (862 rules) ran on the delivered GDS of
each revision (``signoff/almada_tsdf_deck.toml`` and
``signoff/almada_tsdf_b_deck.toml``, ``--only drc``): revision A's in run 24
(1832 s), revision B's in run 25, whose GDS has the manifest's checksum
(``2c302436...``). Revision B's sign-off line and ``scripts/deck_verdict.py``:

.. code-block:: text

   SIGNOFF PARTIAL almada_tsdf_b_deck (not signed off): 0 passed; open: drc; not run: lock, design, ...
   deck_verdict: gds/wires pass: 0 shapes of the database are missing from the GDS
   deck_verdict: gds/cells pass: 0 cells differ between the GDS and the database
   deck_verdict: deck pass: ran 862 KLayout rules, density; markers in .../signoff_deck/b/drc
   deck_verdict: rule/TM2.c fail: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1324.56, 827.82) in almada_tsdf
   deck_verdict: PASS drc open in 1867 s, failing only rule/TM2.c, as listed

Revision A's run 24 gave the same verdict, ``drc`` open with TM2.c alone; its
lines were not kept, and the release run repeats both decks (run record
*Release 1.1*).

Only ``TM2.c`` fails, the global minimum of TopMetal2, which the chip owns; it is
listed in ``signoff/pending`` for these configurations. ``make signoff`` now runs
both as a step with its own ``--out`` (``build/signoff_deck/a`` and ``b``), and
``scripts/deck_verdict.py`` passes a run only when every item passes but the
listed TM2.c. ``make deck-verdict-bad`` shows it failing on the same report when
TM2.c is not among the allowed failures.

Limiting paths and next steps
-----------------------------

* Revision A, setup with the fill: the read path of bank 6's SRAM into
  ``bank[6].u_lane.stored_word[34]`` (+0.771 ns), where the SRAM's 6.76 ns
  clock-to-output sets the time. The fill costs it 11 ps.
* Revision B, setup: the lane stage B path from ``bank[0].u_lane.update_factor[7]``
  to ``bank[0].u_lane.forward_voxel[0]`` through the rounding select (+0.200 ns).
  The ECO's repair stops at the ``a22oi_1`` after the select, the library's only
  size, which drives about 60 fF. Splitting that net by buffering after the
  select would be the next step. The fill costs it 19 ps.
* Hold, both revisions: SRAM data inputs of bank 9 (``A_DIN`` from
  ``update_other_voxel[16]``), +0.034 and +0.033 ns. Fill on the launch side
  makes hold slightly better than without fill.
* The bound takes fill as grounded. Floating fill couples less, so true slack
  with fill lies between the two columns. A field-solver extraction of the
  floating fill would give the real figure, but the kit offers none that
  sign-off runs.
