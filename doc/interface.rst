Almada-TSDF interface
=====================

This page gives everything that you can see at the ports and registers of
``almada_tsdf``. The function behind them is in :doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, ``clk_core`` divided by two, rising edges aligned
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - ``clk_reg``
     - register reset, active low
   * - ``pt0_valid``, ``pt0_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - camera 0 point handshake
   * - ``pt0_data``
     - in
     - 64
     - ``clk_core``
     - camera 0 point word
   * - ``pt1_valid``, ``pt1_ready``, ``pt1_data``
     - in, out, in
     - 1, 1, 64
     - ``clk_core``
     - camera 1, as camera 0
   * - ``brk_in_valid``, ``brk_in_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - brick input handshake
   * - ``brk_in_first``
     - in
     - 1
     - ``clk_core``
     - marks beat 0 of a page in or swap
   * - ``brk_in_data``
     - in
     - 48
     - ``clk_core``
     - brick input word
   * - ``brk_out_valid``, ``brk_out_ready``
     - out, in
     - 1, 1
     - ``clk_core``
     - brick output handshake
   * - ``brk_out_first``
     - out
     - 1
     - ``clk_core``
     - marks beat 0 of a page out or swap
   * - ``brk_out_data``
     - out
     - 48
     - ``clk_core``
     - brick output word
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 8
     - ``clk_reg``
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``clk_reg``
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``clk_reg``
     - write response, always OKAY (0)
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 8
     - ``clk_reg``
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``clk_reg``
     - read data, always OKAY (0)
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - both
     - scan chains; ``scan_out`` is 0 in the RTL

Handshakes
----------

Every valid/ready port transfers a word at a rising edge of its clock at which
both ``valid`` and ``ready`` are high. Once a sender raises ``valid`` it holds it
and its data until the transfer, except across a reset of its own side. The
block's ``ready`` outputs are registers. The block never makes a ``valid`` output
wait for a ``ready`` input, and a sender may do the same.

Point ports
-----------

A point port accepts one point a cycle at most. ``ready`` falls:

* while the core is in reset,
* from the edge after an apply or page request reaches the core until that
  operation ends,
* when the skid buffer is full.

The block sustains one point per camera every two cycles on a spread scene at
ten banks, measured by the testbench as ``FIGURE points_per_kcycle``.

Brick port
----------

Outside a page operation ``brk_in_ready`` and ``brk_out_valid`` are low.
``brk_in_ready`` stays low during a page out and ``brk_out_valid`` during a page
in. Otherwise ``brk_in_ready`` first rises at the second edge after the edge at
which the core starts the operation, and ``brk_out_valid`` at the seventh.
``brk_in_ready`` falls at the edge that takes the last input beat and
``brk_out_valid`` at the edge that transfers the last output beat, so no beat
transfers after the last. During a page out, beat i of the output is the word at
address i div ``BANKS`` of bank i mod ``BANKS``, for i from 0 to
512 x ``BANKS`` - 1, and beat 0 carries ``brk_out_first``. During a page in, the
block takes input beats, discards those before the first that carries
``brk_in_first``, and writes beat i to the same place. A swap does both: output
beat i is the word before input beat i is written. The hub may hold
``brk_out_ready`` low or ``brk_in_valid`` low for any number of cycles in any
beat. ``brk_in_first`` is ignored after beat 0.

A brick word holds voxel 0 in bits 23:0 and voxel 1 in bits 47:24, each with the
distance in bits 15:0, the weight in 21:16 and the camera mask in 23:22.

Registers
---------

