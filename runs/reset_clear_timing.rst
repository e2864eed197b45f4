Reset timing through the clears, release 1.5
============================================

A reset takes effect at an edge of its own clock, when its synchronizer's second
stage falls and clears the flops behind it asynchronously. Their outputs then
change within the next cycle, on the way to the lanes' SRAMs, the ports and the
other clock's registers. The timer stops a path at a flop's clear pin unless
preset and clear arcs are enabled, and neither sign-off nor the constraints
enable them. Sign-off therefore timed only the recovery and removal checks at
the clear pins, and no run before release 1.5 timed what the clears drive.

``make reset-clear-timing`` (``scripts/reset_clear_timing.tcl`` and ``.py``)
times these paths in a session of one mode at one corner, from the routed DEF
and sign-off's parasitics, with the arcs enabled. It starts at each
synchronizer's second stage in ``func`` and at the reset pins in ``shift``,
where ``test_mode`` bypasses the synchronizers, and it judges setup and hold at
three kinds of endpoint:

* the SRAMs' ``A_MEN``, ``A_WEN``, ``A_REN`` and ``A_ADDR`` pins, so that no
  access starts at the edge after a core reset with a control still changing;
* the registers of the other clock, which sample the core's ``apply_ack``,
  ``core_ready``, ``page_busy`` and counters, or the register file's requests
  and configuration;
* the output ports but the scan chains' ends, so that no port offers a transfer
  from logic in reset.

The SRAMs' ``A_DIN`` and ``A_BM`` are reported only, because an SRAM ignores them
at an edge at which ``A_MEN`` is low. The registers and clock gates of the reset's
own clock are not timed through the clears: each is held in the same reset or
holds data that no valid flag qualifies until after the reset, which the
four-state reset run supports. ``make reset-clear-timing-bad`` shows the check
failing on a core reset made 6 ns late by a derate
(``tests/cases/reset_clear_late.sdc``) and with the arcs left off.

Run 49: release 1.4's layouts
-----------------------------

Release 1.4's layouts of the three designs, rebuilt from commit 1885708, whose flow
is release 1.4's, with
sign-off's parasitics of each revision (``signoff run --only parasitics``):

.. list-table::
   :header-rows: 1

   * - Design, revision
     - SRAM controls, setup (ns)
     - Other clock, setup (ns)
     - Ports, setup (ns)
     - Worst hold, ``func`` mode, fast corner (ns)
   * - Release 1.2 design, A / B
     - -0.897 / -0.919 (``A_ADDR[6]``)
     - +0.978 / +0.979
     - -0.073 / -0.073 (``pt1_ready``)
     - +0.399 / +0.399
   * - Derivative, A / B
     - -0.290 / -0.289 (``A_MEN``)
     - +2.723 / +2.722
     - +1.403 / +1.403
     - +0.495 / +0.495
   * - Speed grade, A / B
     - -3.042 / -3.044 (``A_MEN``)
     - -0.016 / -0.009 (``s_axi_rdata[17]``)
     - -1.161 / -1.161 (``brk_in_ready``)
     - +0.455 / +0.454

Every setup figure is ``func`` mode at the slow corner. Shift mode, at 40 ns,
passed by more than 13 ns. The worst path of the speed grade, on the flow's extraction of
the same layout (-3.041 ns), shows the cause:

.. code-block:: text

   2.022 ^ u_core_reset.second_stage$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   2.399 v u_core_reset.second_stage$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   2.628 v _50927_/X (sg13g2_mux2_1)
   ...    17 buffers, rebuffer* and load_slew*
   6.118 v rebuffer8504/X (sg13g2_buf_1)
   6.463 v u_engine.active_copy[5].copy_flag$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   ...    7 cells, 4.7 ns
  11.164 ^ bank[5].u_lane.memory.memory_lo/A_MEN (RM_IHPSG13_1P_256x48_c2_bm_bist)
          -3.041   slack (VIOLATED)

