Integration notes
=================

This page is for the chip team that places ``almada_tsdf`` beside the stream hub.
The block is flat, with one SRAM macro per bank, and is delivered in two
revisions, A and B, that differ only in the lanes' rounding and the ID register.
From release 1.3 a low-power derivative, ``almada_tsdf_lp``, is delivered beside
it (see *Low-power derivative*); what follows holds for both designs unless that
section says otherwise.

Views
-----

Both revisions are delivered as the same set of views under the same file names.
``make views`` writes revision A's to ``build/views`` from the routed layout, and
``make eco-b-views`` writes revision B's to ``build/views_b`` from the ECO's
layout. Each target ends with the views check, which compares every file with
the routed DEF: the netlist's ports, the abstract's size, pins, antenna data and
supplies, each Liberty model's pins, arcs and corner, each SPEF file's design,
ports and nets, both constraint files' clocks, test pins and port delays, and the
GDS top cell and its extent.

Views of release 1.3 come from commit 8092f9f, those of release 1.2 from
commit ca97655 (tag ``v1.2``), those of release 1.1 from commit a75d478 (tag
``v1.1``) and those of release 1.0 from commit 8842ed5 (tag ``v1.0``). The
derivative's views are the same files under the name ``almada_tsdf_lp``
(``almada_tsdf_lp.gds`` and so on), with their own sizes.

Each corner's SPEF file carries that corner's capacitances, scaled from the kit's
single extraction model (by 1.12 at the slow corner and 0.88 at the fast one),
under a plain ``*C_UNIT 1 PF``. Release 1.0 wrote the scale into the unit instead
(``*C_UNIT 1.12 PF``), which a reader that assumes a unit of 1 times 12% light.
Neither the GDS nor the SPEF files carry a write time (the GDS library and
structure dates are zero, and each SPEF's ``*DATE`` is ``"0"``). A rebuild of the
release commit therefore gives every hand-off file byte for byte, and you can
compare a delivery with the release's manifest by its checksums.

.. list-table:: Files of each revision, with revision A's sizes
   :header-rows: 1

   * - View
     - File
     - Size
   * - GDS, a copy of the routed layout's
     - ``almada_tsdf.gds``
     - 127 MB
   * - LEF abstract, 2649.12 by 1655.64 um
     - ``almada_tsdf.lef``
     - 0.8 MB
   * - Liberty timing model, slow corner (1.08 V, 125 C)
     - ``almada_tsdf_slow.lib``
     - 1.1 MB
   * - Liberty timing model, typical corner (1.20 V, 25 C)
     - ``almada_tsdf_typ.lib``
     - 1.1 MB
   * - Liberty timing model, fast corner (1.32 V, -40 C)
     - ``almada_tsdf_fast.lib``
     - 1.1 MB
   * - Netlist without fill cells
     - ``almada_tsdf.v``
     - 6.9 MB
   * - SPEF at the slow, typical and fast corners
     - ``almada_tsdf_slow.spef``, ``almada_tsdf_typ.spef``,
       ``almada_tsdf_fast.spef``
     - 58 MB each
   * - SDC of the functional mode after the clock tree
     - ``almada_tsdf.sdc``
     - 0.2 MB
   * - SDC of the scan shift mode after the clock tree
     - ``almada_tsdf_shift.sdc``
     - 0.2 MB

Each Liberty view is written from the constraints without the driving cells, in a
session with one corner loaded, so its clock-to-output figures belong to that
corner. Both SDC files are written in one session from the block's constraints,
which pick their mode from ``SIGNOFF_MODE``.

.. list-table:: Make targets of the views
   :header-rows: 1

   * - Target
     - What it does
   * - ``views``, ``eco-b-views``
     - Write the views of revision A or B and check them.
   * - ``check-views-bad``, ``eco-b-check-views-bad``
     - Break one view of each kind in a linked copy (a missing model, a netlist
       without a port, an abstract without a pin, a model at another voltage, a
       SPEF of another design, functional constraints without ``clk_reg``, shift
       constraints of the functional mode, a GDS with another top cell) and pass
       only when the check fails on each of them and on no other file.
   * - ``model-compare``, ``eco-b-model-compare``
     - Time each corner's Liberty model under a wrapper and the routed netlist
       with its SPEF flat, and compare them by interface.

Revisions
---------

The two revisions have the same outline, pins and supplies, so you can place
either one. From release 1.2, revision B is a metal-only stepping of revision A:
the same cells in the same places, the same fill cells, and the same GDS on every
layer below Metal1, Activ fill included (``make base-layers``). Only Metal1 to
Metal5, Via1 to Via4 and the TopMetal1 fill differ, so a chip that tapes out
revision A steps to revision B with those masks alone. Revision B rewires 203 of
revision A's spares, and ties each lane's bias high from the nearest tie-high
cell of the SRAM's delay pins, for the rounding and the ID register (see *Spares and
metal-only changes*). The two timing models differ at the AXI4-Lite inputs,
since the ID register's change loads the address decode; ``make model-compare``
and ``make eco-b-model-compare`` compare each with its own flat block. Software
tells the revisions apart by the ID register at offset 0x28, whose bits 15:8 hold
the revision and bits 7:0 the bank count.

