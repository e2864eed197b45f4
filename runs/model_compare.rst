Timing models against the block
===============================

The Liberty models of both revisions were compared with the block timed flat, at
each corner in two sessions of their own: the routed netlist of the views with
the kit's libraries of that corner and the views' SPEF of that corner, and the
corner's model alone under a wrapper with the block's ports. Both read the
constraints that the models are written with (``constraints/almada_tsdf_views.sdc``
in mode ``func`` after the tree). The runs were ``make model-compare THREADS=2``
and ``make eco-b-model-compare THREADS=2`` on the views of the layouts built from
commit 0048cd2. Make wrote these views from the routed databases, revision A's
into ``build/views`` from ``build/flow/9_route.odb`` and revision B's into
``build/views_b`` from ``build/flow_eco_b/eco_b.odb``, and the views check passed
on both. Their SPEF files hold the flow's extraction, which equals sign-off's
(run record *Extraction correlation*), with the capacitance scaled by 1.12 at the
slow corner, 1.0 at the typical and 0.88 at the fast one. Revision A's three files
carry 551.9, 492.8 and 433.6 pF in all. The results are in
``build/views_work/model_compare`` and ``build/views_work/model_compare_b``
(``summary.txt`` and ``compare_<corner>.tsv``).

At the slow corner the two sessions of revision A report::

    flat:  worst slack max 0.788
    flat:  worst slack min 0.190
    flat:  model_compare: clk_core carries 0.17622 pF
    model: worst slack max -0.117
    model: worst slack min -1.161
    model: model_compare: clk_core carries 0.17622 pF

Results
-------

