Almada-TSDF specification
=========================

Almada-TSDF fuses triangulated points from the two cameras of a fringe-projection
scanner head into a truncated signed-distance (TSDF) volume held in on-chip SRAM.
It is one flat block, ``almada_tsdf``, in IHP SG13G2, clocked at 120 MHz. Points
arrive from the head's stream hub on two 64-bit valid/ready ports, one for each
camera. Each camera's voxelizer turns a point into up to four weighted distance
updates along that camera's optical axis, the router spreads them over ``BANKS``
memory banks, and one update lane for each bank folds them into its SRAM by
read-modify-write. A 48-bit brick port pages the volume in and out, and an
AXI4-Lite register file holds the configuration and the counters.

This document is the specification. Ports and registers, with every outcome that
you can observe at them, are in :doc:`interface`. The review of this plan is in
:doc:`design_review`.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Banks (top-level parameter ``BANKS``)
     - 10 to 14, set to 10 (see `Bank count`_)
   * - Volume
     - 2 x ``BANKS`` voxels in x, 32 in y, 16 in z
   * - Memory per bank
     - one RM_IHPSG13_1P_512x64_c2_bm_bist, 512 words of 48 used bits
   * - Memory per bank, low-power derivative
     - two RM_IHPSG13_1P_256x48_c2_bm_bist, 256 words of 48 bits each (see
       `Low-power derivative`_)
   * - Voxels per bank
     - 1,024, stored in pairs
   * - Queue depth (parameter ``QUEUE_DEPTH``)
     - 8 entries per bank
   * - Core clock ``clk_core``
     - 8.333 ns (120 MHz)
   * - Register clock ``clk_reg``
     - 16.666 ns, divided by two from ``clk_core`` outside the block

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Point coordinates x, y, z
     - signed 16-bit integers, in coordinate units
   * - ``ORIGIN_X``, ``ORIGIN_Y``, ``ORIGIN_Z``
     - signed 16-bit integers, in coordinate units
   * - ``VOXEL_SHIFT`` (s)
     - unsigned, 0 to 11; the voxel edge is 2^s coordinate units
   * - ``TRUNC_RECIP`` (R)
     - unsigned 16-bit, 4 integer and 12 fraction bits (0x1000 is 1.0);
       voxel edge over truncation distance
   * - Fraction f along the camera's axis
     - unsigned 12-bit, 0 integer and 12 fraction bits
   * - Distance d
     - signed 16-bit, 12 fraction bits, in units of the truncation distance
       (4,096 is one truncation distance, full scale -32,768 to 32,767)
   * - Weight w
     - unsigned 6-bit, 0 (empty) to 63
   * - Factor F
     - unsigned 16-bit, 15 fraction bits (0x8000 is 1.0)

Points
------

A point word holds x in bits 15:0, y in 31:16 and z in 47:32, all signed, the
confidence in bits 49:48 and the capture sequence in bits 57:50. Bits 63:58 are
ignored.

Each camera's sequence numbers rise, modulo 256, along its own stream. A capture
is a run of points with one sequence number. Sequence a is older than sequence b
when (b - a) mod 256 lies in 1 to 127. Two equal sequences are neither older nor
younger. The hub must never have points in the block whose sequences differ by
128 or more.

A point of confidence 0 is accepted and dropped. Otherwise each of its updates
carries the confidence as its weight, 1 to 3.

Voxelization
------------

Each camera has its own voxelizer. Camera 0 looks along +z and camera 1 along +y.
The voxelizer works with the core's copy of the configuration (see
`Configuration apply`_).

1. Subtract the origin: dx = x - ``ORIGIN_X`` as a signed 17-bit value, and dy, dz
   alike.
2. Shift: ix = dx >>> s (arithmetic, toward minus infinity), and iy, iz alike.
3. Range check: the point's own voxel is inside when 0 <= ix < 2 x ``BANKS``,
   0 <= iy < 32 and 0 <= iz < 16. A point whose own voxel is outside, or whose
   confidence is 0, is dropped and counted in ``POINTS_DROPPED``.
4. Fraction along the axis (dz for camera 0, dy for camera 1):
   f = (d mod 2^s) x 2^(12 - s), a 12-bit value. With s = 0, f = 0.
5. Multiply once: P = (f - 2048) x R, signed, with 24 fraction bits, and
   base = floor(P / 4096).
6. Four updates, for k = -1, 0, +1 and +2: the voxel at index i + k along the
   camera's axis (the other two indices are the point's), with distance
   d_k = clip(base - k x R) to -32,768 ... 32,767. Update k is dropped when its
   axis index lies outside the volume. Update 0 never does.

The value of update k is (f - k - 0.5) x R truncation distances, so voxels
between the camera and the surface are positive. Update -1 is nearest the camera.

Bank mapping
------------

Voxels are stored in pairs along x. The pair index is u = ix >> 1, from 0 to
``BANKS`` - 1, and ``half`` = ix[0] selects the voxel within the word.

* bank = (u + iy + iz) mod ``BANKS``
* word address = {iz[3:0], iy[4:0]}, 9 bits

The four updates of one point step along y or z, so they fall in four consecutive
banks (modulo ``BANKS``) and never share a bank. No camera looks along x, because
x is the pairing axis.