.. list-table::
   :header-rows: 1

   * - Revision
     - Lanes' distance update
     - ID register
   * - A
     - truncated
     - 0x0000_0A0A
   * - B
     - rounded to nearest, ties away from zero, saturated after rounding
     - 0x0000_0B0A

Low-power derivative
--------------------

Release 1.3 adds a low-power derivative beside the design above, for a chip that
must fit the scanner head's power budget. Each bank's memory is two
``RM_IHPSG13_1P_256x48_c2_bm_bist`` macros, of which only the addressed one is
enabled, in place of one 512x64 macro. Ports, clocks, modes, port budgets,
registers and behaviour are the same, cycle for cycle, and it comes in the same
two revisions, B a metal-only stepping of A. It is a different cell, so a chip
takes one design or the other, and its views cannot stand in for the other's.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 design
     - Low-power derivative
   * - Cell name (LEF macro, Liberty cell, netlist module, GDS top cell, SPEF and SDC design)
     - ``almada_tsdf``
     - ``almada_tsdf_lp``
   * - View files
     - ``almada_tsdf.*``
     - ``almada_tsdf_lp.*``
   * - Footprint
     - 2649.12 x 1655.64 um
     - 2606.88 x 1629.18 um
   * - North pins (same order)
     - x = 956.6 to 1,795.2 um
     - x = 824.2 to 1,885.4 um
   * - West pins (same order)
     - y = 711.9 to 1,408.7 um
     - y = 995.0 to 1,483.9 um
   * - Supply pins
     - TopMetal1 stripes, 3.0 um at 75.6 um pitch
     - the same pitch over the narrower outline
   * - Timing models
     - ``almada_tsdf_{slow,typ,fast}.lib``
     - ``almada_tsdf_lp_{slow,typ,fast}.lib``, with the same port budgets
   * - Power, typical corner, spread-scene workload (revision A)
     - 91.86 mW (run 34)
     - 70.35 mW (run 38)

The pins keep their edges and their order, but not their positions, so a chip
route to one design does not fit the other. Build the derivative's views with
``make VARIANT=lp views eco-b-views`` into ``build/lp/views`` and
``build/lp/views_b``; the routed DEF files keep the layout database's name,
``almada_tsdf``. Sign-off judges the derivative's layout under that name as well,
because its LVS looks for the GDS cell by the RTL top's name, which the testbench
fixes. ``make views`` then checks that the delivered GDS equals the signed-off one
but for the top cell's name, and ``signoff/pending`` lists the item. A chip flow
that reads one design's LEF with the other's GDS or Liberty now finds no cell of
that name.

140 MHz speed grade
-------------------

Release 1.4 adds a speed grade of the low-power derivative for a chip that needs
more points per second from the scanner head: the same block closed with
``clk_core`` at 7.142 ns (140 MHz) and ``clk_reg`` at 14.284 ns (70 MHz). Ports,
registers, memories, modes, port budgets in nanoseconds and behaviour are the
derivative's, cycle for cycle, and so are the outline and every pin's name,
layer, shape and place. A chip takes it in place of the derivative in the same
footprint, with the same routes to its pins, and swaps the views.

.. list-table::
   :header-rows: 1

   * - Item
     - Low-power derivative
     - 140 MHz speed grade
   * - Cell name (LEF macro, Liberty cell, netlist module, GDS top cell, SPEF and SDC design)
     - ``almada_tsdf_lp``
     - ``almada_tsdf_140``
   * - Footprint, pins and supply pins
     - 2606.88 x 1629.18 um
     - the same (``make lef-compare VARIANT=140`` against ``runs/pins_1.3.tsv``)
   * - Clocks
     - 8.333 and 16.666 ns
     - 7.142 and 14.284 ns
   * - Timing models
     - ``almada_tsdf_lp_{slow,typ,fast}.lib`` at 120 MHz
     - ``almada_tsdf_140_{slow,typ,fast}.lib`` at 140 MHz, with the same port budgets
   * - Power, typical corner, spread-scene workload (revision A)
     - 70.35 mW (run 38)
     - 83.21 mW (run 47)

