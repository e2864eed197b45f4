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

Filling one revision takes about two minutes and 0.8 GB.

Density
-------

``make density`` (``scripts/density.py``) measures each layer over the block and
in the kit's windows of 800 um at a step of 400 um (24 windows). Revision A,
layout of commit 0048cd2 (revision B is within 0.1 point on every layer):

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
     - 37.53
     - 34.94 to 39.35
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
     - 49.39
     - 45.37 to 52.07
     - 35 to 60
     - 25 to 75
   * - Metal2
     - 16.50
     - 48.37
     - 35.99 to 55.62
     - 35 to 60
     - 25 to 75
   * - Metal3
     - 18.99
     - 49.27
     - 36.38 to 56.23
     - 35 to 60
     - 25 to 75
   * - Metal4
     - 20.20
     - 53.93
     - 39.94 to 61.24
     - 35 to 60
     - 25 to 75
   * - Metal5
     - 9.07
     - 42.36
     - 28.10 to 55.24
     - 35 to 60
     - 25 to 75
   * - TopMetal1
     - 7.60
     - 32.26
     - 19.92 to 44.04
     - 25 to 70
     -

Unfilled, seven of the eight layers miss a limit, and ``make density-bad`` shows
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
configurations. The chip meets it with its own TopMetal2. The results of the
deck runs on the final layouts are in :doc:`drc_deck`.

Fill in timing
--------------

Sign-off extracts the routed database, which holds no fill, so the signed-off
timing is that of the unfilled block. ``make fill-timing`` and
``make eco-b-fill-timing`` bound what the fill adds: they extract each layout
again with its metal fill added as grounded shapes (``EXTRACT_FILL`` in
``flow/extract.tcl``) and time it at the slow and fast corners. Floating fill
couples less than grounded fill, so the figures are a lower bound on slack.

With the fill, the total net capacitance of revision A rises by 14% (median net
+10%, 90th percentile +27%).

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
