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