The chip's clocks must meet the speed grade's periods, and its timing at the top
must use the speed grade's models, since internal delays to and from the pins
differ from the derivative's. The chip's power budget for the block rises with
the frequency. Build the views with ``make VARIANT=140 views eco-b-views`` into
``build/140/views`` and ``build/140/views_b``. As for the derivative, sign-off
judges the layout under the RTL top's name, ``almada_tsdf``, and ``make views``
checks that the delivered GDS equals it but for the top cell's name.

Spares and metal-only changes
-----------------------------

Revision A carries two sets of spare cells, 831 cells with their ties. Each
spare's inputs are tied low by an ``sg13g2_tielo`` beside it (at most 8 inputs a
tie) and its output is open; each is ``dont_touch`` in the database. The run
record *Metal-only revision B, release 1.2* gives the figures below and how they
were chosen.

.. list-table::
   :header-rows: 1

   * - Set
     - Names
     - Cells
     - For
   * - Rounding kit
     - ``bank[n].u_lane.spare_*`` and ``u_regs.spare_*``
     - 213 gates (XOR2, AND3, AND4, NOR2B, OR2, NOR4, TIEHI; 22 of them at drive 2,
       as revision B needs) and 72 ties
     - revision B's rounding and ID change, beside the cells that it rewires;
       revision B leaves the 10 TIEHI spares unused
   * - General spares
     - ``<unit>.spare_gen_<kind>_<n>``, ties ``<unit>.spare_gen_tie_<n>``
     - 42 kits of 10 cells (420 cells, 1.06% of the 39,765 logic cells of
       synthesis) and 126 ties
     - changes that are not known yet

Revision A holds no spare buffers for revision B. The 306 buffers that revision
B's new selects need lie on nets that revision A already has, so revision A
carries them as its own cells, and the flow's list of buffer spares
(``11_ready_spares.txt``) is empty.

Each general kit holds one each of ``sg13g2_inv_1``, ``sg13g2_buf_1``,
``sg13g2_buf_4``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1`` and the scan flop
``sg13g2_sdfrbpq_1``. The kits stand at the centres of 42 clusters of the placed
logic, so they follow its density: the lanes hold 24 of them, the queues 7, the
voxelizers 4, the router 2, the engine 2, and one skid buffer, the control and
the register file one each. Half of the registers lie within 110 um of a kit, 95%
within 182 um and all within 412 um (Manhattan); neighbouring kits stand 146 to
589 um apart, 208 um at the median. ``<unit>`` is the unit of the register
nearest to the kit, such as ``bank[3].u_lane``; the cells themselves are flat.

The spare flop's ``CLK``, ``D``, ``SCD``, ``SCE`` and ``RESET_B`` are tied low,
so it is held in reset and no clock reaches it. The 42 spare flops are on no
scan chain and are not sinks of the clock tree; the scan trace lists them apart
(``scripts/scan_chains.py``).

A metal-only change takes a spare into use like this:

#. Take the spare's inputs off its tie's net. A tie that keeps no load stays in
   place with its output open.
#. Connect its inputs and output to the change's nets, and route the touched
   nets again. No cell is added, removed, sized or moved, and fill cells stay.
#. A spare flop also joins the nearest leaf of its clock's tree: connect ``CLK``
   to a leaf buffer's output net that drives fewer than 8 sinks, since the
   library's fanout limit of 8 binds clock nets too. Connect ``RESET_B`` to the
   reset net of the flops beside it, ``SCE`` to the ``scan_en`` net that they
   use, and put the flop into their chain: its ``SCD`` takes the ``Q`` of the
   flop before it and its ``Q`` drives the ``SCD`` of the flop after it. The
   chain then grows by one flop, which the shift test and the tester's pattern
   must know.
#. Sign the new revision off against the old one's routed database with
   ``[frozen]`` keeping ``base_layers`` (the same cells in the same places), and
   compare the two GDS files below Metal1 (``make base-layers``). A spare flop
   taken into use adds a sink to the clock tree, so ``clock_tree`` then needs
   that flop under ``except``.

Clocks
------

