Strict antenna check
====================

The router's antenna check reads the antenna figures of the cell and SRAM
abstracts, and sign-off's antenna check reads the same database. The kit's own
antenna deck reads the GDS, but takes a net as protected as soon as any
diffusion is joined to it, even where only a higher metal joins that diffusion,
so a gate whose lower metals collect the charge before the diode is reached can
pass it. ``scripts/antenna_strict.sh`` therefore writes a copy of the kit's deck
at run time, into the build folder only, in which a net counts as protected only
through a diode of more than 0.16 um2 joined on the layer being judged, and runs
it on a GDS. It fails on any marker, on a deck that stops, on a missing report,
and on a report that lacks one of the deck's 31 rules or the top cell.

``make antenna-strict`` runs it on both delivered GDS files and
``make antenna-strict-bad`` on an inverter of the kit whose input carries a
400 um Metal1 strip and no diode (``scripts/antenna_bad_gds.py``), where it must
fail. Both are steps of ``make signoff`` from release 1.2 on.

Run 29: release 1.2's GDS files of commit 7231bc3
-------------------------------------------------

Both GDS files had the checksums that ``runs/manifest_1.2.tsv`` of that commit
lists.

.. code-block:: text

   antenna_strict: deck ran in 816 s on build/flow/almada_tsdf.gds
   antenna_strict: PASS, 0 markers over 31 rules in almada_tsdf
   antenna_strict: deck ran in 740 s on build/flow_eco_b/almada_tsdf_b.gds
   antenna_strict: PASS, 0 markers over 31 rules in almada_tsdf
   antenna_strict: Ant.b_Metal1: 2 markers
   ...
   antenna_strict: FAIL, 14 markers over 31 rules in antenna_bad
   antenna-strict-bad: the check failed on the long strip, as it must

The first run of the bad case stopped inside the deck on a wrong edit, and the
check failed there too ("the deck stopped"). No marker was found on either
revision, so no gate of the block, the SRAMs' pins included, relies on a diode
that only a higher metal joins. The SRAM abstracts carry their own antenna
figures, which the router's repair read.
