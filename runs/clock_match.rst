Clock match at the register file
================================

``clk_reg`` reaches only the 114 flops of the register file, so its own tree is
short and would arrive about 2 ns before the ``clk_core`` tree. The flow pads the
``clk_reg`` root with delay cells and buffers until both clocks arrive together
at the 177 core registers that exchange data with the register file.

At ten banks, the first pad matched the clocks in the flow's own extraction, but
sign-off's extraction read the long core tree slower, and ``clk_reg`` came out
0.105 to 0.119 ns early (run 5). The pad now aims ``clk_reg`` 0.05 ns late in the
flow's view. That figure is a measured calibration between the two extractions
and must be measured again if the floorplan changes.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_reg`` minus ``clk_core``, sign-off parasitics
     - Same, flow extraction
   * - slow
     - +0.008 ns
     - +0.081 ns
   * - typical
     - -0.023 ns
     - +0.022 ns
   * - fast
     - -0.022 ns
     - +0.003 ns

Run 6, on the first RTL release at ten banks, then passed ``signoff`` timing and
layout except two items: fanout of the six ``round_select`` nets (11 to 18 loads,
because the flow forbade repair to touch them) and the scan pins' 4 ns budget
against the 10 ns of shift mode. Both were fixed in the flow and constraints.

.. list-table::
   :header-rows: 1

   * - Figure (run 6, sign-off)
     - Value
   * - Setup, hold
     - +0.812 ns, +0.037 ns
   * - Clock skew, port skew, clock slew
     - 0.209 ns, 0.129 ns (limit 0.5), 94 ps (limit 150)
   * - Placed cells, cell area
     - 58,939, 949,250 um2
   * - Die, utilization
     - 4.53 mm2, 57%
   * - Wire length, vias
     - 3.71 m, 455,000
   * - Power, IR drop
     - 17.35 mW, 0.05%

Hold is thin at the fast corner: the flow repairs to 0.1 ns, and the extraction
difference takes about 0.06 ns of it.

Release 1.2: trim on the extracted wires (runs 29 and 30)
---------------------------------------------------------

The tree stage matches the clocks on placement estimates. With the general
spares and the cells that revision A takes for revision B, the extracted core
tree came out slower than the estimates said, and ``make clock-report`` in the
release run of commit 2c85b4d (run 29) failed at the typical corner by 1 ps.
The same figures were read from the flow's own extraction of ``9_route``, so the
miss comes from the tree stage, not from the later stages:

.. code-block:: text

   cts: 6 pad cells on the register clock, which now arrives -0.023 ns (slow) and 0.026 ns (fast) early
   clock_report: register file at slow     clk_reg 1.634 ns, clk_core at its 177 neighbours 1.730 ns, difference -0.096 ns, limit 0.100 ns: PASS
   clock_report: register file at typ      clk_reg 1.033 ns, clk_core at its 177 neighbours 1.133 ns, difference -0.101 ns, limit 0.100 ns: FAIL
   clock_report: register file at fast     clk_reg 0.703 ns, clk_core at its 177 neighbours 0.790 ns, difference -0.087 ns, limit 0.100 ns: PASS

Placement estimates in the flow's sessions price the core neighbours' clock at
1.555 ns (slow), global-route estimates at 1.586 ns and extraction at 1.731 ns;
for ``clk_reg`` the three give 1.581, 1.586 and 1.635 ns. The estimates
therefore under-price the long core tree by 0.15 to 0.18 ns and the short
register tree by about 0.05 ns, and no estimate available before routing
predicts the extracted offset.

The route stage now measures the offsets again on its own extraction after
detailed routing. If either corner is off by more than the tree stage's
tolerance (0.05 ns), it chooses more pad cells from the same kinds, with each
kind's delay measured on placement estimates (the pads stand side by side at the
port, so their own wires are short), inserts them between the port and the
earlier pads, and routes them in. On the release 1.2 layout it added one
``sg13g2_buf_4``:

.. code-block:: text

   route: on the extracted wires the register clock arrives 0.096 ns (slow) and 0.087 ns (fast) before the core clock
   route: 1 trim cells {sg13g2_buf_4} on the register clock, foreseen to leave -0.040 ns (slow) and 0.030 ns (fast)
   route: after the trim the register clock arrives -0.045 ns (slow) and 0.029 ns (fast) before the core clock
   clock_report: register file at slow     clk_reg 1.776 ns, clk_core at its 177 neighbours 1.729 ns, difference +0.047 ns, limit 0.100 ns: PASS
   clock_report: register file at typ      clk_reg 1.121 ns, clk_core at its 177 neighbours 1.133 ns, difference -0.012 ns, limit 0.100 ns: PASS
   clock_report: register file at fast     clk_reg 0.762 ns, clk_core at its 177 neighbours 0.790 ns, difference -0.028 ns, limit 0.100 ns: PASS

The trim can only add delay; a register clock that came out late would still be
reported by the clock report, which stays the judge.
