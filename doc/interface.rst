Saddleback-DBF interface specification
======================================

The block ``saddleback`` has four data interfaces, a register interface and
the clock, reset and scan ports. Every data interface uses valid and ready. A
transfer happens at a rising edge of the interface's clock at which both are
high. Every input port is registered inside the block, either by a flop as
the first stage or, for a ready input, by at most one level of enable logic
ahead of the first flop. Every output port comes straight from a flop.

The block holds an output's valid and its data steady until the transfer, and
only a reset takes valid down before that. Data outputs have no meaning while
their valid is low.

Three revisions are built. ``saddleback`` is the base revision of release 1.2.
``saddleback_fix`` carries the one change made after RTL freeze, ``STATUS``
bit 3, in metal on the base layers of ``saddleback``, and ``saddleback_eco``
is the I/O ECO of ``saddleback_fix``. Where the revisions differ, the text
names them.


Block format
------------

A block is 4x4 samples of 10 bits, 160 bits in all. Sample (r, c) with row r
and column c from 0 to 3 lies at bits [(4 r + c) x 10 +: 10], and row 0 is the
top row. The same layout is used at the decoder port, at the SAO port and
inside the block. Components are numbered 0 for Y, 1 for Cb and 2 for Cr.


Ports
-----

Budgets are the external delays in functional mode, counted from the mean
clock arrival at the port registers. In shift mode every port has 40% of the
10 ns period. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loads 5 fF.
The ECO revision changes only the budgets marked ECO.

