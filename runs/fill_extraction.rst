Does sign-off extract fill?
===========================

Sign-off's routing check traces the fill that a routed database holds, so the
question was whether its parasitic extraction counts those shapes too. The probe
is ``scripts/fill_extraction_probe.sh`` (run 24a). It was run on revision A's
routed layout of release 1.1 and the metal fill of its delivered GDS.

1. The script lists the GDS's metal fill, 860,354 boxes on Metal1 to Metal5 and
   TopMetal1 (``scripts/fill_rects.py``).
2. ``flow/extract.tcl`` reads the routed DEF, adds every box as the database's
   own fill (``EXTRACT_FILL_KIND = fill``, ``odb::dbFill_create``) and writes the
   DEF again. That DEF has a ``FILLS 860354`` section.
3. Two copies of ``signoff/almada_tsdf.toml`` differ only in the DEF they name,
   and ``signoff run ... --only parasitics`` runs on each. Sign-off's own layout
   database of the filled copy holds all the fill: its ``layout/final.def``
   has ``FILLS 860354``.
4. Each corner's SPEF is compared with and without the fill, leaving out the
   ``*DATE`` line.

Result
------

.. code-block:: text

   probe: 860354 fill boxes, FILLS 860354 ;
   PASS  parasitics   3 of 3 items passed, 63 s
   PASS  parasitics   3 of 3 items passed, 61 s
   probe: fill in sign-off's database: FILLS 860354 ;
   probe: fast_1p32V_m40C.spef equal with and without the fill, but for *DATE
   probe: slow_1p08V_125C.spef equal with and without the fill, but for *DATE
   probe: typ_1p20V_25C.spef equal with and without the fill, but for *DATE
   probe: total net capacitance at the slow corner: sign-off without fill 552.76 pF,
          with the fill in its database 552.76 pF, fill extracted as ground 599.16 pF (+8.4%)

The probe was repeated in run 25, on the same layout rebuilt from committed
files in a new checkout (its GDS has the manifest's checksum), with the same
sign-off version (1.6d). Every line above came out the same, the run times of
the two parasitics checks aside (88 and 86 s).

Sign-off's extraction does not count fill. With every fill shape in its database,
each of its three SPEF files equals the one without fill byte for byte, apart from
the date, so every net has the same capacitance. The same
fill added as grounded shapes to the same extractor raises the total by 8.4%. It
raised it by 14.3% with release 1.0's fill on release 1.0's layout, where the
same probe was made by hand first and gave the same equality. A net that fill
surrounds (``net12533``) went from 5.80 to 12.34 fF there.

So sign-off's setup and hold are those of the block without fill, whether or not
the database holds the fill. Since the check fails in that way,
``signoff/pending`` lists it as a tool fault for both revisions, under the
project's own keys ``fill_timing:almada_tsdf`` and ``fill_timing:almada_tsdf_b``.
The smallest check of the project's own stands in: ``make fill-timing`` and
``make eco-b-fill-timing``, which are steps of ``make signoff``. They extract the
routed layout with the delivered GDS's metal fill added as grounded shapes. That
bounds floating fill, which couples less. They then time each mode at the slow
and fast corners with sign-off's timer, in a session of their own, and fail on
any negative slack or missing figure. With the extraction alone (no fill), the
same sessions give sign-off's slack to the picosecond: +0.7815 ns setup and
+0.0328 ns hold for revision A in run 24.

The fill therefore stays in the GDS only, and the routed database that sign-off
reads holds none. Putting it into the database as well would add nothing to the
timing. Sign-off's drc check then compares the GDS with a database that lacks the
fill. That check passed in run 24, since its ``gds/wires`` item looks for the
database's shapes in the GDS and not the reverse.

Run 28: tried again on release 1.2's revision A
-----------------------------------------------

``scripts/fill_extraction_probe.sh`` ran again with sign-off 1.6d on revision A's
final layout of release 1.2 (``build/flow/11_ready.def``, commit 657c3a8), with
the 855,646 metal fill boxes of its delivered GDS written into the DEF as fill.
Sign-off's database held them (``FILLS 855646``), and each corner's SPEF equalled
the one without fill but for its ``*DATE`` line: 563.25 pF of net capacitance at
the slow corner either way, against 610.02 pF (+8.3%) with the fill extracted as
grounded shapes by the flow's extraction. The tool fault stands, and so do the
two ``tool:`` rows of ``signoff/pending``.

Run 29: tried again on release 1.2's delivered layout
-----------------------------------------------------

``scripts/fill_extraction_probe.sh`` ran a third time, with sign-off 1.6d, on
revision A's final layout of commit 7231bc3 (``build/flow/11_ready.def``), whose
GDS has the checksum that ``runs/manifest_1.2.tsv`` lists. Its 858,264 metal
fill boxes were written into the DEF as fill.

.. code-block:: text

   probe: 858264 fill boxes, FILLS 858264 ;
   PASS  parasitics   3 of 3 items passed, 81 s
   PASS  parasitics   3 of 3 items passed, 82 s
   probe: fill in sign-off's database: FILLS 858264 ;
   probe: fast_1p32V_m40C.spef equal with and without the fill, but for *DATE
   probe: slow_1p08V_125C.spef equal with and without the fill, but for *DATE
   probe: typ_1p20V_25C.spef equal with and without the fill, but for *DATE
   probe: total net capacitance at the slow corner: sign-off without fill 562.29 pF,
          with the fill in its database 562.29 pF, fill extracted as ground 609.64 pF (+8.4%)

The result is unchanged, so the two ``tool:`` rows of ``signoff/pending`` stay,
and the grounded-fill bound of ``make signoff`` still stands in.
