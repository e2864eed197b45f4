Fill and density
================

The block fills its own area. A chip's filler normally keeps out of a hard
macro, so an unfilled block would leave its windows under the kit's density
minimums at the chip. ``make gds`` and ``make eco-b-gds`` now merge the routed
layout into ``almada_tsdf_unfilled.gds`` and add the fill with ``flow/fill.py``
into the delivered ``almada_tsdf.gds`` (``almada_tsdf_b.gds``). The fill shapes
lie flat in the top cell on the kit's filler datatype:

* Activ outside every cell outline, at the AFil rules' sizes and distances;
* Metal1 to Metal5 in boxes of 1 to 5 um, 0.42 um from every drawn shape of the
  same layer and from each other (MnFil rules);
* TopMetal1 in boxes of 5 to 10 um, 3 um from the straps (TM1Fil rules);
* nothing over the SRAMs, and nothing on GatPoly, whose global minimum the cells
  meet alone, or on TopMetal2, which is the chip's.

Each layer keeps its largest keep-out distance (Activ 1.5 um, metal 1.0 um,
TopMetal1 4.9 um) from the block's edge and from the SRAM outlines (commit
33c894c). The kit's SRAM layout leaves out its edge, corner and tap cells, so
fill at the same-layer spacing alone could come too close to shapes that the
chip's SRAM carries. Runs 21 and 22 were made with the fill before that change,
which kept 0.42 um there, and the release run with the fill after it.

Filling one revision takes about two minutes and 0.8 GB.

Density
-------

``make density`` (``scripts/density.py``) measures each layer over the block and
in the kit's windows of 800 um at a step of 400 um (24 windows). Revision A,
layout of commit 0048cd2 with the fill of commit 33c894c (revision B is within
0.15 point on every layer, its tightest figure the Metal5 window minimum of
27.5%):

.. list-table::
   :header-rows: 1

   * - Layer
     - Global, unfilled (%)
     - Global, filled (%)
     - Windows, filled (%)
     - Global limit (%)
     - Window limit (%)
   * - Activ
     - 30.93
     - 37.31
     - 34.86 to 39.05
     - 35 to 55
     - 25 to 65
   * - GatPoly
     - 22.86
     - 22.86
     - 19.43 to 26.78
     - at least 15
     -
   * - Metal1
     - 25.83
     - 48.92
     - 44.92 to 51.95
     - 35 to 60
     - 25 to 75
   * - Metal2
     - 16.50
     - 48.13
     - 35.97 to 55.22
     - 35 to 60
     - 25 to 75
   * - Metal3
     - 18.99
     - 49.00
     - 36.33 to 55.81
     - 35 to 60
     - 25 to 75
   * - Metal4
     - 20.20
     - 53.68
     - 39.88 to 60.86
     - 35 to 60
     - 25 to 75
   * - Metal5
     - 9.07
     - 42.14
     - 27.81 to 55.16
     - 35 to 60
     - 25 to 75
   * - TopMetal1
     - 7.60
     - 31.77
     - 19.21 to 43.94
     - 25 to 70
     -

Activ has the least margin, 2.3 points over its global minimum, because its fill
can go only on the 9% of the block where no cell stands. Unfilled, seven of the
eight layers miss a limit, and ``make density-bad`` shows
the check failing there.

DRC with the density rules
--------------------------

The kit's deck with its extra and density rules ran on the filled GDS in
configurations of their own (``signoff/almada_tsdf_deck.toml`` and
``signoff/almada_tsdf_b_deck.toml``, ``--only drc``).

The first trial, on revision A before the slew repair, found filler spacing
faults where boxes of two sizes met (``M2Fil.b`` 88 places, ``M3Fil.b`` 49,
``M5Fil.b`` 18, ``M4Fil.b`` 16, ``M1Fil.b`` 1), besides ``TM2.c``. After the fill script was
corrected, the second trial, in 1,633 s, left only::

    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

TopMetal2 is the chip's layer, so the block draws none and cannot meet its global
minimum. The density rules are therefore left out of the main sign-off
configurations, and ``signoff/pending`` lists ``TM2.c`` for the deck
configurations. The chip meets it with its own TopMetal2. A third trial with
the keep-out of commit 33c894c, on the same layout, found ``TM2.c`` alone
(1,853 s). The deck runs on the final layouts are in :doc:`drc_deck`.

Fill in timing
--------------

Sign-off extracts the routed database, which holds no fill, so the signed-off
timing is that of the unfilled block. ``make fill-timing`` and
``make eco-b-fill-timing`` bound what the fill adds: they extract each layout
again with its metal fill added as grounded shapes (``EXTRACT_FILL`` in
``flow/extract.tcl``) and time it at the slow and fast corners. Floating fill
couples less than grounded fill, so the figures are a lower bound on slack.

With the fill, the total net capacitance of revision A rises by 14% (median net
+10%, 90th percentile +27%). The table is for the fill of runs 21 and 22. With
the fill of commit 33c894c the bound is +0.323 ns setup and +0.010 ns hold for
revision A, and -0.031 ns setup and +0.028 ns hold for revision B.

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup, slow, without fill (ns)
     - Setup, slow, fill grounded (ns)
     - Hold, fast, without fill (ns)
     - Hold, fast, fill grounded (ns)
   * - A
     - +0.788
     - +0.323
     - +0.021
     - +0.009
   * - B
     - +0.223
     - -0.030
     - +0.034
     - +0.028

Revision A keeps positive slack with the fill at its worst. Revision B misses
setup by 0.030 ns at the bound, on its stage B paths. This is open: the fill's
effect on revision B is not closed. The next step is to keep the metal fill
farther from signal wires (by the kit's extraction rules a neighbour at 2.1 um
adds about 4% to a Metal2 wire's fringe, against about 100% at 0.42 um), and to
give the ECO's repair the fill's parasitics.
