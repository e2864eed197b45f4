Extraction correlation
======================

Up to commit 2555530 the flow extracted its routed layouts differently from
sign-off. On revision A's layout of that commit (run 13), the flow read the
stage B paths of revision B up to 0.19 ns faster than sign-off, and the register
clock at the register file 0.07 ns later. Two offsets made up for it: the
register clock was aimed 0.05 ns late, and the revision-B ECO repaired its new
paths to +0.25 ns. Both were measured on that one layout.

Cause
-----

``make correlation`` (``scripts/correlation.sh``) times one routed database four
ways, each corner in a session of its own, on the 100 worst endpoints of
sign-off's parasitics (setup at the slow corner, hold at the fast one). The
timer is the same in all four, so only the parasitics differ:

* ``before``: the router's extractor after the platform's ``setRC.tcl``, as the
  flow extracted up to commit 2555530;
* ``router``: the router's extractor with the technology LEF's cut resistances
  and each corner's capacitance scale;
* ``flow``: the flow's extraction now (``flow/extract.tcl``);
* ``signoff``: sign-off's own SPEF of the corner.

Three causes were found, in this order of weight.

#. Cut resistance. ``setRC.tcl`` sets the via layers to 2 ohms a cut (0.4 and
   0.22 on the top vias) for its estimates, and writes them into the database's
   cut layers, where extraction takes them. The technology LEF gives 22 ohms for
   a contact, 20 for Via1 to Via4, 4 for TopVia1 and 2.2 for TopVia2, which
   sign-off uses. On the nets of the worst setup paths the flow's resistance was
   0.14 of sign-off's (median).
#. Corner. The kit has one extraction model. Sign-off scales its capacitance by
   1.12 at the slow corner and 0.88 at the fast one (the ``C_UNIT`` of its SPEF
   files). The flow used one unscaled extraction at both.
#. Extractor. Sign-off extracts with OpenROAD's extractor. The router's own
   extractor reads the same rules file differently: 4% more total capacitance
   on the median net of the block, 11% more on the median net of the worst
   setup paths and up to 61% more on single nets, with a different split between
   ground and coupling capacitance. None of its options (``-cc_model``,
   ``-context_depth``, ``-coupling_threshold``) changed its result.

Before, the first two made the flow optimistic at the slow corner and the third
made it pessimistic, so the gap changed from path to path.

Fix
---

The flow's extraction of a routed layout is now sign-off's: ``flow/extract.tcl``
reads the routed DEF in OpenROAD, sets the LEF's cut resistances, extracts with
the kit's rules and writes one SPEF for each corner with its capacitance scale.
The route stage's report, the revision-B ECO's repair rounds, the hand-off views
and the clock report load these files. On revision A's layout of commit 2555530
its slow-corner SPEF equals sign-off's byte for byte, apart from the date line.
Estimates before routing keep ``setRC.tcl``'s values, which the platform fits to
the same extractor.

On the same database and endpoints (layout of commit 2555530, run 18):

.. list-table::
   :header-rows: 1

   * - Corner
     - Model
     - Worst slack (ns)
     - Mean error (ns)
     - Error range (ns)
     - Within 30 ps
   * - slow, setup
     - signoff
     - +0.642
     -
     -
     - 100
   * - slow, setup
     - before
     - +0.683
     - +0.047
     - -0.010 to +0.086
     - 9
   * - slow, setup
     - router
     - +0.539
     - -0.021
     - -0.124 to +0.012
     - 75
   * - slow, setup
     - flow
     - +0.642
     - 0.000
     - 0.000 to 0.000
     - 100
   * - fast, hold
     - signoff
     - +0.023
     -
     -
     - 100
   * - fast, hold
     - before
     - +0.074
     - +0.043
     - +0.017 to +0.070
     - 32
   * - fast, hold
     - router
     - +0.027
     - +0.004
     - -0.005 to +0.014
     - 100
   * - fast, hold
     - flow
     - +0.023
     - 0.000
     - 0.000 to 0.000
     - 100

Net by net, on the 529 nets of the slow corner's worst paths, the ratio of each
model's capacitance and resistance to sign-off's (median, with the range):

.. list-table::
   :header-rows: 1

   * - Model
     - Capacitance
     - Resistance
   * - before
     - 0.99 (0.87 to 1.43)
     - 0.14 (0.11 to 0.66)
   * - router
     - 1.11 (0.97 to 1.61)
     - 1.00 (0.97 to 1.07)
   * - flow
     - 1.00
     - 1.00

What remains is the timer. With sign-off's own SPEF, the router's timer reads the
worst setup path 0.024 ns slower than sign-off's (+0.642 against +0.666, one
``a22oi`` arc), and hold equal (+0.023).

The offsets
-----------

The register clock's aim is gone. The tree matches the register clock to the core
clock on estimated wires, with no aim, and the clock report judges the result on
the extracted wires. On revision A of the release (run 23) it lands +0.007 ns (slow),
-0.030 ns (typical) and -0.038 ns (fast) from the core clock at the register file,
against the limit of 0.1 ns.

The revision-B ECO now repairs its new paths to the frozen layout's own worst
setup slack (+0.657 ns in the flow's extraction), as far as its repair can reach.
It reached +0.152 ns in the flow, and sign-off read +0.152 ns on the same layout.
The limit is bank 0's stage B path from ``update_factor[1]`` to
``forward_voxel[5]``: after the spare ``or2`` of the rounding select, an
``a22oi_1``, for which the library has no stronger size, drives 63 fF with a
0.85 ns slew. Repair only sizes cells, so it cannot split that net. The ECO
changed 131 instances (9 added, 122 moved) of the 400 allowed.

Not run
-------

The comparison covers the functional mode only. The shift mode's paths have
over 22 ns of setup slack.