A word holds voxel 0 (``half`` = 0) in bits 23:0 and voxel 1 in bits 47:24. A
voxel holds the distance in bits 15:0, the weight in bits 21:16 and the camera
mask in bits 23:22 (bit 22 for camera 0, bit 23 for camera 1).

Update arithmetic
-----------------

A lane folds an update (half h, distance d_in, weight w_in from 1 to 3, camera c)
into the word that it reads. With the stored voxel (d_old, w_old, m_old):

* sum = w_old + w_in, from 1 to 66
* F = floor(w_in x 32768 / sum), so F is exactly 0x8000 when w_old = 0
* diff = d_in - d_old, signed 17-bit
* S = d_old x 32768 + diff x F, signed, 15 fraction bits
* revision A: d_new = floor(S / 32768), which drops the fraction bits
* revision B: d_new = S / 32768 rounded to nearest, ties away from zero
* w_new = min(sum, 63)
* m_new = m_old OR (1 << c)

The other voxel of the word is written back unchanged. F never exceeds 1, so
d_new lies between d_old and d_in in both revisions and the distance never
overflows. No saturation logic is built for it. For an empty voxel F is exactly
1, so the first update stores d_in exactly. The weight saturates at 63 and keeps
its factor from the unsaturated sum.

Worked cases, each a model test:

.. list-table::
   :header-rows: 1

   * - d_old, w_old
     - d_in, w_in
     - S / 32768
     - Revision A
     - Revision B
   * - 10, 1
     - -3, 1
     - 3.5
     - 3
     - 4
   * - 3, 1
     - -10, 1
     - -3.5
     - -4
     - -4
   * - -1, 1
     - 0, 3
     - -0.25
     - -1
     - 0
   * - anything, 0
     - 700, 2
     - 700
     - 700
     - 700

Revision B is built into revision A's hardware as a change of about ten cells a
lane (see `Revision B rounding`_).

Data flow and latencies
-----------------------

The core is one pipeline per camera up to the router, then one queue and one
lane per bank. Every latency below is fixed in the first RTL release (commit
b57ba03) and kept by every later one. The restructuring of the two loops (commit
07e5849) moved logic between existing stages and added only registers that
compute a flag one edge early, so no latency changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Job
   * - Skid
     - two entries
     - registered ``ready`` at the point port
   * - V1
     - voxelizer stage 1
     - origin subtract, shift, fraction, range and confidence check
   * - V2
     - voxelizer stage 2
     - multiply, bank sum
   * - V3
     - voxelizer stage 3
     - four distances, one-hot bank masks and addresses
   * - Head
     - router
     - one head a camera, holds the point, its bank masks and its order flag
       until it advances
   * - Transport
     - one register a bank
     - carries a granted update from the router to its queue
   * - Queue
     - ``QUEUE_DEPTH`` entries a bank
     - update FIFO
   * - Lane R, A, B
     - three stages
     - SRAM read, select and factor, multiply-add and write

From the skid to the head, each stage holds its point until the next stage takes
it, and takes a new point at an edge where it is empty or its point leaves. A
point accepted at the port at edge e can be in V1 at e+1, V2 at e+2, V3 at e+3
and the head at e+4. A dropped point leaves V3 at the next edge without entering
the head, and is counted as dropped.

A head that advances at edge g writes its updates into the transport registers
at g, and they enter their queues at g+1. A lane can issue an entry from edge
g+2 on.

Accept loop
-----------

Each camera has one head. A head holds one point with up to four updates, so up
to four target banks. V3 hands them over as one-hot masks over the banks, one for
each update, and the head keeps these masks and their OR, the point's bank mask.
In every cycle the router decides, from its own registers only, which heads
advance.

1. Order: a head is blocked while the other camera holds an older point anywhere
   in the block (its skid entries, V1, V2, V3 or its head), dropped points
   included. Each head keeps the result in a register, ``order_blocked``, that is
   written one edge ahead (see below).
2. Contention: a bank that is in both heads' masks while both heads are valid and
   neither is blocked is contested. Both heads then carry equal sequences. One
   flag, ``tie_owner``, for all banks, names the camera that wins every contested
   bank. It is 0 after reset and toggles at an edge where there is a contested
   bank and its winner advances.
3. Space: the router keeps a credit count for each bank, the number of entries
   granted to it and not yet seen popped. It adds one at each grant and takes one
   a cycle after the lane pops, when the lane's registered pop reaches the
   router. A bank has space while its count is below ``QUEUE_DEPTH``.
4. A head advances when it is valid, its ``order_blocked`` is clear, and every
   bank in its mask has space and is either uncontested or won. All four updates
   then enter the transport registers at the same edge. Both heads can advance
   at one edge when their banks are disjoint.

Points of equal sequence from the two cameras may therefore enter one bank in
either order. Each bank keeps the two cameras in sequence order otherwise.
Neither camera starves: after a contested grant the other camera wins the next.