Repair had seen only the recovery checks, which leave most of a period, so it
hung the clear pins behind chains of up to 26 buffers. In release 1.2's routed
design the core reset reached its 5,051 clear pins from 1.5 to 5.6 ns after the
edge at the synchronizer. Behind the clears, the logic to the SRAM controls had
been sized only for the paths that start at a clock edge, which leave it more
time.

Fix
---

The flow's timing sessions enable the arcs too (``time_reset_clears`` in
``flow/settings.tcl``), so that repair at placement, after the tree and at
global route sees the paths that the check judges. It leaves out behind the
clears what the check leaves out: the registers and clock gates of the cleared
flop's own clock, the SRAMs' data and bit mask, and the scan chains' ends.

Run 50: trials
--------------

Each trial rebuilt the three designs from a copy of the tree and timed them with
the check on the flow's extraction of ``11_ready``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Outcome
   * - 1: every endpoint behind the clears repaired but the own clock's registers
     - release 1.2's design overflowed global route by 2 tracks, at the east
       mouth of channel 1 and in east channel 2
   * - 2: the SRAMs' data and bit mask left out
     - release 1.2's design routed, with -1.840 ns at ``scan_out[14]`` in
       ``func`` (a 4 ns budget) and -5.6 ns of TNS
   * - 3: the own clock's clock gates and the scan chains' ends left out as well
     - all three designs pass, with +1.574, +1.670 and +0.498 ns at the SRAM
       controls

Revision B of the derivative
----------------------------

On the new layouts, sign-off's workload failed on revision B of the derivative
at cycle 8783 (bank 5 read d=-9557 where -9558 was due), and ``make eco-b-equiv``
found its netlist unequal to the patched RTL. Repair after the tree had removed
the nets of some of the integer sum's low bits (bits 12 and 14 in lane 3, for
example), which it may do, since placement keeps only the sign's net. The ECO
found the sign as the last bit before the first gap, so in lanes 3, 5, 7 and 9
its tie test read bit 11 or 13 instead of bit 15. The ECO now takes the highest
bit whose net is left (``flow/eco_b_rewire.tcl``). Revision B's netlist is then
equivalent to the patched RTL. Release 1.2's design has no gap and the speed
grade's lanes hold their own tie test, so their layouts do not change.

The derivative's hold repair before the trial finds revision B's cone by the same
count (``change_cone``), so in those four lanes it starts from bit 11 or 13 and
may pad the sign's own fanout. This costs revision B timing at most, which its
sign-off judges, and is left as it is, because a change would move the speed
grade's layout too.

Run 52: release 1.5
-------------------

``make reset-clear-timing`` in each design's ``make signoff``, on sign-off's
parasitics of the released layouts. Setup is ``func`` mode at the slow corner;
shift mode's setup passed by more than 15 ns. The worst judged hold of each
revision is in shift mode at the fast corner.

.. list-table::
   :header-rows: 1

   * - Design, revision
     - SRAM controls, setup (ns)
     - Other clock, setup (ns)
     - Ports, setup (ns)
     - Worst judged hold (ns)
     - SRAM data, setup, reported only (ns)
   * - Release 1.2 design, A
     - +1.574
     - +1.971
     - +1.435
     - +0.397
     - -3.304
   * - Release 1.2 design, B
     - +1.574
     - +1.970
     - +1.435
     - +0.397
     - -3.726
   * - Derivative, A
     - +1.670
     - +1.863
     - +1.717
     - +0.373
     - -2.657
   * - Derivative, B
     - +1.668
     - +1.860
     - +1.718
     - +0.373
     - -3.584
   * - Speed grade, A
     - +0.498
     - +0.521
     - +0.793
     - +0.296
     - -4.237
   * - Speed grade, B
     - +0.499
     - +0.516
     - +0.793
     - +0.296
     - -4.237

The late-reset twin failed on the SRAM controls, and the twin with the arcs off
failed on every kind of path that the design has, in each run.

In the layouts, the core reset's distribution keeps its depth (24 levels in the
speed grade) and still reaches some clear pins 5.4 ns after the edge at the
synchronizer. Repair sized the reset nets and the logic behind the clears along
the judged paths, and the clears
that still arrive late lie on paths with slack to spare.
