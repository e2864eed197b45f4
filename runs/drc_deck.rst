The kit's whole DRC deck
========================

Above 10,000 cells a release leaves the kit's extra DRC rules out, so the release
runs of this block had never checked them. They add 272 rules in six decks:
wells, implants, active, poly, contacts and the device rules (179), four latch-up
decks (LU.a, LU.c, LU.c1, LU.d, LU.d1), and the metal rules (88), among them the
wide-metal spacing, slot and filler rules of Metal1 to Metal5, TopMetal1 and
TopMetal2 and the via rules V1 to V4.

A whole sign-off run without ``--release`` checks them with the main rules. The
configurations ``signoff/almada_tsdf_deck.toml`` and
``signoff/almada_tsdf_b_deck.toml`` include each revision's configuration and
turn on the extra rules and the density rules, for a drc run of their own.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Command
     - Result
     - Time
   * - 17
     - revision A, commit 2555530, unfilled
     - ``signoff run signoff/almada_tsdf_extra.toml --only drc -j 4`` (the
       extra rules alone, in the configuration that became
       ``almada_tsdf_deck.toml``)
     - PASS, 0 markers in 272 extra rules and the main rules
     - 1,641 s
   * - 20
     - revision A before the slew repair, filled, first fill
     - deck with density, ``-j 4``
     - FAIL: filler spacing (``M1Fil.b`` to ``M5Fil.b``, 172 places) and
       ``TM2.c``
     - 1,833 s
   * - 20
     - same, corrected fill (the fill of runs 21 and 22)
     - deck with density, ``-j 4``
     - FAIL: ``TM2.c`` only
     - 1,633 s
   * - 20
     - same, fill with the keep-out of commit 33c894c (the release's fill)
     - deck with density, ``-j 4``
     - FAIL: ``TM2.c`` only
     - 1,853 s
   * - 21
     - both revisions, layouts of commit 0048cd2, filled
     - whole sign-off with ``--record``, ``-j 6``, extra rules included
     - both PASS, 0 markers
     - 1,887 s / 2,195 s (drc check)
   * - 22
     - both revisions, layouts of commit 0048cd2, filled
     - ``signoff run signoff/almada_tsdf_deck.toml --only drc -j 2`` and the
       same for revision B
     - both: ``gds/wires`` and ``gds/cells`` PASS, deck PASS, ``TM2.c``
       open as listed
     - 4,755 s and 4,792 s

The deck runs of run 22 shared the machine with the two whole runs of run 21,
which is why they took longer. In run 17 the longest decks took 1,447 s (device rules) and 1,027 s (latch-up
LU.c), on one core each, beside the main rules' tiles.

``TM2.c`` is the kit's global minimum density of TopMetal2, 25%. TopMetal2 is the
chip's layer (specification, Layers), so the block draws none and the rule fails
at the block. It is listed in ``signoff/pending`` for the two deck
configurations only, and the integration notes give it to the chip. Nothing else
in the deck found a fault, so the layout and the flow were not changed for it.
