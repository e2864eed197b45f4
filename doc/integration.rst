Integration notes
=================

This page is for the chip team that places ``almada_tsdf`` beside the stream hub.
The block is flat, with one SRAM macro per bank, and is delivered in two
revisions, A and B, that differ only in the lanes' rounding and the ID register.

Views
-----

.. list-table:: Files that ``make views`` writes to ``build/views``, with their sizes in run 9
   :header-rows: 1

   * - View
     - File
     - Size
   * - GDS, a copy of the routed layout's
     - ``almada_tsdf.gds``
     - 68 MB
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
     - 6.8 MB
   * - SPEF at the slow, typical and fast corners, all three from the kit's one
       extraction model
     - ``almada_tsdf_slow.spef``, ``almada_tsdf_typ.spef``,
       ``almada_tsdf_fast.spef``
     - 77 MB each
   * - SDC of the functional mode after the clock tree
     - ``almada_tsdf.sdc``
     - 0.2 MB

Each Liberty view is written from the constraints without the driving cells, in a
session with one corner loaded, so its clock-to-output figures belong to that
corner.

Clocks
------

``clk_reg`` must be ``clk_core`` divided by two, with its rising edges on every
other rising edge of ``clk_core``. The block times every path between the two
clocks as synchronous, with the usual 50 ps of hold uncertainty and 200 ps more
for the skew between the two clock pins. Deliver the two clocks to the pins
within 200 ps of each other at every corner. A larger skew breaks hold between
the register file and the core, and the Liberty model cannot show it, because
those paths lie inside the block.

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