At each edge the router writes ``order_blocked`` for the block as it will be
after that edge. It compares the sequence that the head will hold (the incoming
point's when the head loads, otherwise its own) with every point of the other
camera that stays in the block: a point accepted at its port in that cycle, its
two skid entries, V1, V2, its kept point in V3, and its head unless that head
advances at the edge. A dropped point in V3 leaves at the edge and is left out,
but it was compared while it was in V2. The flag therefore holds, in every cycle,
the result of rule 1 for the contents of the block in that cycle.

Each transport register takes its source from the heads' registers alone. It
takes camera 1 when camera 1 targets the bank and camera 0 does not or is
blocked, or when camera 1 owns a contest for the bank, and camera 0 otherwise.
Only its load enable comes from the grant. At most one head is granted a bank,
so the source is right whenever the register loads.

The accept loop starts at the heads' valid bits, masks and order flags, the
credit counters and ``tie_owner``. It runs through one term for each bank and the
AND over the banks to each head's advance, and ends at the grants, the credit
counters, the transport register enables, ``tie_owner``, the heads, the order
flags and, through the voxelizer's stage enables and the skid, the port
``ready`` registers. The loop must reach every bank in one cycle. The first RTL
release decoded binary bank numbers in the head and compared sequences inside
the loop. The current RTL decodes the banks in V3 and registers the order check,
so the loop reads only router registers and holds no decoder or sequence
compare. For the same reason the voxelizer's stage enables take the router's
``ready`` at their last gate, and the skid's refill select does not depend on it.
The restructured RTL matches the first release cycle for cycle at every port
(run record *Cycle match*).

Update lane
-----------

A block-wide ``phase`` register is 0 in the first cycle after the core reset ends
and toggles every cycle. A lane issues at most one update every two cycles, and
only at an edge that ends a cycle with ``phase`` 0. Reads therefore fall on those
edges and writes on the others, and the single SRAM port never sees both at once.

An update issued at edge t is read from the SRAM at t. The read data is
registered at t+1 (stage R). Stage A selects the word, picks the voxel, subtracts
and looks up the factor, and is registered at t+2. Stage B does the multiply-add
and builds the word, which is written into the SRAM and into the forwarding
register at t+3.

An update issued two cycles after a same-word predecessor reads the SRAM before
that predecessor's write, so stage A takes the whole word from the forwarding
register instead. The forwarding register holds the two voxels of the word
written at the previous edge, the updated one and the other one, so that stage A
picks the half itself. An update issued four or more cycles after a same-word
predecessor reads the SRAM after that write. Stage A and stage B therefore form
the two-cycle lane loop.

The lane decides at edge t+1 whether stage A forwards. It compares the word
address and ``half`` of the issued update with those of the update in stage B,
whose word is written at that edge, and registers a hit flag and a same-half
flag. Stage A reads the two flags to choose between the read register and the
two forwarding voxels. The selects of stage A's voxel multiplexers are therefore
flops, and the lane loop from the forwarding register through stages A and B
holds no address compare. In the first RTL release the forwarding register also
held the address and ``half``, and stage A made the compare itself.

A hit is registered only when the predecessor is in stage B at edge t+1, so a
forwarded word is used only in the cycle after its write. The brick engine writes
the SRAM without passing through the forwarding register, and a page operation
starts only with the lanes idle, so the first update after a page in takes its
word from the SRAM.

The SRAM's read data comes 6.4 ns after the clock at the slow corner, so it is
registered straight from the macro pins, and stage A starts from that register.

Revision B rounding
-------------------

Revision A computes S in a radix-4 Booth multiplier with a 4-2 compressor tree,
after "Reconfigurable Multi-Precision Multipliers for Energy-Efficient CNN
Acceleration", section 3.1, without its precision modes. The tree adds d_old as an
addend row and a rounding-bias row over the 15 fraction columns. The bias row
holds the net ``round_bias`` in columns 0 to 13 and 0 in column 14. The final
adder's integer part is a carry-select adder whose select is the net
``round_select``.

.. list-table::
   :header-rows: 1

   * - Net
     - Revision A
     - Revision B
   * - ``round_bias``
     - tied low
     - tied high, a bias of one half minus one LSB
   * - ``round_select``
     - carry out of the fraction part
     - that carry, or (fraction all ones and the non-incremented integer sum
       non-negative)

The two terms of revision B's select never hold together, so one increment
serves. Both nets keep their names through synthesis and layout. The ECO takes
its cells from a spare-cell cluster beside each lane's final adder. The ID
register's revision field changes in the same ECO.

Queues and credits
------------------

Each bank queue is a FIFO of ``QUEUE_DEPTH`` entries of 29 bits: word address
(9), ``half`` (1), distance (16), weight (2) and camera (1). A lane pops the head
entry at the edge where it issues it. The lane registers its pop, and the router
sees that register one cycle later, so a bank's credit count is never below its
queue's occupancy.

Configuration apply
-------------------

The core keeps its own copy of ``VOXEL_SHIFT``, the three origins and
``TRUNC_RECIP``, and every point uses one copy throughout.

1. Software writes the registers, then writes 1 to ``CTRL.APPLY``. The bit reads
   1 until the core acknowledges.
2. The core holds both point ports off: ``pt0_ready`` and ``pt1_ready`` fall at the
   next edge.
3. The core waits until both ``ready`` outputs have been low for a whole cycle and
   the skids, voxelizers and heads are empty. Queues and lanes may still be busy,
   because they no longer read the configuration.
4. In a cycle in which the request is still set, the core copies the registers
   and raises its acknowledge. It copies them once more at the next edge if the
   request is still set, so that its copy holds the values that the register
   file holds when it first sees the acknowledge. The register file then clears
   ``CTRL.APPLY``, the core drops its acknowledge, and the ports are released.

An apply under full traffic therefore completes in bounded time: the heads drain
into queues that lanes empty at one entry every two cycles, so 64 core cycles
from the write of ``CTRL.APPLY`` cover every case at 10 to 14 banks. When the
core reset ends, the core copies the registers before ``pt0_ready`` or
``pt1_ready`` first rises. A register reset alone clears a pending apply and
leaves the core's copy and its traffic alone.

Page operations
---------------

The brick engine runs one page operation at a time, requested by writing
``CTRL.START`` with ``CTRL.PAGE_OP``: out (read only), in (write only) or swap
(read, then write, each word).

1. The core holds both point ports off, like an apply.
2. It starts the operation at one edge, once both ``ready`` outputs have been low
   for a whole cycle and the skids, voxelizers, heads, transport registers,
   queues and lanes are all empty.
3. It visits word address 0 in banks 0 to ``BANKS`` - 1, then address 1, and so
   on: beat i is address i div ``BANKS`` in bank i mod ``BANKS``, from 0 to
   512 x ``BANKS`` - 1. At most one word moves each cycle, so a bank is touched at
   most once every ``BANKS`` cycles.
4. The ports stay held until the last beat, then the core acknowledges.

Beat 0 of a page out or swap carries ``brk_out_first``. A page in or swap
discards incoming beats until one carries ``brk_in_first``, which is beat 0.
This realigns the two sides after a core reset has cut a page short. A start
written while an operation is pending or runs, or while the core is in reset, is
refused and flagged in ``STATUS.REFUSED``. An apply and a page request that are
both pending are served apply first.

The SRAMs are not initialized. Page a volume in (zeros for an empty one) before
fusing.

Counters
--------

The three counters count in the core domain, because up to ``BANKS`` lanes write
at one core edge. The register file reads them as synchronous data. Each counter
registers its increment first. A handshake or a dropped point at edge e is
counted from edge e+1, and a lane write to the SRAM at edge e from edge e+2.
``POINTS_ACCEPTED`` counts handshakes on both point ports, ``POINTS_DROPPED`` counts
points dropped at V3 (confidence 0 or own voxel outside), and ``UPDATES_WRITTEN``
counts lane writes to the SRAMs. Page operations are not counted. Each wraps at
2^32 and is cleared only by the core reset.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 8.333 ns
     - everything but the register file
   * - ``clk_reg``
     - 16.666 ns
     - ``axil_regs``

``clk_reg`` is divided from ``clk_core`` outside the block, and its rising edges
coincide with every other rising edge of ``clk_core`` at the pins. Paths between
the two are timed as synchronous. The ``clk_reg`` tree is built to the insertion
delay of the ``clk_core`` tree at the register file, and the constraints keep a
pin-skew allowance on every path between the clocks (see :doc:`integration`).

Each domain has its own active-low reset, ``rst_core_n`` and ``rst_reg_n``. Each
passes through a two-stage synchronizer (``reset_sync``) in both directions, so
both its assertion and its release take effect at a clock edge of its own
domain, two edges after the pin changes. Hold a reset pin low for at least four
cycles of its clock, with the clocks running. No port accepts a transfer while the
logic behind it is in reset. At power-up the outputs are undefined until a reset has
taken effect, so the hub and the bridge must ignore them until each reset pin has
been low for three edges of its clock.

A core reset alone clears the skids, voxelizers, router, queues, lanes, brick
engine, counters and control, drops ``pt0_ready``, ``pt1_ready``, ``brk_in_ready``
and ``brk_out_valid``, and aborts a page operation. A point taken at the edge at
which the core reset takes effect is lost with the pipelines' contents. The SRAMs
keep their contents, and each word holds either its old value or a completed
update. A pending apply stays pending and is served after the reset. A pending
page request is cleared.

A register reset alone returns the registers to their reset values and clears a
pending apply or page request, and the AXI4-Lite port accepts nothing until it
ends. A page operation that the core starts at or before the edge at which the
register reset takes effect runs to its end. Until it ends, ``CTRL.START`` and
``STATUS.PAGE_BUSY`` read 1 and ``CTRL.PAGE_OP`` reads 0.

The clears of a reset that takes effect at one edge settle before the next edge.
The paths from each synchronizer through the clears meet setup and hold at the
SRAMs' enables, write enable and address, at the ports and at the other clock's
registers, so no SRAM access, port transfer or sampled flag sees a clear that is
still changing. The SRAMs' data and bit mask are not held to this, because the
enable is already low at that edge. Neither are the registers and clock gates of
the reset's own clock, which are held in the reset or hold data that no valid
flag qualifies until after it.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - both pins driven in phase at 25 MHz (40 ns)

Every flop is a scan flop on one of 16 chains (``scan_in[15:0]``,
``scan_out[15:0]``), and no chain mixes the two clocks. ``test_mode`` bypasses the
reset synchronizers. Register groups are clock-gated through ``clock_gate``, whose
test enable is ``scan_en``.

Bank count
----------

``BANKS`` is chosen after the first synthesis so that the synthesized logic cells
(buffers and ties aside) come nearest 31,000. Ten banks come nearest, so
``BANKS`` is 10.

The first estimate of about 31,000 cells at twelve banks is corrected here from
the synthesis trials at twelve and ten banks. The block is a fixed part and a
slice for each bank:

.. list-table::
   :header-rows: 1

   * - Part
     - Logic cells
     - Registers
   * - Fixed part: skids, voxelizers, router, brick engine, control and
       register file
     - about 8,100
     - 2,298
   * - Each bank: lane with its multiply-add and factor table, and queue
     - about 3,160
     - 466
   * - Planned at ten banks
     - about 39,700
     - 6,958
   * - Planned at twelve banks
     - about 46,100
     - 7,890

The first estimate left about 1,900 cells for each bank. A bank needs about
3,160, because its registers alone are 466 cells. The queue keeps its eight
entries in flops (243 registers), a depth that the throughput goal needs, and
the lane keeps 223 registers for its two-cycle forwarding loop, the stored word
and the pipeline of the multiply-add. Every register is a single-bit cell that
becomes a scan flop, and the factor table is decoded into gates, since the kit's
library has no ROM. The design is compared with this plan in the README.

Floorplan
---------

The outline is a rectangle of 1.6 to 1, long edge north, whose core is sized so
that the synthesized cells before scan plus the macros fill 52% of it. The macros
stand in two columns against the core's west and east edges, each with
ceil(``BANKS`` / 2) macros, long edge east to west, facing their lane channels in
pairs. The spine between the columns holds the voxelizers under their north pins,
the router and the brick engine. Each lane lies in its channel against its
macro's pins. Signals route on Metal2 to Metal5, and only Metal5 crosses a macro.
The grid joins Metal1 rails to TopMetal1 stripes north to south, which carry the
supply pins. Metal5 stripes run east to west over each SRAM and cross its Metal4
supply pins. TopMetal2 stays empty for the chip.

Low-power derivative
--------------------

The low-power derivative holds each bank's 512 words in two
RM_IHPSG13_1P_256x48_c2_bm_bist macros instead of one 512x64 macro with 16 bits
masked off. Address bit 8 chooses the macro, and only the addressed one is enabled
for a read or a write. The read data come from the macro that was read, as bit 8
was registered at the read, because a macro holds its data until its own next read
while the other one may be written meanwhile. Ports, clocks, modes, budgets,
registers and behaviour are those of the design above, cycle for cycle. Its views
carry the cell name ``almada_tsdf_lp``. By the two macros' Liberty files at the
typical corner, a read takes 37.82 and a write 48.44 units of internal energy,
against 68.90 and 80.02 for the 512x64, and the slow corner's clock to read data
is 5.26 ns against 6.42 ns. Build it with ``make VARIANT=lp``.

Floorplan of the low-power derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows the same rule: a rectangle of 1.6 to 1, long edge north,
whose core the synthesized cells before scan (687,706 um2) and the twenty macros
(1,417,018 um2) fill to 52%. That gives a core of 2,546.4 x 1,591.4 um. Each
bank's two macros stand one above the other, the upper one facing south and the
lower one north, so that both face the lane's channel between them and their equal
pins lie across it from each other. The table derives the arrangement and the
three that were rejected.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Lane channel
     - Rows beside a lane
     - Spine
     - Outcome
   * - Two columns of five stacked pairs
     - 56.7 um
     - 26,700 um2
     - 1,293 um
     - rejected: below the 60 um that the macro script allows, and under half
       of what a lane needs
   * - Two columns of pairs side by side
     - 137.8 um
     - 79,950 um2
     - 40 um
     - rejected: no room for the voxelizers, router and engine
   * - Three columns of stacked pairs (4, 3, 3 banks)
     - 137.8 um
     - 79,950 um2
     - two strips of about 330 um
     - rejected: the middle column parts the spine under the north pins, and
       the far lanes' buses cross another column's channels
   * - Four stacked pairs in each side column, two in a middle column against
       the south edge
     - 137.8 um
     - 79,950 um2 (side), 72,650 um2 (middle)
     - 1,293 um, over its whole width for the north 800 um
     - chosen

A lane's channel is the core height less eight macro heights and three 30 um
gaps between the backs of neighbouring banks, divided by the four banks of a side
column: (1,591.4 - 8 x 118.78 - 3 x 30) / 4 = 137.8 um. The pin-side halos of
8 um leave 121.8 um of rows (32 rows). In a side column the rows run 656.5 um from
the core's edge to the spine, and under a middle pair 596.5 um, with the spine on
either side. A lane alone synthesizes to 42,016 um2 of cells (40,915 um2 in the
512x64 design, ``tools/unit_area.tcl``), which at the placement density of 0.62
needs about 67,800 um2 of rows. Each channel holds one lane, where a channel of
the 512x64 design (200.4 um, 155,700 um2 of rows) held two, about 77,900 um2 each.

The middle column is 780.7 um high and stands at the centre of the spine, with
348.6 um of rows on either side. The spine keeps its full 1,293.3 um over the
north 800 um, where the voxelizers, the router, the brick engine, the control and
the register file lie. The north pins keep the hub's order over the spine's
thirds: camera 0 (66 pins at 2.4 um, 158 um) centred at x = 902 um, camera 1 at
1,333 um and the brick port (102 pins, 245 um) at 1,764 um, so that the row spans
823 to 1,887 um of the spine's 687 to 1,980 um. The register port and the clocks
(102 pins at 1.26 um) face the west column's first channel and the scan pins (34)
its second.

The point buses run south from their pins into the voxelizers in the spine's west
and middle thirds, and the brick bus into the engine in its east third. Each
lane's buses (its queue's update word, the engine's address and data and the read
data back) leave the router and the engine and run west or east along the spine
to the side columns' channel mouths at x = 687 and 1,980 um, at channel centres of
y = 1,420, 1,016, 611 and 207 um, or south past the middle column to its channel
mouths at x = 1,025 and 1,642 um, at y = 611 and 207 um. No lane's bus crosses
another bank's channel. Banks 0 to 3 stand in the west column from north to
south, 4 and 5 in the middle column and 6 to 9 in the east column.

