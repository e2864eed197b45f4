Revision B ECO
==============

Revision B rounds each lane's folded distance to nearest, ties away from zero,
and reports 0x0B in the ID register's revision field. Runs 11 and 12 apply it with
``make eco-b`` to a copy of the routed layout of run 9, rebuilt from the committed
files in ``build/flow_rb``, and write the result to ``build/flow_eco_b``. The ECO
rewires 213 spare cells and moves no cell of its own. Each lane takes 13 XORs,
four AND4s and an AND3 for the all-ones test of the fraction, a NOR2B and an OR2
for the new ``round_select``, and a high tie for the bias. The register file
takes a NOR4, an AND3 and an OR2 in front of the existing read-data flop of ID
bit 8, so no flop is added and no clock leaf or scan chain changes. The
equivalence checker proved the ECO netlist equal to the patched RTL
(``make eco-b-equiv``, EQUIVALENT in 18 s), and the lane unit test passes on the
patched RTL (``make eco-b-test``).

First attempt
-------------

Run 11 repaired the new paths to the flow's usual setup margin of 0.05 ns. The
flow then read +0.026 ns through the new selects, but sign-off's timing of the
same layout missed (``signoff run signoff/almada_tsdf_b.toml --only
slack,electrical,routing,antenna,frozen``, first run into
``build/signoff_b_layout``):

.. code-block:: text

   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.13497 ns (at least 0),
           bank[6].u_lane.update_factor[5]$_DFF_PP0_/Q to bank[6].u_lane.memory.memory/A_DIN[25];
           33 of 14694 endpoints miss, by 1.42 ns in all

Every failing end is a stage B path through a new select into the SRAM data pins
or the forwarding register. The flow's timer with sign-off's slow-corner
parasitics read in gave -0.131 ns on the same layout, so the difference lies in
the extraction. Sign-off's extraction reads these paths up to 0.19 ns slower than
the flow's, lane by lane.

An earlier run of the same script had also left a capacitance of 0.33 pF against
a limit of 0.30 on ``bank[6].u_lane.stored_word[43]``, whose net the router had
detoured. Revision A met that limit.

Fixes
-----

The ECO now aims the new selects at +0.25 ns in the flow's extraction. With the
repair's full set of moves that aim added 480 buffers and moved 379 cells, over
the budget of 400. The repair now only sizes cells up, a few at a time, and
takes 186 cells in its first round.

Sizing up cells that short paths into the SRAM data pins share took the flow's
worst hold from +0.074 to +0.039 ns. The script now pads, in a later round, only
the ends that fall below the frozen layout's own worst hold, which took one
buffer.

After each route the script lists the slew, capacitance and fanout violators
outside the SRAM read-data pins, whose Liberty limit no buffer meets, and
repairs them in the next round with those nets held. Run 12 had none, so that
repair did not run.

.. code-block:: text

   eco_b: round 1, worst stage B slack through the new selects -0.809
   eco_b: round 2, worst stage B slack through the new selects 0.238
   eco_b: round 2, worst hold slack 0.039
   eco_b: round 3, worst stage B slack through the new selects 0.251
   eco_b: round 3, worst hold slack 0.075
   count_changes: 101 instances added or moved, within the budget of 400

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  frozen       9 of 9 items passed
   PASS  routing      6 of 6 items passed
   figures: wire_length_um=3.353e+06 period_ns=8.333 setup_slack_ns=0.064336 hold_slack_ns=0.022215

Results
-------

Run 12's sign-off figures come from the second run into ``build/signoff_b_layout``
and from ``build/signoff_b_place``. Revision A's come from ``--only
slack,electrical`` and ``--only placement`` runs of ``signoff/almada_tsdf.toml``
(``build/signoff_rb_a_slack``, ``build/signoff_rb_a_place``) on
``build/flow/9_route.def``, which is byte for byte the same as
``build/flow_rb/9_route.def``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Run 11
     - Run 12
   * - Setup, slow corner, sign-off
     - +0.666 ns
     - -0.135 ns
     - +0.064 ns
   * - Hold, fast corner, sign-off
     - +0.023 ns
     - +0.014 ns
     - +0.022 ns
   * - Worst stage B path through the new selects, flow
     -
     - +0.026 ns
     - +0.251 ns
   * - Instances added and moved (the project's count)
     -
     - 7 and 33
     - 3 and 98
   * - Cells added and moved (``frozen`` figures)
     -
     - 17 and 32
     - 13 and 97
   * - Cell area, sign-off
     - 875,620 um2
     -
     - 876,219 um2
   * - Router violations, antenna violations
     - 0, 0 (flow)
     - 0, 0
     - 0, 0

The two counts differ in method (sign-off's also reports 82 cells removed where
the DEF loses none), and both stay under 400. ``make eco-b-count-bad`` shows the
project's count failing on a budget of 10, and the ``eco_instances`` goal of
the revision B configuration read 110 in ``--only frozen,goals``
(``build/signoff_b_goals``).

Testbench
---------

The define ``REVISION_B`` sets the revision that the bench expects in the ID
register and switches its scoreboard to rounding with saturation. The revision B
configuration writes it into the bench's defines. Revision A's bench still
passes 13 of 13 (``build/signoff_rb_a``) and revision B's passes 13 of 13
(``build/signoff_b_quick``). Told to expect revision B, the bench failed every
run on lanes that truncate behind an ID of 0x0B, first at page-out beat 32 of the
workload (read 9215 where 9216 was due), and on the unpatched RTL with the ID
field 0x0a (``--only design,bench`` into ``build/signoff_b_bad_truncate`` and
``build/signoff_b_bad_unpatched``). The ``truncating_lanes`` fault of the configuration
is caught the same way (``--only faults`` into ``build/signoff_b_faults``).

Not checked
-----------

Only lock, design, bench, frozen, slack, electrical, routing, antenna,
placement, faults and the ECO goal were run on revision B. DRC, LVS, power, IR
drop, gate-level simulation, coverage, mutants, sign-off's equivalence and RTL
checks, crossings, clocks and constraints were not, nor the scan shift and
four-state runs on the ECO netlist, nor revision B's hand-off views. The setup
margin of +0.064 ns rests on an extraction gap measured on this layout alone,
and the ``except`` list under ``[frozen]`` names run 12's moved cells, so it must
be written again whenever the ECO's result changes.