``clk_reg`` must be ``clk_core`` divided by two, with its rising edges on every
other rising edge of ``clk_core``. The block times every path between the two
clocks as synchronous, with the usual 50 ps of hold uncertainty and 200 ps more
for the skew between the two clock pins. Deliver the two clocks to the pins
within 200 ps of each other at every corner. A larger skew breaks hold between
the register file and the core, and the Liberty model cannot show it, because
those paths lie inside the block.

The Liberty models carry the clock insertion delay of each tree as its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and the block's port
budgets count from its registers' mean clock arrival. Balance the chip's tree to
that insertion, not to the clock pins. Timed from the clock pins instead, the
models show hold misses of up to 1.17 ns at the inputs, which flat timing of the
block does not have (slow corner, ``make model-compare`` in run 24; the run record *Timing models
against the block* gives release 1.0's figures).

Inside the block, the register clock's root carries pad cells between the pin
and its tree, so that it reaches the register file when the core clock reaches
the 177 core registers that exchange data with it. The route stage sets them on
the extracted wires. In release 1.2 the register clock arrives there +0.047,
-0.012 and -0.028 ns after the core clock at the slow, typical and fast corners
(``make clock-report``, runs 30 and 32; the project holds it within 0.100 ns), and its
mean insertion delay is 1.776, 1.121 and 0.762 ns.

In scan shift both clock pins are driven in phase at 25 MHz.

Resets
------

Both resets are synchronized inside the block in assertion and release. Hold
each pin low for at least four cycles of its clock with the clock running. The
core reset takes effect at the second ``clk_core`` edge after the pin falls, and
the register reset at the second ``clk_reg`` edge. Until the first reset has taken
effect after power-up, the block's outputs are undefined, so ignore them until
each reset pin has been low for three edges of its clock.

Brick port
----------

The hub must drive ``brk_in_first`` with beat 0 of every page in or swap, and must
realign on ``brk_out_first``. After a core reset of the block the hub keeps its
own state, and the markers are how both sides find beat 0 again.

Pins and power
--------------

The point and brick ports are on the north edge in the hub's order: camera 0,
camera 1, brick, each with its handshake pins first and its data from bit 0. The
AXI4-Lite port, clocks, resets and scan pins are on the west edge. Signals use
Metal2 to Metal5. The supply pins ``VDD`` and ``VSS`` are TopMetal1 stripes running
north to south. TopMetal2 is free for the chip.

The block's static IR drop is measured from its TopMetal1 pins. The chip grid's
drop to those pins adds to it, so the 3% limit of each rail is shared out: the
block keeps its own drop within 1.5%, and the chip must keep its drop to the
block's pins within the other 1.5%.

.. list-table:: Supply pins of the LEF abstract, both revisions
   :header-rows: 1

   * - Pin
     - Layer
     - Direction
     - Width
     - Pitch
     - Stripes
   * - ``VDD``
     - TopMetal1
     - north to south
     - 3.0 um
     - 75.6 um
     - 35, of which the westmost (x = 54.68 to 57.68 um) is cut into five pieces
   * - ``VSS``
     - TopMetal1
     - north to south
     - 3.0 um
     - 75.6 um
     - 34

``VDD`` and ``VSS`` stripes alternate 37.8 um apart, and each full stripe runs from
about y = 18 um to 1637 um. The views check prints these figures from the abstract
and fails if any shape of the abstract lies on TopMetal2.

Antennas
--------

The LEF abstract carries antenna data for every pin that meets a device inside
the block: ``ANTENNAGATEAREA`` on the inputs, ``ANTENNADIFFAREA`` on the outputs,
and the partial metal areas and ratios of the block's own wires on both. Let the
chip's router and antenna check read them, so that the chip's wire to each pin is
judged against the gate area behind it. The views check fails if a connected pin
lacks these figures.

The 34 inputs that the block ignores (``pt0_data`` and ``pt1_data`` bits 63:58,
``s_axi_awaddr`` and ``s_axi_araddr`` bits 1:0, ``s_axi_wdata`` bits 31:16 and
``s_axi_wstrb`` bits 3:2) reach no device and carry no antenna data. Every other
input drives one gate, that of a buffer, a delay cell or, for ``scan_en``, an
inverter. ``test_mode`` is the exception, as it drives the select pins of two
multiplexers directly. The router placed an ``sg13g2_antennanp`` diode on the
nets of ``clk_core``, ``test_mode`` and ``s_axi_wdata[2]``, and on no other
input.

Both delivered GDS files also pass the kit's antenna deck made strict, in which
a gate counts as protected only through a diode joined on the layer being
judged, with no marker on any of its 31 rules (``make antenna-strict``, run
record *Strict antenna check*).

Scan chains
-----------

The layout flow stitches the scan chains, so they exist only in its netlists
(``scan_out`` is 0 in the RTL). Both revisions have the same 16 chains, none of
them inverting, with 6,958 scan flops; the 42 spare flops are on no chain. The
table is generated by
``python3 scripts/scan_chains.py build/views/almada_tsdf.v``, which traces each
chain of the netlist that the views write from the routed layout.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Scan input
     - Scan output
   * - 0
     - ``clk_core``
     - 456
     - ``scan_in[0]``
     - ``scan_out[0]``
   * - 1
     - ``clk_core``
     - 457
     - ``scan_in[1]``
     - ``scan_out[1]``
   * - 2
     - ``clk_core``
     - 456
     - ``scan_in[2]``
     - ``scan_out[2]``
   * - 3
     - ``clk_core``
     - 456
     - ``scan_in[3]``
     - ``scan_out[3]``
   * - 4
     - ``clk_core``
     - 456
     - ``scan_in[4]``
     - ``scan_out[4]``
   * - 5
     - ``clk_core``
     - 457
     - ``scan_in[5]``
     - ``scan_out[5]``
   * - 6
     - ``clk_core``
     - 456
     - ``scan_in[6]``
     - ``scan_out[6]``
   * - 7
     - ``clk_core``
     - 456
     - ``scan_in[7]``
     - ``scan_out[7]``
   * - 8
     - ``clk_core``
     - 456
     - ``scan_in[8]``
     - ``scan_out[8]``
   * - 9
     - ``clk_core``
     - 457
     - ``scan_in[9]``
     - ``scan_out[9]``
   * - 10
     - ``clk_core``
     - 456
     - ``scan_in[10]``
     - ``scan_out[10]``
   * - 11
     - ``clk_core``
     - 456
     - ``scan_in[11]``
     - ``scan_out[11]``
   * - 12
     - ``clk_core``
     - 456
     - ``scan_in[12]``
     - ``scan_out[12]``
   * - 13
     - ``clk_core``
     - 457
     - ``scan_in[13]``
     - ``scan_out[13]``
   * - 14
     - ``clk_core``
     - 456
     - ``scan_in[14]``
     - ``scan_out[14]``
   * - 15
     - ``clk_reg``
     - 114
     - ``scan_in[15]``
     - ``scan_out[15]``

Each chain's pins belong to its flops' clock, in both modes: the constraints
count the budgets of ``scan_in[0]`` to ``scan_in[14]`` and ``scan_out[0]`` to
``scan_out[14]`` from ``clk_core``, and those of ``scan_in[15]`` and
``scan_out[15]`` from ``clk_reg`` (4 ns in functional mode, 10 ns in scan shift).
Release 1.0 counted chain 15's pins from ``clk_core``.

To shift, hold ``scan_en`` and ``test_mode`` at 1, keep ``rst_core_n`` and
``rst_reg_n`` high and the other inputs steady, and drive ``clk_core`` and
``clk_reg`` from the same 25 MHz clock (40 ns period), in phase. After rising
edge *e*, chain *n* of *L* flops shows on ``scan_out[n]`` the bit that was on
``scan_in[n]`` at rising edge *e* - *L* + 1, so 457 edges load or unload every
chain. The scan shift testbench changes ``scan_in`` and strobes ``scan_out`` at
each falling edge. The shift constraints give the tester 10 ns of each period on
either side: ``scan_in`` and the other inputs may change up to 10 ns after a
rising edge, and ``scan_out`` is valid from 30 ns after a rising edge until after
the next one.

Power
-----

At the typical corner (1.20 V, 25 C), on the testbench's spread-scene workload at
120 MHz and 60 MHz, revision A of release 1.2 draws 91.86 mW and revision B
91.72 mW (sign-off run 32). The low-power derivative's revisions draw 70.35 mW
and 70.17 mW (run 38). The 140 MHz speed grade's revisions draw 83.21 mW and
82.96 mW at 140 MHz and 70 MHz (run 47), within its bound of 86.2 mW. The activity covers 20.3 us of the run and comes from a
simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Release 1.2, revision A (run 34)
     - Derivative, revision A (run 38)
     - Derivative, revision B (run 38)
     - Speed grade, revision A (run 47)
     - Speed grade, revision B (run 47)
   * - SRAM macros
     - 58.23
     - 36.01
     - 35.90
     - 42.03
     - 41.90
   * - Registers
     - 17.85
     - 17.89
     - 17.83
     - 21.02
     - 20.94
   * - Clock network
     - 8.18
     - 8.39
     - 8.40
     - 10.73
     - 10.73
   * - Other logic
     - 7.60
     - 8.06
     - 8.05
     - 9.43
     - 9.39
   * - Total, of which leakage 0.015
     - 91.86
     - 70.35
     - 70.17
     - 83.21
     - 82.96
   * - Energy over the workload
     - 1,861.6 nJ
     - 1,425.8 nJ
     - 1,422.1 nJ
     - 1,445.3 nJ
     - 1,441.0 nJ

The speed grade's workload window is 17.37 us against the derivative's 20.27 us,
since the testbench's timing scales with its period. Its energy for the same work
is 1.4% above the derivative's: the clock tree and the registers toggle at the
higher rate, and repair at 7.142 ns gave 1.8% more cell area.

Fill and density
----------------

The block is delivered filled. Its GDS holds the kit's filler shapes in the top
cell, on the filler datatype, on Activ, Metal1 to Metal5 and TopMetal1. Each of
those layers meets the kit's global and 800 um window density limits over the
block on its own (run record *Fill and timing, release 1.1*). The figures below
are for revision A of release 1.1; revision B was within 0.8 points on every
layer. ``make signoff`` checks the limits again on both layouts of each release
(``make density``, ``make eco-b-density``).

.. list-table::
   :header-rows: 1

   * - Layer
     - Keep-out from the block's own wires
     - Global (%)
     - Windows (%)
     - Kit's limits, global and window (%)
   * - Activ
     - cell outlines, AFil rules
     - 37.31
     - 34.86 to 39.05
     - 35 to 55, 25 to 65
   * - Metal1
     - 1.08 um
     - 36.98
     - 34.11 to 39.57
     - 35 to 60, 25 to 75
   * - Metal2
     - 0.735 um
     - 43.89
     - 29.25 to 51.94
     - 35 to 60, 25 to 75
   * - Metal3
     - 0.84 um
     - 44.95
     - 27.93 to 53.14
     - 35 to 60, 25 to 75
   * - Metal4
     - 1.05 um
     - 47.12
     - 29.16 to 56.18
     - 35 to 60, 25 to 75
   * - Metal5
     - 0.525 um
     - 39.76
     - 26.39 to 51.98
     - 35 to 60, 25 to 75
   * - TopMetal1
     - 3.0 um from the straps
     - 27.04
     - 15.49 to 39.37
     - 25 to 70, none

The fill keeps each layer's keep-out from its wires. It keeps 2.1 um on the same
layer from the wires of *guarded* nets, and it stays out of their shadow, 0.42 um
either side, on every other metal layer. Guarded nets are those of the paths
within 0.75 ns of the worst setup slack and within 0.05 ns of the worst hold
slack, with the clock branch of each such path that is its own (for revision A
2,512 nets in functional mode and 393 more in scan shift in release 1.1). Revision B's fill is
made after its ECO, around its own wires and guarded nets. The per-layer
distances come from the kit's extraction rules: at 0.42 um a neighbour doubles a
wire's fringe capacitance, and at 2.1 um it adds 4 to 6%.

What the chip may add round the block:

- Keep your own filler out of the block's outline on Activ, Metal1 to Metal5 and
  TopMetal1. The block's fill keeps each layer's largest keep-out from its own
  edge: 1.5 um on Activ, 1.0 to 1.08 um on Metal1 to Metal5 and 4.9 um on
  TopMetal1. So your filler may come up to the outline and keep the kit's
  filler-to-filler spacing.
- TopMetal2 over the block is yours and empty. The kit's global TopMetal2 minimum
  of 25% (TM2.c) must be met by your own TopMetal2 shapes and fill. The block's
  signal wires stay on Metal5 and below, under its TopMetal1 straps and fill, so
  TopMetal2 over the block adds next to nothing to them.
- GatPoly needs no fill in the block.

Sign-off's extraction leaves fill out, even when the database holds it (run
record *Does sign-off extract fill?*). The timing that sign-off judges is
therefore that of the block without fill, and ``make signoff`` bounds the fill
itself. It extracts each revision with its delivered metal fill as grounded
shapes and times both modes at the slow and fast corners. With the fill,
revision A of release 1.2 has +0.619, +0.030 ns of setup and hold slack, and revision B
+0.233, +0.030 ns (the worst of both modes, run 33). The views'
SPEF files are extracted without fill, like sign-off's.