The grid is the same. The macros' Metal4 supply strips (the shortest, VDD!, is
38.8 um high) are crossed by the Metal5 stripes at their 25.2 um pitch in either
orientation. The run record *First placement, low-power derivative* compares the
first placement with this derivation.

Speed grade of 140 MHz
----------------------

The speed grade is the low-power derivative closed at 140 MHz: ``clk_core`` at
7.142 ns and ``clk_reg`` at 14.284 ns, with the same ports, registers, memories,
behaviour, outline and pin positions, so that a chip can take either part in the
same place. The port budgets stay in nanoseconds (points 3.3, brick 3.75 and
AXI4-Lite 8.3 ns), since the hub and the bridge keep their own delays. Build it
with ``make VARIANT=140``. Its views carry the cell name ``almada_tsdf_140``, and
the constraints take the core period from ``CORE_PERIOD_NS``.

Stage budgets
~~~~~~~~~~~~~

The table takes each group's shortest closing period in the derivative's
sign-off (run 38, the period less its setup slack at 8.333 ns) and adds the
0.055 ns that the delivered fill costs (run 39's grounded-fill bound). The last
column is the room at 7.142 ns, or the time that must be found, before a design
margin of 0.1 ns on each stage at placement.

.. list-table::
   :header-rows: 1

   * - Group
     - Revision A with fill
     - Revision B with fill
     - At 7.142 ns
   * - Brick engine's page flag to the far banks' SRAM data
     - 7.356 ns
     - 
     - A: 0.214 ns short
   * - Lane stage B to the forwarding register
     - 6.958 ns
     - 7.997 ns
     - A: 0.184 ns room; B: 0.855 ns short
   * - Lane stage B to the SRAM data
     - 6.866 ns
     - 7.953 ns
     - A: 0.276 ns room; B: 0.811 ns short
   * - Lane stage A
     - 6.691 ns
     - 6.691 ns
     - 0.451 ns room
   * - SRAM read
     - 6.594 ns
     - 6.595 ns
     - 0.547 ns room
   * - Input ports
     - 6.751 ns
     - 6.752 ns
     - 0.390 ns room
   * - Output ports
     - 6.659 ns
     - 6.659 ns
     - 0.483 ns room
   * - Accept loop
     - 5.924 ns
     - 5.924 ns
     - 1.218 ns room

Revision B's two lane stages take 6.691 + 7.997 = 14.688 ns against two periods
of 14.284 ns. Stage A is the same in both revisions, because revision B is
metal-only, so with the margin it can take at most 0.351 ns from stage B, and at
least 0.855 + 0.1 - 0.351 = 0.604 ns must leave stage B outright. Revision B's
rounding costs 1.04 ns of stage B in the derivative (7.942 against 6.903 ns on the
same path): the tie test starts from the compressor's rows, its select waits for
the integer sum's sign, and both are built after routing from spare cells of the
smallest drive.

Rounding in the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The speed grade's multiply-add holds revision B's rounding in revision A, switched
by the bias tie. With the bias low it truncates, as revision A must. Revision B
only ties the bias high, so its stage B is revision A's stage B with the tie path
live, and it keeps every cell, size and place that revision A's layout gave it.

- The tie test comes from the operands. The fraction columns hold the product's
  low 15 bits, and they are exactly one half when the two operands' lowest set
  bits lie 14 columns apart in total: with the difference 2^s x d and the factor
  2^t x f, d and f odd, the product is 2^(s+t) x df with df odd. The test is a
  one-hot of each operand's lowest set bit and an OR of 15 pairs, read from stage
  B's registers, so it is ready long before the compressor's rows.
- The integer sum's sign comes from a prefix tree of its own over the integer
  columns, in four levels, beside the two adders.
- The sign chooses, in one gate, between the two early selects: the fraction's
  carry for a negative sum, and the carry or the tie for any other. That select
  then drives the result's multiplexer between the integer sum and the sum plus
  one. Forming both rounded results and letting the sign choose between them
  last takes 32 more multiplexers a lane for the same timing.

The sign still comes from the integer sum. With an old weight of 2 and a new
weight of 1 (factor 10922, difference 8192), an old distance of -2731 with a new
one of 5461 gives exactly -0.5, and -2730 with 5462 exactly +0.5. Both have the
same operand signs, difference, factor and weights, so no earlier signal tells
them apart. Revision B gives -1 and +1, and revision A -1 and 0. Both cases are
in the lane's unit test.

Revision A's low bias makes the tie path a constant to the timer, so the flow
repairs setup a second time with every bias net on a temporary tie-high cell,
and revision B's paths get the same repair as revision A's. Revision A pays one
gate between the sign and the result's multiplexer, which its 0.184 ns of room
takes.

Brick engine's page flag
~~~~~~~~~~~~~~~~~~~~~~~~

The engine's page flag selects every lane's SRAM port, so in the derivative one
register drove the data and address selects of all ten banks, through 2.3 ns of
wire and small buffers from the spine's east third. The speed grade gives each
bank a copy of the flag. Each copy starts on its own value, which equals the
flag's at every edge, so it takes the same next value, and the layout places it
by its own bank. No port sees a difference, and an assertion in the engine
checks in simulation that every copy follows the flag.

The speed grade keeps the derivative's core of 2,546.40 x 1,591.38 um rather
than sizing its own from its cells, which would be 4,286,426 um2 of die.
Synthesis is timed at 7.5 ns, and the layout is repaired and signed off at
7.142 ns. Timed at 7.142 ns, synthesis gives 2,129,643 um2 of cells and macros,
52.55% of that core, over the starting utilization of 52% (within half a point);
at 7.5 ns it gives 2,121,665 um2, 52.36%. Layout repair closes the difference,
since synthesis estimates the lanes' paths more than 1 ns slower than the routed
layout turns out.

Everything else is the derivative's: the outline of 2,606.88 x 1,629.18 um and
its pins, the macro arrangement, scan and clock gating, the grid, fill, spares
and revision B as a metal-only stepping. The power goal is 86.2 mW at the typical
corner, the derivative's 70.35 mW scaled to 140 MHz with 5% added, so that the
speed is not bought with wasted energy.

Verification
------------

The Python model in ``model/`` is the reference for every number above. The
top-level testbench in ``tb/`` checks the design from its ports, and its scoreboard
reads the volume back through the brick port. Two Murphi models in ``model/murphi``
check the accept protocol and one lane's pipeline. Run them with ``make model``.

Accept model
~~~~~~~~~~~~

The accept model works at message level. Pipeline moves, the transport register,
queue entry, the lane's pop and the pop reaching the router are separate steps
with any delay between them. A router edge is one atomic decision from the
current state. An update that reaches a full queue, and a pop that arrives with a
credit of 0, are errors. The model checks per-bank order, atomic advance, that
heads advancing together share no bank, that contested heads carry equal
sequences, fairness and freedom from deadlock.

Per-bank order is checked as follows: no update enters a bank after an update of
a younger point of the other camera that advanced while this older point was
already in the block. A point that the hub delivers later is not covered. Fairness
is counted in bypasses, where the winner of a contested bank advances while the
loser's head waits. At most one bypass is allowed for each waiting head point.

It leaves out cycle timing, the phase, update contents and addresses, apply, page
hold-off and resets. It has 4 banks, queues of depth 1, two pipeline slots before
each head, two points per camera with targets of two consecutive banks, and
sequences modulo 4. Variants that check only the heads for older points, or that
give camera 0 every tie, fail as expected. The model makes the order check on the
current state, as the first RTL release did. The registered flag of the current
RTL holds the same result in every cycle (see `Accept loop`_).

Lane model
~~~~~~~~~~

The lane model runs one lane cycle by cycle with its single-port SRAM, stages R, A
and B, the forwarding register and the issue parity, against a shadow memory that
applies updates in order. It checks the memory after every write, the word that
stage A uses, that no edge has both a read and a write, and that the lane always
drains. It leaves out page operations, resets and the camera mask, and uses 2
words, distances of -1 to 1, input weights of 1 and 2 and a weight limit of 2.
Variants that issue at any gap of two or more cycles, that do not forward, or
that forward only the updated voxel, fail as expected. The model keeps the address
with the forwarding register and compares it in stage A, as the first RTL release
did. The current RTL registers the same compare one edge earlier (see `Update
lane`_), so stage A uses the same word in every cycle.

Units
-----

Every unit but the wrappers and ``booth_mul_add`` takes a clock, the
synchronized reset of that clock and ``scan_en`` (the test enable of its clock
gates). ``axil_regs`` runs on ``clk_reg`` and the others on ``clk_core``. Valid
bits, counters and state clear asynchronously on the synchronized reset, whose
assertion and release are both synchronous. Many data registers behind clock
gates have no reset.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Contents
   * - ``point_skid``
     - 2
     - two-entry skid buffer with a registered ``ready``, held off by
       ``hold``. It exports both entries' valid and sequence for the order check.
   * - ``voxelizer``
     - 2
     - V1 to V3 and one ``booth_mul_add``. It exports each stage's valid and
       sequence, and gives the router one point with its sequence, weight and
       ``half``, and for each of its four updates a one-hot bank mask, a word
       address and a distance.
   * - ``bank_router``
     - 1
     - heads with their bank masks and ``order_blocked`` flags, ``tie_owner``,
       credit counters, grants and the transport registers
   * - ``bank_queue``
     - ``BANKS``
     - FIFO with a registered valid flag, written from the transport register,
       popped by its lane
   * - ``update_lane``
     - ``BANKS``
     - issue, stages R, A and B, forwarding register with its registered
       compare, factor table, one ``booth_mul_add`` and one ``voxel_sram``. It
       lends its SRAM port and its read register to the brick engine during a
       page operation.
   * - ``booth_mul_add``
     - ``BANKS`` + 2
     - combinational radix-4 Booth array, 4-2 compressor tree with addend and bias
       rows, fraction adder and carry-select integer adder
   * - ``brick_engine``
     - 1
     - page out, in and swap, with a six-entry output FIFO for back-pressure
   * - ``core_control``
     - 1
     - point-port hold, drain detection, configuration copy, apply and page
       handshakes with the register file, ``phase``, counters
   * - ``axil_regs``
     - 1
     - AXI4-Lite slave and register file on ``clk_reg``
   * - ``voxel_sram``
     - ``BANKS``
     - wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist: bits 8 to 55 used with the two
       voxels interleaved, other write-mask bits low, ``A_DLY`` high, BIST inputs
       tied off
   * - ``clock_gate``
     - many
     - wrapper of sg13g2_slgcp_1, test enable ``scan_en``
   * - ``reset_sync``
     - 2
     - two-stage synchronizer of one reset, bypassed by ``test_mode``

The units exchange the signals below, named at the port of the sending unit.
Widths are given where they are wider than one bit, for one camera or one bank.
``lane_read`` and ``lane_write`` carry one bit for each bank, and the other
outputs of the brick engine are shared by all lanes. The four update slots of a
point hold updates -1, 0, +1 and +2 from the low bits up.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Meaning
   * - ``core_control``
     - ``point_skid``
     - ``hold``
     - holds ``ready`` low from the next edge
   * - ``point_skid``
     - ``voxelizer``
     - ``out_valid``, ``out_data`` (58)
     - point word without bits 63:58
   * - ``voxelizer``
     - ``point_skid``
     - ``in_ready``
     - V1 can take the point
   * - ``point_skid``
     - ``bank_router``
     - ``entry_valid`` (2), ``entry_sequence`` (16)
     - both entries, for the order check
   * - point port
     - ``bank_router``
     - ``port_push``, ``port_sequence`` (8)
     - a point accepted at the port in this cycle, for the order check
   * - ``core_control``
     - ``voxelizer``
     - ``voxel_shift`` (4), ``origin_x``, ``origin_y``, ``origin_z``,
       ``trunc_recip`` (16 each)
     - the core's copy of the configuration
   * - ``voxelizer``
     - ``bank_router``
     - ``out_valid``, ``out_sequence`` (8), ``update_weight`` (2),
       ``update_half``
     - the kept point in V3
   * - ``voxelizer``
     - ``bank_router``
     - ``update_bank_mask`` (4 x ``BANKS``), ``update_address`` (36),
       ``update_distance`` (64)
     - the four updates. A dropped update's mask is 0.
   * - ``voxelizer``
     - ``bank_router``
     - ``stage_valid`` (3), ``stage_sequence`` (24)
     - V1 to V3, for the order check
   * - ``bank_router``
     - ``voxelizer``
     - ``point_ready``
     - the head can take a point at this edge
   * - ``voxelizer``
     - ``core_control``
     - ``dropped``
     - a dropped point leaves V3 at this edge
   * - ``bank_router``
     - ``bank_queue``
     - ``queue_write_valid``, ``queue_write_data`` (29)
     - the transport register
   * - ``bank_queue``
     - ``update_lane``
     - ``read_valid``, ``read_data`` (29)
     - the oldest entry
   * - ``update_lane``
     - ``bank_queue``
     - ``queue_pop``
     - the lane issues the oldest entry at this edge
   * - ``update_lane``
     - ``bank_router``
     - ``popped``
     - the registered pop, which returns a credit
   * - ``core_control``
     - ``update_lane``
     - ``phase``
     - issue parity
   * - ``core_control``
     - ``brick_engine``
     - ``page_start``, ``page_operation`` (2)
     - starts a page operation
   * - ``brick_engine``
     - ``core_control``
     - ``done``
     - the page operation has ended
   * - ``brick_engine``
     - ``update_lane``
     - ``active``, ``lane_read``, ``lane_write``, ``lane_address`` (9),
       ``lane_write_data`` (48)
     - the SRAM port during a page operation
   * - ``update_lane``
     - ``brick_engine``
     - ``read_data`` (48)
     - the lane's read register
   * - ``update_lane``
     - ``core_control``
     - ``wrote``, ``idle``
     - a lane write for the counter, and the drain check
   * - ``point_skid``, ``voxelizer``, ``bank_router``, ``bank_queue``
     - ``core_control``
     - entry valid flags, ``empty``, ``transport_empty``, ``read_valid``
     - the drain check
   * - ``axil_regs``
     - ``core_control``
     - configuration registers, ``apply_req``, ``page_req``, ``page_op`` (2)
     - register values and requests
   * - ``core_control``
     - ``axil_regs``
     - ``apply_ack``, ``page_ack``, ``core_ready``, ``core_empty``,
       ``page_busy``, ``points_accepted``, ``points_dropped``,
       ``updates_written`` (32 each)
     - acknowledges, status and counters

Signals between the register file and the core are levels. The core samples
``apply_req`` and ``page_req`` and answers with ``apply_ack`` and ``page_ack``, which
it holds until the request falls. The register file clears a request when it sees
the acknowledge, and clears a pending page request while ``core_ready`` is low.