Byte addresses on ``s_axi_awaddr`` and ``s_axi_araddr``. Bits 1:0 are ignored.
Unmapped addresses read 0 and ignore writes. ``s_axi_wstrb`` selects the bytes
written. A read returns each register, flag and counter as it stood just before
the edge at which its address is taken.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0
     - bit 0 APPLY (write 1 to request, reads 1 until the core acknowledges,
       writing 0 has no effect); bits 2:1 PAGE_OP (1 out, 2 in, 3 swap);
       bit 3 START (write 1 to request the operation in PAGE_OP, reads 1 while
       it is pending or running)
   * - 0x04
     - STATUS
     - RO, bit 3 W1C
     - 0
     - bit 0 PAGE_BUSY (1 from the edge at which the core starts an operation
       until it ends, and 0 while a start waits for the drain); bit 1 EMPTY
       (skids, voxelizers, heads, transport registers, queues and lanes hold no
       point or update, and the brick engine's use of the lanes does not count);
       bit 2 APPLIED (the core's copy is the registers' values); bit 3 REFUSED
       (a start was refused; write 1 to clear); bit 4 CORE_READY (the core is
       out of reset)
   * - 0x08
     - VOXEL_SHIFT
     - RW
     - 0
     - bits 3:0 s; a value over 11 is stored as 11
   * - 0x0C
     - ORIGIN_X
     - RW
     - 0
     - bits 15:0, signed
   * - 0x10
     - ORIGIN_Y
     - RW
     - 0
     - bits 15:0, signed
   * - 0x14
     - ORIGIN_Z
     - RW
     - 0
     - bits 15:0, signed
   * - 0x18
     - TRUNC_RECIP
     - RW
     - 0x1000
     - bits 15:0, 4 integer and 12 fraction bits
   * - 0x1C
     - POINTS_ACCEPTED
     - RO
     - 0
     - handshakes on both point ports, core domain
   * - 0x20
     - POINTS_DROPPED
     - RO
     - 0
     - points dropped for confidence 0 or own voxel outside
   * - 0x24
     - UPDATES_WRITTEN
     - RO
     - 0
     - words written by the lanes
   * - 0x28
     - ID
     - RO
     - 0x0A0A (revision A) or 0x0B0A (revision B) at ten banks
     - bits 7:0 ``BANKS``; bits 15:8 revision, 0x0A for A and 0x0B for B

APPLIED is cleared by a write to any of 0x08 to 0x18, even of the same value or
with no byte strobe set, and by a register reset. It is set when the core
acknowledges an apply, or when the core copies the registers at the end of its
own reset while the register file is out of reset. After both resets end
together it therefore reads 0 until the next apply, although the core then
holds the reset values, and STATUS reads 0x12 (EMPTY and CORE_READY) while the
core is idle. The counters read 0 while the core is in reset. Unused register
bits read 0. A start with PAGE_OP 0 runs an empty operation. The core holds the
point ports and drains the pipelines as for a page, then ends it without a beat.
PAGE_OP cannot change while START reads 1, except by a register reset.
VOXEL_SHIFT saturates on bits 3:0 of the written value.

An apply is complete when the ports are released. A core reset clears a pending
page request without setting REFUSED.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both heads target one bank, sequences differ
     - The younger head is blocked while the older point is in the block, so the
       older point's updates enter first.
   * - Both heads target one bank, equal sequences
     - The order between the two cameras is free. One camera wins every
       contested bank, and the winner alternates after each contested grant
       that advances, so neither camera waits for more than one of the other's
       points.
   * - Two updates of one voxel, or of one word, in one bank
     - Applied in queue order. Each sees the result of the one before.
   * - Apply during traffic
     - Points accepted before ``ready`` fell use the old configuration; points
       accepted after the apply ends use the new one.
   * - Apply while the core is in reset
     - Stays pending and is served after the reset.
   * - Page start during traffic
     - The operation starts when the pipelines are empty, so every point
       accepted before ``ready`` fell is in the volume before beat 0. The
       request is pending until the edge at which the core starts the
       operation, and the operation runs from that edge.
   * - Page start while a page operation is pending or runs, or while the core
       is in reset
     - Refused. STATUS.REFUSED is set and the pending or running operation
       continues.
   * - Apply and page start pending together
     - The apply is served first. An apply written at the edge at which the
       core starts the operation, or later, is served after the last beat.
   * - Apply requested while a page operation runs
     - The apply is served after the last beat, before the ports are released,
       so ``pt0_ready`` and ``pt1_ready`` stay low from the page through the
       apply. ``CTRL.APPLY`` reads 1 until then. Points accepted after the
       release use the new configuration.
   * - AXI4-Lite write and read of one register at one edge
     - The read returns the value before the write.
   * - AXI4-Lite write and read accepted together
     - Both complete. The write address and data must arrive together before the
       write is taken; the block takes them at one edge.
   * - Brick back-pressure mid-page
     - The engine waits. Beats are neither lost nor repeated.
   * - Core reset mid-page
     - The operation is aborted. The next page restarts at beat 0 and uses the
       first-beat markers.