The model reproduces the block at its pins. The latest arrival that each input
pin allows (its required time from the clock's edge at the pin) is within 8 ps of
the flat figure at every pin and corner, and the model is the pessimistic side
(7 ps at ``s_axi_araddr[3]``, slow corner). The earliest allowed arrival is within
1 ps. The clock-to-output times are within 5 ps (4 ps at ``scan_out[8]``, slow
corner, the model later), and the clock pins' loads are equal.

.. list-table:: Revision A, worst slack at the inputs, flat block / model (ns)
   :header-rows: 1

   * - Group
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - ``pt0``
     - 1.735 / 3.249
     - 2.924 / 3.918
     - 3.596 / 4.286
     - 0.388 / -0.984
     - 0.190 / -0.713
     - 0.082 / -0.546
   * - ``pt1``
     - 1.855 / 3.371
     - 2.982 / 3.980
     - 3.636 / 4.329
     - 0.346 / -1.026
     - 0.179 / -0.724
     - 0.094 / -0.533
   * - ``brk_in``
     - 1.368 / 2.885
     - 2.508 / 3.506
     - 3.148 / 3.841
     - 0.318 / -1.054
     - 0.170 / -0.733
     - 0.087 / -0.541
   * - ``brk_out_ready``
     - 1.510 / 3.027
     - 2.635 / 3.633
     - 3.251 / 3.944
     - 0.751 / -0.621
     - 0.446 / -0.457
     - 0.271 / -0.357
   * - ``s_axi``
     - 4.560 / 6.196
     - 6.006 / 7.040
     - 6.768 / 7.469
     - 0.322 / -1.161
     - 0.200 / -0.739
     - 0.119 / -0.519
   * - ``scan_in``
     - 1.512 / 3.029
     - 2.565 / 3.563
     - 3.170 / 3.864
     - 0.445 / -0.927
     - 0.212 / -0.691
     - 0.092 / -0.536
   * - resets
     - 6.184 / 7.504
     - 7.023 / 7.877
     - 7.477 / 8.061
     - not timed
     - not timed
     - not timed

.. list-table:: Revision A, clock-to-output at the outputs, latest and earliest, flat block / model (ns)
   :header-rows: 1

   * - Group
     - Slow
     - Typical
     - Fast
   * - ``pt0_ready``
     - 2.187 / 2.189, 1.949 / 1.948
     - 1.400 / 1.401, 1.247 / 1.247
     - 0.948 / 0.950, 0.847 / 0.847
   * - ``pt1_ready``
     - 2.314 / 2.316, 2.050 / 2.050
     - 1.471 / 1.472, 1.300 / 1.300
     - 0.989 / 0.990, 0.879 / 0.879
   * - ``brk_in_ready``
     - 3.132 / 3.134, 2.703 / 2.703
     - 1.926 / 1.927, 1.651 / 1.651
     - 1.236 / 1.237, 1.075 / 1.075
   * - ``brk_out``
     - 2.858 / 2.861, 2.142 / 2.142
     - 1.800 / 1.801, 1.338 / 1.338
     - 1.191 / 1.191, 0.890 / 0.890
   * - ``s_axi``
     - 3.618 / 3.618, 2.025 / 2.025
     - 2.209 / 2.209, 1.262 / 1.261
     - 1.415 / 1.416, 0.845 / 0.845
   * - ``scan_out``
     - 4.195 / 4.200, 2.497 / 2.497
     - 2.583 / 2.585, 1.555 / 1.555
     - 1.672 / 1.674, 1.032 / 1.032

.. list-table:: Clock pins, revision A (the loads are the same in the flat block and the model)
   :header-rows: 1

   * - Pin
     - Load, slow
     - Load, typical
     - Load, fast
     - Mean register arrival in the flat block, slow, typical, fast
   * - ``clk_core``
     - 0.1762 pF
     - 0.1603 pF
     - 0.1445 pF
     - 1.444, 0.951, 0.661 ns
   * - ``clk_reg``
     - 0.0210 pF
     - 0.0216 pF
     - 0.0224 pF
     - 1.561, 0.988, 0.671 ns

Revision B gives the same figures within 7 ps in the model and 15 ps in the flat
block, except at the AXI4-Lite inputs, whose worst setup slack is 3.715 / 5.353 ns
(slow), 5.544 / 6.579 ns (typical) and 6.515 / 7.217 ns (fast). Its worst path
runs from ``s_axi_araddr[7]`` to ``u_regs.s_axi_rdata[0]`` with 0.845 ns less
slack at the slow corner than revision A's from ``s_axi_araddr[6]`` to the same
register, and its model follows it within 4 ps. The ECO uses the spare
``u_regs.spare_nor4_1_0`` for the ID register's new value and connects it to the
net of the input buffer of ``s_axi_araddr[7]`` (an ``sg13g2_buf_1``), whose load
rises from 0.007 to 0.134 pF. A path report on the flat slow views of each
revision gives this buffer 0.096 ns in revision A and 0.656 ns in revision B,
most of the difference.
Revision B's clock pins carry 0.1763, 0.1603 and 0.1446 pF (``clk_core``) and the
same as revision A's on ``clk_reg``, and its mean register arrivals differ from
revision A's by 2 ps at most.

Why the slacks differ
---------------------

Every difference in input slack comes from where the port budgets count from.
The constraints count them from the registers' mean clock arrival, through a
``-reference_pin`` whose arrival at the slow corner is 1.516 ns (late) and 1.372 ns
(early) for ``clk_core`` and 1.639 and 1.483 ns for ``clk_reg``, that is the mean
arrival with the 5% derates. Under the wrapper there is no register, so the same
constraints count from the clock pin. Each input's arrival moves earlier by that
latency: setup slack rises by it, and hold slack falls by it to as low as
-1.161 ns (``s_axi_arvalid``, -1.163 ns in revision B). The required times
themselves agree, so this is no fault of the model. The chip must balance its
clock tree to the insertion delay that the models give (``max_clock_tree_path``
and ``min_clock_tree_path``), as the integration notes say, and then sees the
flat block's slacks.

At the outputs the same shift works the other way. At the slow corner the model's
setup slack is lower by 1.37 to 1.43 ns for the outputs budgeted against
``clk_core`` and 1.58 ns for ``s_axi``, and its hold slack is higher by 1.46 to
1.52 ns and 1.55 ns. The model therefore misses setup at two outputs, by 117 ps at
``scan_out[8]`` (1.288 ns flat) and 102 ps at ``scan_out[7]`` (1.302 ns flat), and
revision B's by 123 and 110 ps (1.281 and 1.294 ns flat). With its tree balanced
to the models' insertion delay, the chip sees the flat figures here too.

The reset ports are the one place where the model is optimistic. Their bound is a
``set_max_delay -ignore_clock_latency`` to the first synchronizer stage, and the
flat block counts it without the capture clock's latency, while the model has that
latency inside its setup arc. The model's required time is therefore later by up to
1.519, 0.947 and 0.636 ns at the slow, typical and fast corners (``rst_reg_n``, and
1.320, 0.855 and 0.585 ns for ``rst_core_n``). The flat slack of 6.184 ns at the
slow corner leaves room for it, but the chip should bound the resets with its own
constraint and not rely on the model's arc.

Paths the model cannot show
---------------------------

The paths between ``clk_core`` and ``clk_reg`` lie inside the block, so no model
shows them. The flat block times them with 0.2 ns of pin skew added to the
uncertainty (0.45 ns setup, 0.25 ns hold):

.. list-table:: Worst slack between the clocks, revision A, flat block (ns)
   :header-rows: 1

   * - Launch to capture
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - ``clk_core`` to ``clk_reg``
     - 5.260
     - 6.341
     - 6.917
     - 0.472
     - 0.231
     - 0.086
   * - ``clk_reg`` to ``clk_core``
     - 4.947
     - 6.131
     - 6.762
     - 0.838
     - 0.351
     - 0.102

Revision B differs by 18 ps at most, the ``clk_core`` to ``clk_reg`` setup slack
at the slow corner (5.243 ns), and its hold slacks at the fast corner are 0.085
and 0.103 ns. In both revisions the worst hold path from ``clk_core`` runs from
``u_control.updates_written[7]`` to ``u_regs.s_axi_rdata[7]``, and the one from
``clk_reg`` from ``u_regs.config_byte[1].value[7]`` to ``u_control.origin_x[15]``.
For these paths the chip must deliver ``clk_reg`` as ``clk_core`` divided by two
outside the block, with its rising edges on every other rising edge of
``clk_core``, and the two clocks at the block's pins within 200 ps of each other
at every corner. At the fast corner the block holds 85 ps beyond that allowance
with ``clk_reg`` late and 102 ps with ``clk_core`` late (the lesser figure of the
two revisions), and a larger skew is not covered by any view.

Not checked
-----------

Only the functional mode was compared. The shift mode was not, and neither was a
chip-level tree balanced to the models' insertion delay, so the claim that it
restores the flat slacks rests on the arithmetic above. The comparison reads the
views' SPEF files and no parasitics of a sign-off run, so their equality with
sign-off's rests on the run record *Extraction correlation*. Revision B's
worst-path cause rests on one path report per revision at the slow corner.