Clock, phase, reset and scan (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 14 42

   * - port
     - dir
     - width
     - clock
     - budget
   * - ``clk``
     - in
     - 1
     - clock
     - 909 ps period (func), 10 ns (shift)
   * - ``axi_phase``
     - in
     - 1
     - ``clk``
     - 364 ps in (40%)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 364 ps in (40%)
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 364 ps in (40%)
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - 364 ps in (40%)
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - 364 ps out (40%)

Decoder input (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 14 42

   * - port
     - dir
     - width
     - clock
     - budget
   * - ``dec_valid``
     - in
     - 1
     - ``clk``
     - 365 ps in (ECO: 455 ps)
   * - ``dec_ready``
     - out
     - 1
     - ``clk``
     - 365 ps out
   * - ``dec_data``
     - in
     - 160
     - ``clk``
     - 365 ps in (ECO: 455 ps)
   * - ``dec_side``
     - in
     - 32
     - ``clk``
     - 365 ps in (ECO: 455 ps)

SAO output (east edge, ECO: east half of the north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 14 42

   * - port
     - dir
     - width
     - clock
     - budget
   * - ``sao_valid``
     - out
     - 1
     - ``clk``
     - 365 ps out (ECO: 480 ps)
   * - ``sao_ready``
     - in
     - 1
     - ``clk``
     - 365 ps in
   * - ``sao_data``
     - out
     - 160
     - ``clk``
     - 365 ps out (ECO: 480 ps)
   * - ``sao_tag``
     - out
     - 16
     - ``clk``
     - 365 ps out (ECO: 480 ps)

Spill and fill (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 14 42

   * - port
     - dir
     - width
     - clock
     - budget
   * - ``spill_valid``
     - out
     - 1
     - ``clk``
     - 410 ps out
   * - ``spill_ready``
     - in
     - 1
     - ``clk``
     - 410 ps in
   * - ``spill_data``
     - out
     - 64
     - ``clk``
     - 410 ps out
   * - ``spill_index``
     - out
     - 16
     - ``clk``
     - 410 ps out
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - 410 ps in
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - 410 ps out
   * - ``fill_data``
     - in
     - 64
     - ``clk``
     - 410 ps in
   * - ``fill_index``
     - in
     - 16
     - ``clk``
     - 410 ps in

AXI4-Lite (south edge)
~~~~~~~~~~~~~~~~~~~~~~

Every AXI port is timed against ``clk_axi`` with 820 ps of its 1,818 ps
period.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 14 42

   * - port
     - dir
     - width
     - clock
     - budget
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``clk_axi``
     - 820 ps in
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``clk_axi``
     - 820 ps in
   * - ``s_axi_awready``
     - out
     - 1
     - ``clk_axi``
     - 820 ps out
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``clk_axi``
     - 820 ps in
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``clk_axi``
     - 820 ps in
   * - ``s_axi_wready``
     - out
     - 1
     - ``clk_axi``
     - 820 ps out
   * - ``s_axi_wdata``
     - in
     - 32
     - ``clk_axi``
     - 820 ps in
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``clk_axi``
     - 820 ps in
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``clk_axi``
     - 820 ps out
   * - ``s_axi_bready``
     - in
     - 1
     - ``clk_axi``
     - 820 ps in
   * - ``s_axi_bresp``
     - out
     - 2
     - ``clk_axi``
     - 820 ps out
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``clk_axi``
     - 820 ps in
   * - ``s_axi_arready``
     - out
     - 1
     - ``clk_axi``
     - 820 ps out
   * - ``s_axi_araddr``
     - in
     - 12
     - ``clk_axi``
     - 820 ps in
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``clk_axi``
     - 820 ps out
   * - ``s_axi_rready``
     - in
     - 1
     - ``clk_axi``
     - 820 ps in
   * - ``s_axi_rdata``
     - out
     - 32
     - ``clk_axi``
     - 820 ps out
   * - ``s_axi_rresp``
     - out
     - 2
     - ``clk_axi``
     - 820 ps out

``clk_axi`` is made inside the block from ``clk`` and ``axi_phase``, as the
specification's section on clocks describes. Its rising edges are the rising
edges of ``clk`` that start a cycle of the 550 MHz AXI clock.


Decoder side band
-----------------

Each block at the decoder port carries ``dec_side``. The decoder keeps every
field within its range, and the block does not check them.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 1:0
     - ``bs_left``
     - Boundary strength of the left edge, 0 to 2. For chroma, the luma value
       at the start of the edge segment.
   * - 3:2
     - ``bs_top``
     - Boundary strength of the top edge, 0 to 2, chosen in the same way.
   * - 10:4
     - ``qp``
     - QpY of the coding unit, two's complement, -12 to 51. A chroma block
       carries the value of the luma 8x8 region at its position.
   * - 11
     - ``disable``
     - Filter disable (PCM with the loop filter disabled, or transquant
       bypass). The block's samples are never modified. A chroma block carries
       the value of the luma 8x8 region at its position.
   * - 15:12
     - ``beta_offset``
     - ``slice_beta_offset_div2``, two's complement, -6 to 6.
   * - 19:16
     - ``tc_offset``
     - ``slice_tc_offset_div2``, two's complement, -6 to 6.
   * - 20
     - ``start``
     - First block of a picture.
   * - 31:21
     - reserved
     - Ignored.

The block uses the offsets of a CTB's first block for the whole CTB. The
decoder repeats the QP and disable flag of each luma 8x8 region on the chroma
blocks at its position, and the block may use either copy. The order of the
blocks is given in the specification's section on block order.


SAO tag
-------

Each block at the SAO port carries ``sao_tag``. The order of the blocks and
the meaning of j, the half blocks and the windows are given in the
specification's section on processing windows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bits
     - field
   * - 1:0
     - Component (0 Y, 1 Cb, 2 Cr).
   * - 2
     - Half block, a chroma block at the top or bottom of the picture.
   * - 3
     - Filler, the CTB that owns the column contained filler blocks.
   * - 4
     - First output block of the picture.
   * - 5
     - Last output block of the picture.
   * - 6
     - The block belongs to a flush window.
   * - 11:7
     - j, the output block's index within its column (0 to 16).
   * - 15:12
     - Column index within the window (luma 0 to 15, then chroma positions 0
       to 7, shared by the Cb and Cr columns of a position).


Spill and fill
--------------

A tail leaves through the spill port as ``spill_data`` with its index on
``spill_index``, and comes back through the fill port in the same order. The
external memory returns both unchanged as ``fill_data`` and ``fill_index``.
The block reads the epoch and the group of a fill from ``fill_index``.

.. list-table:: Spill and fill index
   :header-rows: 1
   :widths: 12 88

   * - bits
     - field
   * - 11:0
     - Group index g (luma 0 to 2,047, chroma 2,048 to 3,071).
   * - 12
     - Row parity, the CTB row number of the stored rows mod 2.
   * - 15:13
     - Epoch, the value of ``EPOCH`` when the tail was spilled.

.. list-table:: Spill and fill data
   :header-rows: 1
   :widths: 12 88

   * - bits
     - field
   * - 42:0
     - Tail, coded bits 170:128 of the group, zero above the code length.
   * - 58:43
     - The spill index again. A fill of the current epoch whose bits 58:43
       differ from ``fill_index``, or whose bits 63:59 are not zero, sets the
       fill-error bit in ``STATUS``, and its tail is used as given.
   * - 63:59
     - Zero.

``spill_valid`` rises when a tail must leave, either because the overflow
queue is full or because earlier tails are still outside. The queue holds 514
tails before it spills, its 512 entries and a two-entry prefetch buffer. While
the spill port is held off, groups without a tail still pass, and the line
store stops only at the next group that has a tail. Fills enter a
two-entry fill buffer, and ``fill_ready`` is high whenever that buffer has room
and the core is not in reset, also when no tail is outside. A fill of another
epoch is dropped from the buffer at once, even while the overflow queue is
full, so stale tails never wait for an entry. A fill of the current epoch
waits in the buffer for a free entry, and ``fill_ready`` stays low while the
buffer is full. It can also drop for one cycle when a queue write waits for a
prefetch read of the same overflow macro. At most one tail leaves and one returns
for each group, which is at most 24 each way for a CTB.


Registers
---------

The registers lie in the ``clk_axi`` domain behind AXI4-Lite with a 12-bit
byte address and 32-bit data. Every register lies at a word address, and any
other address, one that is not a multiple of 4 included, reads 0 and ignores
writes. Every response is OKAY (``bresp`` and ``rresp`` 0). A byte
whose ``wstrb`` bit is 0 is not written. Bits that are not listed read 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 16 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5342_4446
     - [31:0] block identifier (``SBDF`` in ASCII)
   * - 0x004
     - ``PIC_SIZE``
     - RW
     - 0x0438_0780
     - [13:3] width / 8, [29:19] height / 8 (1920 x 1080 at reset)
   * - 0x008
     - ``CHROMA_QP``
     - RW
     - 0x0000_0000
     - [4:0] Cb QP offset, [12:8] Cr QP offset, two's complement
   * - 0x00C
     - ``STATUS``
     - RW1C
     - 0x0000_0000
     - [0] early start, [1] dropped blocks, [2] fill error, [3] spill wait
       (``saddleback_fix`` and ``saddleback_eco``; reads 0 in ``saddleback``)
   * - 0x010
     - ``EPOCH``
     - RO
     - 0x0000_0000
     - [2:0] current spill epoch
   * - 0x014
     - ``SCRATCH``
     - RW
     - 0x0000_0000
     - [31:0] no function
   * - 0x018
     - ``STAGE``
     - RW
     - 0x0000_0000
     - [0] staging set valid, cleared by the core when it takes the set
   * - other
     - none
     - RO
     - 0x0000_0000
     - Reads 0, writes are ignored.

``PIC_SIZE`` holds the width in bits 13:0 and the height in bits 29:16, each a
multiple of 8, so bits 2:0 and 18:16 read 0. A write with some strobes low
forms each field from the written bytes and the old contents of the others. A
width or height below 64 is then stored as 64 and one above 8,192 as 8,192.

``CHROMA_QP`` stores any 5-bit value as written and reads it back. The filters
use each offset clipped to -12 to 12.

``STATUS`` holds sticky bits. Bit 0 is set when a picture was completed
with filler blocks, bit 1 when blocks were dropped after the end of a picture
or before the first start flag, and bit 2 on a fill error. In
``saddleback_fix`` and ``saddleback_eco``, bit 3 is set when the line store
stops at a group with a tail because the spill port holds a tail off. A bit
is cleared by writing 1 to it. The core signals each event as a pulse that it
stretches to two core cycles, and the bit is set by the next ``clk_axi`` edge.
A bench must allow two ``clk_axi`` cycles between an event and its bit. In
``saddleback`` bit 3 reads 0 and ignores writes.

The spill-wait event is raised in every core cycle in which all of these
hold: the packer holds a group whose code has a tail, that tail must leave
through the spill port (the overflow queue is full or a tail is outside), and
the spill buffer behind the port still holds a tail. That buffer takes a tail
only at an edge at which ``spill_valid`` is high and ``spill_ready`` low, so
the event needs at least one edge with ``spill_ready`` low while a tail waits
at the port, followed by two more tails before the port takes the first. It is
never raised in a run in which ``spill_ready`` stays high, and it can still be
raised in the first cycle after ``spill_ready`` rises, while the buffer empties.
A stop that lasts several cycles raises the event in each of them, so a clear
during the stop leaves the bit set.

``EPOCH`` shows the epoch of the line store. It advances by one at the first
cycle of every core reset. It is cleared only when the core reset and the AXI
reset are asserted together, as at power-on, and an AXI reset alone leaves it
unchanged.

``PIC_SIZE`` and ``CHROMA_QP`` form the staging set, and ``STAGE`` bit 0
marks it valid. Software writes the settings of the next picture and then
writes 1 to ``STAGE``. The decoder port accepts a block with the start flag
like any other block, because ``dec_ready`` is registered and cannot see the
flag in advance. The flagged block then waits in the input stage's two-entry
buffer until the bit is 1. The buffer can also accept the block after it, so
at most the flagged block and one more are accepted while the bit is 0, and
``dec_ready`` stays low from then until the bit is 1. The input stage takes
the flagged block once the bit is 1, the previous picture's blocks have left
the buffer and a configuration entry is free. Taking it copies the staging
set into the configuration queue and clears the bit at the next ``clk_axi``
edge. A bench sees the take only as the bit reading 0, which never happens
before the flagged block's handshake and, with the pipeline not stalled,
follows the later of that handshake and the write of 1 within eight
``clk_axi`` cycles. A picture in flight keeps its copied settings whatever is
written later.

While the bit is 1, writes to ``PIC_SIZE`` and ``CHROMA_QP`` are ignored (the
response is still OKAY), so a staged set can never be taken half written.
Writing 0 to ``STAGE`` withdraws the set before any start flag takes it, and
the registers can then be written again. After staging a set, software
waits for ``STAGE`` to read 0 before it writes the settings of the following
picture.
An AXI reset clears the bit, so the first start flag after it waits until the
settings have been written again and staged. Whether a set staged before an
AXI reset alone was taken cannot be read, so software that resets the AXI
domain alone after staging a set, and before it has read ``STAGE`` as 0, also
resets the core before it stages again. A core reset leaves the bit and the
staged set unchanged, and the next start flag takes them.

The slave performs one write and one read at a time. It may accept the address
and data of the next write while the B response of the previous write waits,
but it performs that write only after the B transfer has completed. Reads work
in the same way with the R transfer, and a read returns the register values at
the edge at which it is performed. Within these rules the timing of the
readies and of the responses is free, and a bench must not depend on it.


Resets
------

Each domain has its own reset. The two may be asserted together or alone, in
any order, for any number of cycles of their clock, from one.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - state
     - core reset alone (``rst_n``)
     - AXI reset alone (``s_axi_aresetn``)
   * - pipeline, transpose buffer, output stage
     - Emptied. Blocks and windows in flight are lost. The CTB count and the
       ownership counters return to 0.
     - Not affected.
   * - configuration queue
     - Emptied. No picture is open after the reset.
     - Not affected. Pictures in flight keep their sampled settings.
   * - line store and overflow queue
     - Emptied. Tails outside are forgotten.
     - Not affected.
   * - epoch
     - Advances by one (cleared to 0 when both resets are asserted together).
     - Not affected.
   * - registers, staging set and ``STAGE``
     - Not affected.
     - Return to their reset values. ``STAGE`` reads 0, so the next start
       flag waits for a new staged set.
   * - sticky events
     - None are raised by the reset itself. A stretched pulse in flight is
       cut, and a spill wait ends with the reset, because the spill buffer
       empties. ``STATUS`` keeps its bits.
     - ``STATUS`` returns to 0, bit 3 included. Events that occur while the
       AXI domain is in reset are lost.
   * - ports held idle during the reset
     - ``dec_ready``, ``fill_ready``, ``sao_valid``, ``spill_valid`` low.
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid``, ``s_axi_rvalid`` low.

After a core reset the decoder starts again with a block that has the start
flag set. Blocks before it are dropped and set ``STATUS`` bit 1. Tails that
were outside at the reset carry the old epoch and are dropped when they come
back.

An AXI reset aborts a write or read in progress, and its response is never
given. It leaves the epoch unchanged, so tails that are outside at that moment
come back as current tails and the line store goes on.

Handshakes at reset entry and exit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset is registered once at the port. The valid and ready flops of the
ports take the raw reset at their inputs as well, and the valid flops also
take the registered one, so that a transfer taken at or before E is never
answered or passed on after the reset, however short it is. Let E be the first edge
of the domain's clock at which the reset is sampled low, and R the first edge
at which it is sampled high again.

* A transfer can still complete at E. The block delivers an output transfer
  normally, and an input transfer at E is accepted and discarded by the reset.
* From the edge after E up to and including R, no port of the domain completes
  a transfer, because every valid and ready that the block drives is low.
* The first transfer can complete at the edge after R, in the first cycle after
  the reset ends.

The ports of the other domain are not affected.


Throughput
----------

The decoder and SAO ports carry one block a cycle when neither side stalls. A
CTB needs 384 cycles at that rate, and the specification allows at most 420
cycles a CTB at the decoder port without spill or backpressure. ``dec_ready``
falls when the pipeline is held by SAO backpressure, a full write queue, the
ownership rules, a line-store wait, a full configuration queue or a start
flag that waits for ``STAGE``. Latency from
a block in to its output is not fixed, and a bench compares the streams in
order. The register interface takes one write and one read at a time.


Collisions and order
--------------------

The table gives the outcome wherever two requests can meet on one address or
resource, or states that the order between them is free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - A register read and a write of the same register performed at one
       ``clk_axi`` edge
     - The read returns the value before the write. The write takes effect.
   * - Write address before write data
     - The address is held until the data arrives. The write takes effect when
       both have been received and is followed by its B transfer.
   * - Write data before write address
     - The data is held until the address arrives, with the same result.
   * - Write address and data at the same edge
     - The write takes effect with the same result as in the two cases above.
   * - A write and a read of different registers
     - Independent. Each takes effect or returns as if alone.
   * - A ``STATUS`` clear at the same edge as a new event on that bit
     - The bit stays set.
   * - Two events on different ``STATUS`` bits at one edge
     - Both bits are set.
   * - A ``STATUS`` bit 3 clear while the line store is stopped by the spill
       port (``saddleback_fix``, ``saddleback_eco``)
     - The bit stays set, because the event is raised again in every cycle of
       the stop. A clear takes effect once the stop has ended and two more
       ``clk_axi`` edges have passed.
   * - A ``STATUS`` write of 1 to bit 3 in ``saddleback``
     - Ignored. The bit reads 0.
   * - A write to ``PIC_SIZE`` or ``CHROMA_QP`` while ``STAGE`` reads 1
     - Ignored, with an OKAY response. The staged set is taken as it was
       when ``STAGE`` was written 1.
   * - A start flag while ``STAGE`` reads 0
     - The flagged block and at most one block after it are accepted at the
       port. The flagged block waits in the input stage, and ``dec_ready``
       stays low, until ``STAGE`` is written 1. Earlier pictures go on
       through the pipeline meanwhile.
   * - A start flag while the open picture is incomplete and ``STAGE`` reads
       0
     - The input stage completes the open picture with filler blocks as for
       any early flag, then the flagged block waits as above.
   * - A write to ``STAGE`` at the ``clk_axi`` edge at which the core's take
       clears it
     - The bit reads 0 after that edge, and the picture gets the set that was
       staged before the write.
   * - A start flag while the open picture is incomplete
     - The input stage completes the open picture with filler blocks, sets
       ``STATUS`` bit 0 and then takes the flagged block as the first block of
       a new picture.
   * - Blocks after the last block of a picture and before the next start flag
     - Accepted at the port and dropped. ``STATUS`` bit 1 is set.
   * - A start flag while all four configuration entries are in use
     - The flagged block waits at the port until an entry is freed.
   * - A read-back of a held block and a queued write of the same block
     - The read-back waits until the write has left the queue, then returns the
       written data. A write presented in the same cycle as the read-back
       counts as queued. The waiting read-back leaves its bank to the queue.
   * - A horizontal-filter read and a vertical-filter read-back in one bank
     - The horizontal filter's read is granted. The read-back waits for a later
       cycle.
   * - Two queued writes to one bank
     - One is granted in a cycle and the other waits. The arbiter takes the
       older, but the order is free for the result, because no two queued
       writes address the same block.
   * - A group read and a group write on one slot macro
     - They are served in different cycles. For one group the read of the rows
       above is always requested before the write of the new rows and returns
       the rows of the previous CTB row. Otherwise the order is free.
   * - A fill and a pop of the same overflow entry
     - The pop returns the tail that the fill brought. The entry is not read
       before the fill has been written.
   * - A fill and a pop of different entries
     - Independent. When they fall on one overflow macro they are served in
       different cycles, in either order.
   * - A new tail while the queue is full or a tail is outside
     - The tail leaves through the spill port. A new tail and a fill never
       both enter the queue, because a fill arrives only while tails are
       outside.
   * - A spill and a fill at the same edge
     - Independent. Both complete.
   * - A fill of an epoch other than the current one
     - Accepted and dropped. No entry is used and no error is raised.
   * - A fill of the current epoch while no tail is outside
     - Accepted and dropped. ``STATUS`` bit 2 is set.
   * - A popped entry whose index is not the group being read
     - ``STATUS`` bit 2 is set, and the tail is used as stored.
   * - A transfer in the last cycle before a reset is sampled, or in the first
       cycle after it ends
     - As given under Handshakes at reset entry and exit.
