Saddleback-DBF specification
============================

Saddleback-DBF is the deblocking stage of one HEVC Main 10 decoder core. It
receives the reconstructed picture as 4x4 blocks of 64x64 CTBs (4:2:0, 10-bit
samples), filters every vertical edge, turns the blocks through a four-bank
transpose buffer, filters every horizontal edge and passes the result to SAO.
A line store keeps the rows above the current CTB row for pictures up to 8,192
samples wide. The filters are bit-exact to ITU-T H.265, clause 8.7.2.

The video processor has four decoder cores with one Saddleback each, so four
copies of the block are placed on the die. The block is implemented flat in
ASAP7 as the module ``saddleback`` and runs at 1.1 GHz. The decoder feeds it
from the west and SAO takes its output on the east. Spill and fill memory, the
register bus, clocks, resets and scan reach it from the south.

The ports, their formats, the registers and the outcome of every collision are
given in the interface specification.


Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - module
     - function
   * - input stage
     - ``sb_input``
     - Skid buffer on the decoder port, side-band decode, block position
       counters, configuration queue, QP average and threshold lookup for
       vertical edges, stream error handling.
   * - vertical-edge filter
     - ``sb_vfilter``
     - Pairs each block with its left neighbour and applies the luma strong
       and normal filters and the chroma filter on the 8x8 grid.
   * - transpose buffer
     - ``sb_transpose``
     - Skewed bank mapping, write queue, bank arbiter, four bank pairs, read
       select and edge-parameter store.
   * - horizontal-edge filter
     - ``sb_hfilter``
     - Reads blocks in column order, pairs each with the block above and
       applies the same arithmetic as the vertical filter.
   * - line store
     - ``sb_line_store``
     - Packer, unpacker, twelve slot macros, two overflow macros, spill and
       fill ports.
   * - output stage
     - ``sb_output``
     - SAO tag and output skid buffer.
   * - registers
     - ``sb_regs``
     - AXI4-Lite slave and register file in the ``clk_axi`` domain.
   * - filter arithmetic
     - ``sb_luma_line``, ``sb_chroma_line``, ``sb_luma_decision``,
       ``sb_beta_tc``
     - Shared by both filters.
   * - wrappers
     - ``sb_sram_256x128``, ``sb_sram_256x32``, ``sb_sram_256x64``,
       ``sb_clock_gate``
     - The only modules that name kit cells or macros.

The parameter ``LINES`` is the number of edge lines that each filter processes
in a cycle, 2 or 4. Every block belongs to exactly one edge pair (as p or as
q), so at one block a cycle a pair reaches a filter every second cycle. At
``LINES`` = 4 the pair is filtered in one cycle and the filter is idle in the
other. At ``LINES`` = 2 the pair takes both cycles. Both values keep one block
a cycle, so throughput does not decide ``LINES``. It is set to the value that
brings the block nearest the first estimate of 50,000 cells. The first
synthesis gave 76,962 cells at 4 and 68,853 at 2, so ``saddleback`` sets
``LINES`` to 2 and passes it to both filters. The filter modules keep 4 as their own default, and their unit
testbenches run both values.

The filter arithmetic is pipelined over three stages: decision, arithmetic,
and clip and select. The beta and tc tables are typed in from ITU-T H.265,
clause 8.7.2, and the 4:2:0 chroma QP mapping from clause 8.6.1.

Size
~~~~

The first estimate of the block was 50,000 cells. The table gives the cells of
the frozen RTL by unit, from a synthesis with each unit kept as a module
(``make synth_units``). Macros are not counted among the cells.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - unit
     - cells
     - registers
     - clock gates
     - macros
   * - input stage (``sb_input``)
     - 5,230
     - 2,582
     - 98
     - 0
   * - vertical filter (``sb_vfilter``)
     - 12,299
     - 4,309
     - 100
     - 0
   * - transpose buffer (``sb_transpose``)
     - 19,402
     - 4,467
     - 348
     - 8
   * - horizontal filter (``sb_hfilter``)
     - 18,961
     - 7,603
     - 107
     - 0
   * - line store (``sb_line_store``)
     - 12,587
     - 5,440
     - 52
     - 14
   * - output stage (``sb_output``)
     - 926
     - 368
     - 2
     - 0
   * - registers (``sb_regs``)
     - 689
     - 175
     - 16
     - 0
   * - top (reset and clock gate)
     - 38
     - 8
     - 1
     - 0
   * - total
     - 70,132
     - 24,952
     - 724
     - 22

Registers make up 36% of the cells. Every arithmetic stage of the filters is
registered, and each filter holds its block pair in a delay line while beta and
tc are looked up, which the first estimate did not count. The flat synthesis of
the layout flow gives 73,204 cells and 24,871 registers, because it can
optimize and buffer across the unit borders to meet the clock, which the run
above misses by 39 ps. The planned size is therefore corrected to about 73,000
cells, 46% over the first estimate, and the outline below is sized from it.


Block order and side band
-------------------------

CTBs arrive in raster order of the picture. The windows and the line store
depend on this order, so a decoder that codes with tiles must reorder its CTBs
to raster order before the port. Within a CTB the decoder sends the luma blocks
in raster order, then the Cb blocks and then the Cr blocks, each time only the
blocks that lie inside the picture.

Picture width and height are multiples of 8 from 64 to 8,192. The CTB in
column ``ctb_x`` is min(64, W - 64 ctb_x) luma samples wide, so it has ``lcols``
= width / 4 luma block columns (even, 2 to 16) and ``ccols`` = ``lcols`` / 2
chroma block columns. Rows follow the same rule with ``lrows`` and ``crows``.
Only the last CTB of a row and the CTBs of the last row can be partial.

Each block carries a 32-bit side band with the boundary strength of its left
and top edges, the QpY of its coding unit, a filter-disable flag, the slice's
beta and tc offsets and a start-of-picture flag. A chroma block carries the QP
and disable flag of the luma 8x8 region at the same position, and its
strengths are the luma values at the start of its edge segment. Slices hold
whole CTBs, so the offsets are equal for every block of a CTB, and the block
uses those of the CTB's first block. The chroma QP offsets, the picture size
and the status are registers.

Edges lie on the 8x8 grid of each component. A vertical edge at block column
``bx`` is filtered only when ``bx`` is even and either ``bx`` > 0 or the CTB is
not in the first CTB column, so the left picture edge is never filtered. Top
edges follow the same rule with ``by`` and the first CTB row. Luma edges are
filtered when the strength is above 0 and chroma edges only at strength 2. The
samples of a block whose disable flag is set are never modified.

The thresholds follow clause 8.7.2 for a bit depth of 10. The slice offsets
of an edge are those of the CTB that contains its q block, and the chroma
picture offset (cQpPicOffset) is the Cb or Cr offset of the picture's
configuration entry.


Stream errors
-------------

Errors in the block stream never hang the block. A start-of-picture flag that
arrives before the open picture is complete makes the input stage finish that
picture with filler blocks before it accepts the flagged block. A filler block
has every sample at 512, strength 0, the disable flag set, QP 0 and offsets 0,
and every output block of a column whose CTB contained a filler block is marked
in the tag. The edges of a real block are filtered with its own QP and disable
flag, also where filler blocks complete its luma 8x8 region. Blocks that arrive after the last block of a picture and before the
next start flag are accepted and dropped. Each case sets its own sticky bit in
``STATUS``. After a core reset no picture is open, so blocks that arrive before
the first start flag are dropped in the same way.


Pictures in flight and the configuration queue
----------------------------------------------

The vertical filter starts a picture while the horizontal filter still works on
the last windows of the previous one, so two pictures can be in the pipeline at
once. Software writes the settings of the next picture (``PIC_SIZE`` and
``CHROMA_QP``) into a staging set and then marks the set valid in ``STAGE``.
A block with the start flag waits in the input stage's buffer until the set is
valid.
Taking the flagged block copies the set into a four-entry configuration queue
and clears the valid bit, which tells software that the next set may be
written. The registers of a valid set ignore writes, so a start flag can never
take the previous picture's settings or a half-written set, also not after an
AXI reset, which clears the bit. Every CTB and every window carries the index
of its picture's entry, and the horizontal filter, the line store and the
output stage use the entry of the window they work on. An entry is freed when
the last block of its picture leaves the SAO port. While all four entries are
in use, a block with the start flag also waits at the port.

CTBs are numbered by a free-running 4-bit count that never restarts at a
picture and wraps at 16. Differences of the count are taken modulo 16. The
count indexes the transpose halves and column areas, and the ownership rules
compare counts, so a picture change never disturbs them.


Processing windows and the output order
---------------------------------------

All vertical edges of the picture are filtered first and all horizontal edges
then on the result, as clause 8.7.2 requires. The block streams in windows that
are shifted against the CTBs so that both passes run at one block a cycle.

Vertical edges
~~~~~~~~~~~~~~

The vertical filter pairs the blocks at x - 4 and x across each edge at x, a
multiple of 8 samples of the component. In a full CTB the pairs are (15 of the
previous CTB, 0), (1, 2), (3, 4) and so on for luma, and (7 of the previous CTB,
0), (1, 2), (3, 4), (5, 6) for chroma.

The held column of a CTB is its last block column inside the picture, per
component (luma column ``lcols`` - 1, chroma column ``ccols`` - 1). It is
written to the transpose buffer unfiltered, or filtered as q when it is an even
chroma column. It is read back when the next CTB of the same row sends its
first column, filtered as p with that column, and written again. The last CTB
of a row has no next CTB, so its held column is never read back.

Windows
~~~~~~~

The horizontal filter works on windows shifted one block column to the left
and one block row up against the CTBs. Window W(k) belongs to CTB k (the
free-running count) and holds, in this order:

1. Luma. The held luma column of CTB k - 1, unless CTB k is the first CTB of
   its row, then luma columns 0 to ``lcols`` - 2 of CTB k.
2. Chroma. For each chroma column position, taken in the same way (the held
   chroma column of CTB k - 1 unless CTB k is first in its row, then chroma
   columns 0 to ``ccols`` - 2 of CTB k), the Cb column and then the Cr column.

When CTB k is the last of its row, W(k) is followed by its flush window F(k).
F(k) holds the held luma column of CTB k, then its held Cb column and its held
Cr column. Every output block of F(k) has tag bit 6 set. Windows complete in
CTB order, and a flush window counts as part of its W(k).

The column index in the tag counts the luma columns of a window from 0 and the
chroma positions from 0, and the Cb and Cr columns of one position share it.
In a flush window the luma column and the chroma position are both 0. Within a
column the blocks leave from top to bottom in order of j.

Luma columns
~~~~~~~~~~~~

A luma column of a CTB with ``nrows`` = ``lrows`` block rows is output as
follows:

* j = 0 is the group above, rows 60 to 63 of the CTB above taken from the line
  store, after horizontal filtering with block row 0. A CTB in the first CTB
  row of the picture has no j = 0 block.
* Block row r, for r = 0 to ``nrows`` - 2, is output as j = r + 1.
* Block row ``nrows`` - 1 (row 15 of a full CTB) is written to the line store
  and not output. In the last CTB row of the picture it is output as
  j = ``nrows``.

The luma horizontal edge at block row 2m lies between input block rows 2m - 1
and 2m. The top edge of the CTB (m = 0) lies between the group above and block
row 0.

Chroma columns
~~~~~~~~~~~~~~

The line store keeps only two chroma rows, so chroma output blocks are shifted
up two rows. For each component of a CTB with ``crows`` chroma block rows,
output block j covers chroma rows 4j - 2 to 4j + 1 of the CTB, held in block
rows 0 to 3, for j = 0 to ``crows`` - 1.

* j = 0 takes rows -2 and -1 from the line store (rows 30 and 31 of the CTB
  above). In the first CTB row of the picture it is a top half block with tag
  bit 2 set, picture rows 0 and 1 in block rows 2 and 3, and zeros in block rows
  0 and 1.
* Rows 4 ``crows`` - 2 and 4 ``crows`` - 1 (30 and 31 of a full CTB) are
  written to the line store. In the last CTB row of the picture they are output
  instead as a bottom half block j = ``crows`` with tag bit 2 set, those rows in
  block rows 0 and 1, and zeros in block rows 2 and 3.

The chroma horizontal edge at chroma row 8m lies inside output block j = 2m,
with p1 and p0 in block rows 0 and 1 and q0 and q1 in block rows 2 and 3.

The number of output blocks in a column follows from these rules.

.. list-table::
   :header-rows: 1

   * - CTB row
     - luma column
     - Cb or Cr column
   * - first row, not last
     - ``nrows`` - 1
     - ``crows``
   * - first and last row
     - ``nrows``
     - ``crows`` + 1
   * - middle row
     - ``nrows``
     - ``crows``
   * - last row, not first
     - ``nrows`` + 1
     - ``crows`` + 1

A full CTB in a middle row therefore gives 16 x 16 + 2 x 8 x 8 = 384 output
blocks, as many as it takes in.

Tag flags
~~~~~~~~~

Tag bit 4 is set on the first output block of a picture and bit 5 on the last,
which is the last block of the picture's last flush window. Bit 3 is set on
every output block of a column whose owning CTB contained a filler block. The
held column of CTB k - 1 in W(k) is owned by CTB k - 1, and the group above
belongs to the column below it.


Transpose buffer
----------------

The transpose buffer has four banks. Each bank is a pair of macros at one
address: a 256x128 macro for bits 9:2 of the 16 samples of a block and a
256x32 macro for bits 1:0. A bank word holds one whole block.

Bank mapping
~~~~~~~~~~~~

Block (bx, by) of a component is stored in bank (bx + by) mod 4. Horizontally
and vertically adjacent blocks are therefore in different banks. The vertical
filter writes in row order and the horizontal filter reads in column order,
and both step through the four banks in turn.

Halves and column areas
~~~~~~~~~~~~~~~~~~~~~~~

Each bank holds two CTB halves and four column areas. A half keeps all columns
of a CTB but its held column and is selected by the parity of the CTB count. A
column area keeps one held column and is selected by the CTB count mod 4.

.. list-table::
   :header-rows: 1

   * - region
     - blocks per copy
     - copies
     - blocks
     - words per bank
   * - half (15 luma columns, 7 columns of Cb and of Cr)
     - 15 x 16 + 2 x 7 x 8 = 352
     - 2
     - 704
     - 176
   * - column area (1 luma column, 1 Cb and 1 Cr column)
     - 16 + 2 x 8 = 32
     - 4
     - 128
     - 32
   * - total
     -
     -
     - 832 of 1,024
     - 208 of 256

Every column of 16 luma or 8 chroma blocks spreads evenly over the four banks,
so each bank carries exactly a quarter of every region.

Ownership rules
~~~~~~~~~~~~~~~

Three rules keep ownership of the halves, the column areas and the blocks
without state per block.

1. The vertical filter may start CTB k only when window W(k - 2) is complete,
   counting the windows of the previous picture and flush windows. CTB k
   overwrites the half of CTB k - 2, which W(k - 2) reads, and the column area
   of CTB k - 4, which was read by W(k - 3) or by the flush window of CTB k - 4.
2. The horizontal filter may start W(k) only when the vertical filter has
   finished CTB k and no write of CTB k, or of the rewritten held column of
   CTB k - 1, is still in the write queue.
3. A read-back of a held block that is still in the write queue waits until
   that write has left the queue.

The rules are enforced with two free-running 4-bit counters, both reset to 0.
``ctb_written`` counts the CTBs whose writes have all left the queue and
``window_done`` counts the completed windows, flush windows included. Rule 1
holds when (k - ``window_done``) mod 16 is at most 1. Rule 2 holds when
(``ctb_written`` - k) mod 16 is 1, 2 or 3.

Write queue and arbiter
~~~~~~~~~~~~~~~~~~~~~~~

The vertical filter writes its p and q blocks together, on two lanes that
always fall in different banks. Writes enter an 8-block queue, and the vertical
filter stalls while the queue cannot take two blocks. In every cycle the
arbiter grants the horizontal filter's read first and then the vertical
filter's read-back, if its bank is free and rule 3 does not hold it. It then
tries the two oldest queued writes and grants each whose bank is still free,
the younger only when its bank differs from the older one's. A read-back that
rule 3 holds leaves its bank to the queue, because it waits for a write in that
queue. A write presented in the same cycle as a read-back of the same block
counts as queued. The horizontal filter's read is always granted, and its data
returns exactly two cycles after the request. A granted read-back returns its
data two cycles after the grant.

The younger of the two oldest writes may leave first. ``ctb_written`` counts a
CTB when the entry that carries its last-write mark leaves as the oldest
entry, and the mark moves to the older entry when the younger leaves first.
No two queued writes address the same block, because rule 3 holds the rewrite
of a held block back until its first write has left.

Write path
~~~~~~~~~~

A queued block stays in one of eight slot registers from the cycle it is
pushed to the cycle it is written, with its bank address and a tag. The order
list holds only the bank, the slot and the last-write mark of each entry, and
only the order list shifts when writes leave.

Each bank has a write register of 168 bits (the block and its address) that
always holds the oldest queued block of that bank. The macros take their write
data and write address from it, so the grants never reach the write data. A
grant to a bank only enables the load of the bank's next block. That block is
the bank's second queued block, whose slot the bank also keeps in flops, or
else a block pushed in the same cycle. The slot of the third queued block is
found from the order list and becomes the new second. The oldest entry of a
bank is always the one that the arbiter can grant, because the younger of the
two oldest entries is tried only when its bank differs from the older one's.

The write registers add no latency. A granted block is written to its bank at
the end of the cycle of its grant, so the queue's ready, rule 3 and
``ctb_written`` follow the grants directly and need no term for a write in
flight.

Rule 3 compares the tag of every occupied slot with the read-back request.
The tag holds the held flag, the CTB count modulo 4, the component and the
block row (9 bits), so the compare takes the request fields straight from the
vertical filter's registers, without the bank address map.

The depth of eight follows from the arrival and drain rates. In a luma block
row the vertical filter writes 17 blocks for 16 that arrive (the held block is
written twice), and in a chroma row 9 for 8, in pairs every second cycle.
Consecutive writes of a full CTB fall in adjacent banks, so the two oldest
entries are always in different banks. The read takes one bank a cycle and
moves on to the next bank in the following cycle, so it holds back at most one
of the two, and the same entry seldom twice in a row. In a cycle without a
read-back at least one write leaves, and both leave when the read is on neither
bank, which keeps the queue at a few entries in steady state. A read-back comes
once per block row. Eight entries leave room for the pairs that arrive while a
read-back or a partial CTB, whose short rows can put consecutive writes in one
bank, slows the queue. The transpose protocol model runs with a queue of four
entries and finds no overflow and no deadlock.

Read path
~~~~~~~~~

The bank select for the read data is registered with the read. The read path is
the macro's clock to data, the wire from the bank pins, a 4:1 select in
``sb_transpose`` and the horizontal filter's input register. The read request
and its address come straight from registers in the horizontal filter, because
the arbiter's compare and the macro address path fill most of a cycle (see
Timing).

Bank address map
~~~~~~~~~~~~~~~~

Each bank pair holds its blocks at the same word address in both macros. The
address is built from the block's position, the CTB count's parity h (halves)
or the count modulo 4, a (column areas), and c, which is 0 for Cb and 1 for Cr.

.. list-table:: Bank address map
   :header-rows: 1

   * - region
     - address bits 7 to 0
     - words
   * - luma, half h
     - 0, h, by[3:0], bx[3:2]
     - 0 to 127
   * - chroma, half h
     - 1, 0, h, c, by[2:0], bx[2]
     - 128 to 191
   * - luma held column, area a
     - 1, 1, 0, a, 0, by[3:2]
     - 192 to 223
   * - chroma held column, area a
     - 1, 1, 0, a, 1, c, by[2]
     - 192 to 223
   * - unused
     - 1, 1, 1, any
     - 224 to 255

Because the bank is (bx + by) mod 4, bx[1:0] follows from the bank and by, so
the map is free of conflicts. A read-back always finds its block in bank
(by + 3) mod 4, because only the held column of a full-width CTB (bx = 15 for
luma, 7 for chroma) is read back. The map uses 224 of the 256 words of a bank,
of which at most 208 hold live blocks.


Edge-parameter store
--------------------

The horizontal filter needs the top-edge strength, QP and disable flag of the
blocks it reads. An edge-parameter store in flops mirrors the halves and
column areas and keeps these values for every block in the buffer, with the
CTB's slice offsets. The values of a block arrive with its read data. The QP
and disable flag of a luma 8x8 region are written by its first block in port
order, the top left one in a half and the top one in a column area. Blocks
arrive in raster order, so that block is real wherever the region holds a
real block, and filler blocks that complete the region leave its values as
the real blocks gave them.

A CTB needs about 850 bits of it:

.. list-table::
   :header-rows: 1

   * - content
     - count
     - bits
   * - QP (7 bits) and disable flag of each luma 8x8 region
     - 64 regions
     - 512
   * - luma top-edge strength (2 bits) on the 8x8 grid
     - 8 edge rows x 16 columns
     - 256
   * - chroma top-edge flag (strength 2 or not) on the 8x8 grid
     - 4 edge rows x 8 columns x 2 components
     - 64
   * - beta and tc offsets
     - 1
     - 8
   * - total
     -
     - 840


Line store
----------

The line store keeps the rows above the current CTB row for the horizontal
filter. It writes the bottom rows of each CTB in one row and returns them when
the row below reaches the same column.

Groups
~~~~~~

A group is one column position of the rows kept above the current CTB row.
It holds 160 bits of samples and the QP (7 bits) and disable flag of its region,
168 bits in all.

* Luma group g = 16 ``ctb_x`` + ``bx`` (0 to 2,047) holds the 4x4 block of rows
  60 to 63 (block row 15, or ``nrows`` - 1 of a partial CTB) after vertical
  filtering, with the QP and disable flag of that block.
* Chroma group g = 2048 + 8 ``ctb_x`` + ``cbx`` (2,048 to 3,071) holds
  rows 30 and 31 (or 4 ``crows`` - 2 and 4 ``crows`` - 1) of Cb and of Cr, with
  the QP and disable flag of the region of that chroma block. Cb row 0 takes
  sample positions 0 to 3, Cb row 1 positions 4 to 7, Cr row 0 positions 8 to 11
  and Cr row 1 positions 12 to 15, and position i lies at bits [10 i +: 10] as
  in a block.

An edge changes at most three rows on each side, so no horizontal edge inside
the CTB reaches these rows. They are stored after vertical filtering and meet
their last edge, the top edge of the CTB below, when the next row reads them.
A CTB has 16 luma and 8 chroma groups, and a row of 128 CTBs has 3,072
groups.

Code
~~~~

The packer codes each group losslessly, with residuals whose width is chosen
per group. Fields are packed from bit 0 upward.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [5:0]
     - QP + 12, unsigned (0 to 63)
   * - [6]
     - disable flag
   * - [10:7]
     - residual width w (0 to 10)
   * - luma [20:11]
     - sample 0, raw
   * - luma, then
     - 15 residuals of w bits each, for positions 1 to 15
   * - chroma [20:11]
     - Cb sample 0 (position 0), raw
   * - chroma, then
     - 7 Cb residuals of w bits (positions 1 to 7), Cr sample 0 (position 8)
       raw in 10 bits, 7 Cr residuals of w bits (positions 9 to 15)

Residual i is (s[i] - s[i - 1]) mod 1024, read as a signed w-bit number. The
width w is the smallest value from 0 to 10 for which every residual of the
group, taken as the signed value in -512 to 511 of (s[i] - s[i - 1]) mod 1024,
lies in -2^(w-1) to 2^(w-1) - 1. A width of 0 means that every residual is 0.
The unpacker adds each sign-extended residual to the previous sample modulo
1024.

Prediction never crosses from one component to the other, so a chroma group
has a raw first sample for Cb and another for Cr. A flat coloured area (for
example Cb 400 and Cr 620) then codes at w = 0.

The code of a luma group is 21 + 15 w bits long and that of a chroma group
31 + 14 w bits, both at most 171 bits (w = 10). Coded bits [127:0] go to the
group's slot, with zeros above the code length. A luma group fits its slot for
w up to 7 (126 bits) and a chroma group for w up to 6 (115 bits). A longer code
leaves a tail, coded bits [170:128], which is 43 bits wide with zeros above the
code length. The width field makes every slot self-describing, so the unpacker
knows from the slot whether a tail follows.

Slots and overflow
~~~~~~~~~~~~~~~~~~

Slot g holds group g. Twelve 256x128 macros give 3,072 slots, one for each
group of an 8,192-wide row. Tails go to an overflow queue of 512 entries in two
256x64 macros, kept as a circular queue. An entry holds the 43-bit tail and its
16-bit spill index in 59 of its 64 bits (layout in the interface
specification).

Groups are read and written in the same column order in every row, and the
read of a group always comes before the write of the same group in the next
row. Tails therefore leave the queue in the order in which they entered it,
and at most one tail per group index is held at a time. A picture whose rows
have at most 512 groups (21 full CTBs, 1,344 samples) never spills, whatever
its content. An 8,192-wide row of noise (w = 10 everywhere) leaves
3,072 tails, of which 2,560 must wait outside.

Spill and fill
~~~~~~~~~~~~~~

Tails enter the overflow path in group order as groups are written. A tail goes
into the queue only when no tail is outside and the queue has a free entry.
Otherwise it leaves through the spill port with its spill index. While any tail
is outside, every new tail is spilled too, so the order is kept. Spilled tails
come back in the same order through the fill port, pass a two-entry fill
buffer and enter freed entries. The fill buffer takes a fill whenever it has
room and drops a fill of another epoch at once. Waiting for a free entry
before taking any fill deadlocks after a core reset: the external memory can be
full of stale tails while the new row fills the queue, so neither the stale
tails nor the next spill can move. The unpacker waits while the tail it needs
is outside.

The spill index carries the group index, the parity of the CTB row whose rows
are stored, and a 3-bit epoch. The epoch advances by one at every core reset
and is cleared only when both resets are asserted together. A core reset clears the overflow state while
tails may still be outside, and those tails can come back later through the
fill port. A fill of another epoch is such a tail and is accepted and dropped.
A fill of the current epoch while no tail is outside is accepted, dropped and
sets the fill-error bit in ``STATUS``. When the unpacker takes an entry whose
stored index is not the group it reads, it sets the same bit and uses the tail
as stored.

An AXI reset alone leaves the epoch unchanged. Clearing it there would make
the tails that are outside at that moment stale, so they would be dropped when
they came back and the unpacker would wait for them forever. Both resets
together (power-on) clear it, and the external memory must then be empty.


Throughput
----------

A CTB has 256 luma and 128 chroma blocks, so both filters need 384 cycles a CTB
at one block a cycle. The specification allows 420 cycles a CTB without spill
or backpressure, which leaves 36 cycles for read-back conflicts, window
turn-around and line-store waits. A flush window costs 32 cycles once per CTB
row and replaces the missing held column of the next row's first window.

An 8,192 x 4,320 picture is 128 x 67.5 CTBs, which is 8,640 CTBs of area. At
120 pictures a second that is 1.04 million CTBs a second, and at 1.1 GHz about
1,060 cycles a CTB. The 420-cycle limit uses 40% of it.

The workload run of the testbench measures the mean number of cycles between
the first blocks of successive CTBs at the decoder port, with SAO and spill
always ready, and prints it as ``FIGURE ctb_cycles``. The figure is recorded in
the run records.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - kind
     - period
     - source
   * - ``clk``
     - port clock
     - 909 ps (func), 10 ns (shift)
     - port ``clk``
   * - ``clk_axi``
     - generated from ``clk``, edges 1, 2 and 5
     - 1,818 ps (func)
     - output of the clock gate ``u_axi_clock_gate``

The AXI clock is made from ``clk`` by one clock gate (``sb_clock_gate``). Its
enable is the registered port ``axi_phase``, which the top drives high in every
core cycle that begins with a rising edge of the 550 MHz AXI clock. The gate
passes the ``clk`` pulse that follows the cycle in which the register is high,
so ``clk_axi`` rises at core edge E exactly when ``axi_phase`` was high in the
cycle that began at edge E - 2. With ``axi_phase`` high in every second cycle
these are the 550 MHz edges. The AXI domain shares the core clock tree up to
the gate, so every path between the domains is a single-cycle synchronous path
and there is no asynchronous crossing.

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain. Both are
active low and synchronous to their own clock. Each is registered once at the
port (``rst_n`` by ``clk``, ``s_axi_aresetn`` by ``clk_axi``) and distributed as
the active-high internal resets ``rst`` and ``axi_rst``. The ready and valid
flops at the ports also take the raw port reset at their inputs, so every
handshake falls at the same edge at which the reset is registered, and the
valid flops take the internal reset as well, so that nothing taken before the
reset is answered or passed on after it, also after a reset of one cycle. The
interface specification gives the effect of each reset alone and the handshake
at reset entry and exit.

The modes are ``func`` and ``shift``. Every register is a scan flop, and every
clock gate has its test enable on ``scan_en``. The 16 chains run from
``scan_in[15:0]`` to ``scan_out[15:0]`` and are stitched by placement after
the first global placement. Once the clock tree is built, each chain keeps its
flops and is reordered so that the flops of one clock leaf follow each other.
A link between two flops of one leaf meets hold at FF without a hold cell,
while a link between leaves needs one in most cases, because the two clock
paths part high in the tree and the derates apply to both branches. The RTL
declares the scan ports and ties ``scan_out`` to 0 until the chains are
stitched. The chain lengths are recorded in the run records.

Sticky events of the core (early start, dropped blocks, fill error) are
single-cycle pulses in the core domain. The core stretches each to two core
cycles, so that a ``clk_axi`` edge samples it.


Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of 1.4:1, wider east-west. Utilization is the area
of the standard cells (taps included, fill and decap not) and macros over the
core area, and the target is 56%. Four copies stand on the die, so the outline
sets their cost.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area (um2)
     - count
     - total (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.00
     - 1,404.5
     - 16
     - 22,471.7
   * - ``fakeram7_256x32``
     - 8.36 x 42.00
     - 351.1
     - 4
     - 1,404.5
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 702.2
     - 2
     - 1,404.5
   * - total
     -
     -
     - 22
     - 25,280.6

At the first estimate of 50,000 instances and about 0.17 um2 each (8,300 um2),
cells and macros would have taken about 33,600 um2, and 56% of the core about
60,000 um2, a core of about 290 x 207 um at 1.4:1. The core was instead fixed
at RTL freeze from the routed cell area of the first full pass, at the
corrected size of about 73,000 cells:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - routed standard-cell area, first full pass
     - 15,574.6 um2
   * - macro area
     - 25,280.6 um2
   * - core area at 56%
     - 72,956 um2
   * - core (site and macro grids)
     - 319.572 x 228.96 um, 73,169 um2, aspect 1.396, 55.8%
   * - die (2.16 um margin)
     - 323.892 x 233.28 um, 75,558 um2

Four copies of the block therefore take about 0.302 mm2 of the die.

Macro rows
~~~~~~~~~~

The data flows from west to east. The input stage and the vertical filter sit
on the west side next to the decoder pins. The four transpose bank pairs stand
in a row along the north edge in the middle of the core, about 100 um of
macros. Each macro has its signal pins on one long side on M4. Along that side
the read data lies at one end (0 to 37 um of the 256x128 macro), the write
data in the middle and the address, enables and clock at the other end (78 to
84 um). The two macros of a bank face each other across a 10 um pin channel,
which carries only wires, and the four channels open south onto the arbiter
and the read select below the row, next to the horizontal filter. The
horizontal filter and the output stage lie east of the row, by the SAO pins.

Every transpose macro is flipped north to south (DEF orientations FS and S),
so that its address, enables and clock are at the south end of the pin edge,
next to the write queue and arbiter, and the read data at the north end. The
macro heights are whole M4 pitches and the pins lie 0.012 um above a track,
so a flipped macro on the macro grid would have its pins half a track off.
The flipped macros therefore stand four rows below the macro grid, the 256x128
macros at y = 145.80 um and the 256x32 macros at y = 189.00 um, where every pin
is on its track. ``runs/013_transpose_flip.rst`` records the layouts that
decided this: the worst arbiter path gained 43 ps, the design lost 3,700 hold
cells and the global router's overflow fell, for 23 ps on the worst read path,
which keeps more than 250 ps, and 0.7% more wire.

The twelve slot macros stand along the south edge in six facing pairs, and the
two overflow macros are stacked against the east edge with their pins facing
west, about 217 um of macros in all. The packer and unpacker sit in the band
above them and below the transpose row. With both rows 84 um tall, this band
is about 39 um high in a 207 um core before halos.

Macros lie flush with the core edge and on the placement grid, with halos and
channels sized from the congestion map. Cells stay out of channels narrower
than 14 um. Signals are routed on M2 to M7.

Edge-parameter store
~~~~~~~~~~~~~~~~~~~~

The largest cluster of transpose-buffer cells lies at the west edge, north of
the input stage and far from the transpose row. It is the edge-parameter
store: 2,016 flops for the two CTB halves and the four column areas, with
their write decode, the read multiplexer and the 10-bit registered read. Its
inputs are the two write lanes of the vertical filter (about 48 bits of block
position, strength, QP and disable flag) and the 14-bit read position from the
horizontal filter's window walk. Its output is the registered read (top-edge
strength, QP and disable flag), which joins the horizontal filter's input word
east of the transpose row.

Global placement puts the store at the west edge because every write-lane bit
and every decoded write enable fans out to tens or hundreds of its flops,
while its read side is 14 address bits in and 10 bits out. The window walk's
read-position registers follow it west, so the read position and the read
data cross about 170 um of the core, and the write lanes about 90 um.

Read on the release 1.0 layout at SS, the read position reaches the read
registers with 114 ps of slack, the read data reaches the horizontal filter
with 321 ps and the write lanes reach the store with 115 ps, against 76 ps on
the block's worst path. The global router's congested cells all lie between
x = 80 and 240 um and y = 80 and 200 um, below and between the transpose banks,
except two at the south edge, and none at the west edge. That band is where
the store would stand if it were placed by the data flow. The crossing wires
switch about 0.2 mW of the block's 159 mW (an estimate from their length).
The store is therefore left where global placement puts it.

Pins
~~~~

Every port is registered next to its pins. The pin counts follow from the port
list.

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - pins
   * - west
     - decoder input
     - 194
   * - east (base)
     - SAO output
     - 178
   * - south
     - spill (82), fill (82), AXI4-Lite (107), clock, phase, reset and scan (36)
     - 307
   * - north (base)
     - none
     - 0
   * - north, east half (ECO)
     - SAO output
     - 178

The decoder pins have about 1.07 um each along the 207 um west edge, and still
about 0.63 um (13 M4 tracks) if they keep clear of the 84 um south row. The
south pins have about 0.94 um each along 290 um and reach their port registers
over the slot macros on M5 and M7, which the macros leave free. The order of
the pins along each edge is set by the floorplan script.

ECO provisions
~~~~~~~~~~~~~~

The north edge east of the transpose row stays free of macros, with the output
stage below it, so that SAO pins moved to the east half of the north edge reach
the same output registers. The 178 pins then have about 0.8 um each on the
145 um half edge. The decoder input registers sit at the west edge with room
for 455 ps of input delay, and the SAO output registers are placed so that
480 ps from the north edge can be met by moving or cloning them.

Spare cells
~~~~~~~~~~~

The base layers hold spare cells, so that a late functional fix can be made in
metal and vias alone. They stand in groups, each with its own tie cell, and
every group holds the cells that a fix of a few gates needs.

.. list-table::
   :header-rows: 1

   * - type
     - cell
     - per group
     - use in a fix
   * - ``sdf``
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - a register or pipeline stage on the core clock, already on a clock leaf
       and in a scan chain
   * - ``axisdf``
     - ``SDFHx1_ASAP7_75t_R``
     - 2, in three groups
     - a register of the register unit on ``clk_axi``
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - decode, qualify or gate a signal
   * - ``inv``
     - ``INVx2_ASAP7_75t_L``
     - 2
     - polarity, and the select of a multiplexer
   * - ``buf``
     - ``BUFx4f_ASAP7_75t_L``
     - 1
     - a spare's output over a longer wire
   * - ``aoi21``, ``oai21``
     - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 1 each
     - an enable or clear added to a term
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - a 2:1 multiplexer with one of the inverters, since the kit has no mux
       cell
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - a compare bit or a parity
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - holds every spare input of its group low

The gates are LVT, because a fix often lands on a path that has little slack
left, and the flops take the threshold of the design's own flops. A fix is
allowed 10% of the cycle, 91 ps at SS. At SS, 98% of the registers' D inputs
in the routed base (24,283 of 24,797) have at least 141 ps of slack, the
block's 50 ps promise and the fix together. A spare NAND2x1 takes about 28 ps at SS with a 20 ps
input slew and 2.9 fF of load, which leaves 63 ps for the detour to the spare
and back. Both ends of that detour are driven by x1 cells whose delay grows by
5.1 ps/fF at SS, and the wire has 0.173 fF/um and 32 ohm/um. A detour of 2d um
therefore costs about 1.77d + 0.0056d\ :sup:`2` ps, and d may be at most
32 um. A square grid of pitch p leaves no point farther than p from a node,
measured along the routing directions, so the groups stand one every 28.08 um
(104 rows), which leaves about 4 um for the spread of a group's own cells.

The pitch is laid over the core as tiles of 28.08 um. A placement of the logic
alone, made in the spares stage and then discarded, gives each tile its cell
area and its registers. A tile whose cells cover at least 2% of it gets one
group, and a tile where the filters, the line store's packer, the write queue
and arbiter or the register unit hold at least half of the registers gets two,
a quarter pitch either side of its centre. The three groups in the tiles that
hold the most AXI registers get the two AXI flops each. The spares stage then
places every cell of a group at the nearest free sites of the rows next to the
group's point, fixed, before global placement.

Every spare is named ``spare_gNNN_TYPE_I`` after its group and type, and the
group's tie cell is ``spare_gNNN_tie`` with its output net
``spare_gNNN_tie_net``. The spares stage writes ``spares.txt`` with the name,
cell, group, type, clock and place of every spare. Only the flops' D inputs
and the gates' inputs are tied, and the gates' outputs stay open, so that a
fix breaks a tie in metal and takes an output without cutting anything else.

The core spare flops are connected to the ungated core clock and the AXI spare
flops to the output of the AXI clock gate before global placement. The clock
tree therefore builds leaves that include them, and a spare is clocked
whether or not a unit's clock gate is enabled. Their scan enable is on
``scan_en``, and the stitching and the reorder by clock leaf take them in like
any scan flop, so that a spare flop that a fix uses is already on a leaf and
in a chain. The gates and ties are marked as not to be touched when they are
made, and the flops once the chains are final after the clock tree. No later
repair and no ECO step then changes a spare.

The spares take 0.2% of the core, well inside the 580 um2 that the placed
utilization bar of 56.5% leaves above release 1.1's 55.7%.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - groups
     - 86 in 53 tiles, 33 of them with two
   * - spare cells
     - 1,124, of which 86 are tie cells and 92 flops
   * - area
     - 133.8 um2, 1.53 um2 a group and 0.36 um2 for each AXI flop
   * - farthest cell from a spare of each type (routed base)
     - 31.9 to 33.3 um by type (a port buffer at the east edge), 24.6 um
       from an AXI register to an AXI spare flop

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps that also cover the macros' M4
supply pins, M7 straps that join them to an M8 and M9 mesh, and M9 straps that
are the block's supply pins. For static IR analysis each rail is fed at points
on its M9 straps that stand for the die's bumps, on a 50 um grid for each rail,
with the VDD and VSS grids offset by 25 um. A 290 x 207 um core has about 6 x 4
feed points per rail.

The limit is a static drop of 3% on each rail. The macros count 2.5 mW for
each 256x128 and 1.0 mW for each smaller one at full load, 46 mW in all, and
the cells are counted from the workload run's activity. The macro rows carry
most of this load, so the drop under them is watched. The measured drop is
recorded in the run records.


Timing
------

Corners and margins
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - setup corner
     - SS, 0.63 V, 100 C
   * - hold corners
     - SS, and FF (0.77 V, 0 C)
   * - derate on cells and wires
     - 5% early and late
   * - derate on macros
     - 10% (typical view only)
   * - uncertainty
     - 27 ps setup, 8 ps hold
   * - SLVT share
     - at most 32% of instances
   * - port drive and load
     - ``BUFx4_ASAP7_75t_R``, 5 fF

The macros have typical timing views only (218 ps clock to data, 50 ps setup
and hold), so every figure that rests on a macro path is an estimate. After
the setup uncertainty, 882 ps of the 909 ps period remain for a path.

Port budgets
~~~~~~~~~~~~

A budget is the external delay on the far side of the port. It counts from the
mean clock arrival at the port registers. The block keeps the rest of the
period for the port register and its wire to the pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external budget (ps)
     - left in the block (ps)
   * - decoder input
     - ``clk``
     - 365 in and out (ECO: 455 in)
     - 517 (ECO: 427 in)
   * - SAO output
     - ``clk``
     - 365 in and out (ECO: 480 out)
     - 517 (ECO: 402 out)
   * - spill and fill
     - ``clk``
     - 410
     - 472
   * - AXI4-Lite
     - ``clk_axi``
     - 820 of 1,818
     - 971
   * - ``axi_phase``, ``rst_n``, scan
     - ``clk``
     - 40% of the period, 364
     - 518
   * - every port in shift mode
     - ``clk``
     - 40% of 10 ns
     - 5,973

Transpose read
~~~~~~~~~~~~~~

The first of two single-cycle paths that the architecture fixes runs from the
bank macro's clock through its read data and the 4:1 select into the
horizontal filter's input register.

.. list-table::
   :header-rows: 1

   * - segment
     - estimate (ps)
   * - macro clock to data, 218 ps with 10% derate
     - 240
   * - wire from the farthest bank pins to the select
     - 40 to 50
   * - 4:1 select with its select registered
     - 45 to 55
   * - register setup
     - 25
   * - total, of 882
     - 350 to 370

Arbiter path
~~~~~~~~~~~~

The second runs from the request registers through the bank compare and the
grant to the enables and addresses of the macros. It is the tighter of the two.
The macro inputs need hold delay at FF, because a register that drives a macro
pin through the select alone barely meets the macro's 50 ps hold there. A hold
cell placed between the select and the pin would lie on the long path too, and
a cell sized for FF takes two to three times its FF delay at SS. The layout
therefore keeps the nets from each address and enable select to its macro
pins free of hold cells, and hold repair delays the short paths ahead of the
select. The nets are kept before any repair after the clock tree, because
setup repair also mends hold as it goes. The table gives the plan's estimate
with the hold delay on the long path.

.. list-table::
   :header-rows: 1

   * - segment
     - estimate (ps)
   * - register clock to output
     - 100
   * - bank number, compare and grant
     - 230 to 260
   * - address and enable select
     - 80
   * - wire and fanout to the two macros of a bank
     - 80
   * - hold buffers at the macro inputs
     - 175 to 225
   * - macro setup, 50 ps with 10% derate
     - 55
   * - total, of 882
     - 720 to 800

Only the read and read-back addresses and the enables pass through the compare
and the grant. Write data and write addresses come from the banks' write
registers (see Write path). A bank's chip enable is formed from the read, the
read-back grant and the banks of the two oldest queue entries, which gives the
same enable as the write grants would, so the write grants reach only the write
enables.

The arbiter is therefore placed at the control-pin ends of the banks. Every
other long path is pipelined in the RTL. Both paths are reported in the run
records. Some hold delay can still reach the arbiter path where one register
feeds both the compare and a select input, as a read-back position register
does.


Changes after RTL freeze
------------------------

The RTL has three changes after freeze. They are kept as two patches that make
applies, in order, to a copy of the frozen RTL and testbench, because the
frozen tree still rebuilds release 1.2's base. Each patch holds the RTL change
and the testbench checks that go with it. ``saddleback_fix``,
``saddleback_eco`` and ``saddleback_1250`` carry all three changes, and
``saddleback``, release 1.2's base, carries none.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - patch
     - change
     - reason
   * - ``eco/spill_wait.patch``
     - ``STATUS`` bit 3, spill wait
     - While the spill port holds a tail off, the line store goes on with
       groups that have no tail and stops at the next group with one, which
       slows the horizontal filter and the SAO stream without any other sign.
       Bits 0 to 2 show stream and fill errors only, so software could not
       tell a pipeline held by a slow spill memory from one held by SAO.
   * - ``eco/short_reset_region.patch``
     - the AXI response valids take the registered AXI reset as well as the
       raw one
     - With a reset of one ``clk_axi`` cycle the raw reset is high again at R
       while the registered one still clears the taken address and data, so
       an access taken at or before E was answered after R.
   * - ``eco/short_reset_region.patch``
     - the QP and disable flag of a luma 8x8 region are written by its first
       block in port order only
     - Every block of a region wrote them, so where filler blocks complete a
       region, the last filler's QP 0 and disable flag decided the real
       blocks' horizontal edges.

Bit 3 is set in every core cycle of a spill stop and is sticky like the other
bits. The spill-wait change adds an event in the line store (the packer holds
a group with a tail that must be spilled, and the spill buffer behind the port
is full), two delay flops in the core that stretch it to two core cycles as for
the other events, and the sticky bit in the register unit with its clear and
its read. The interface specification gives its exact cycle, its clear and its
resets, and the handshakes at reset entry and exit.

The changed RTL is laid out afresh at 1.1 GHz by the base's flow in the base's
outline, pins, pin order and ports, so that ``saddleback_fix`` is a new set of
masks in release 1.2's footprint, and the ECO revision is built on it. Its
settings (``eco/fix_layout_settings.tcl``) size the drivers of every macro
input pin before the transpose control nets are kept, as the grade's do, and
swap thresholds first in the repair after the tree.

1.25 GHz grade
--------------

``saddleback_1250`` is the same function as ``saddleback_fix``, the frozen RTL
with the changes after freeze, laid out afresh for a core clock of 1.25 GHz. It
keeps the outline, the pins, the pin order and the ports of ``saddleback_fix``,
so that a top can place either in the same place. Its synthesis, floorplan,
power grid, scan, spares, placement, clock tree and routing are the base
flow's, with the grade's period, constraints and settings as inputs of their
own (``grade/func.sdc``, ``grade/design.json``, ``grade/settings.tcl``). The
base's own inputs keep their content, so release 1.2's base still rebuilds to
its checksums.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

``clk`` has a period of 800 ps and ``clk_axi`` of 1,600 ps, still the core
clock divided by two through the same clock gate. Scan shift stays at 10 ns.
Uncertainty, derates, port drive and load are those of the base. Every port
budget stays the same in picoseconds, so the shorter cycle is taken entirely
from the block's share. The control ports keep 40% of the period.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external budget (ps)
     - left in the block (ps)
   * - decoder input
     - ``clk``
     - 365 in and out
     - 408
   * - SAO output
     - ``clk``
     - 365 in and out
     - 408
   * - spill and fill
     - ``clk``
     - 410
     - 363
   * - AXI4-Lite
     - ``clk_axi``
     - 820 of 1,600
     - 753
   * - ``axi_phase``, ``rst_n``, scan
     - ``clk``
     - 40% of the period, 320
     - 453
   * - every port in shift mode
     - ``clk``
     - 40% of 10 ns
     - 5,973

The grade promises a top 25 ps of setup slack at SS and 15 ps of hold slack
at SS and FF, as sign-off goals. Repair aims 5 ps past each (setup margin
30 ps, hold margin 20 ps), because sign-off read hold at FF about 3 ps under the
repair's figure on the base. The base's 55 ps setup margin served its 50 ps
promise and is not taken over.

Starting map at 800 ps
~~~~~~~~~~~~~~~~~~~~~~

The paths that bound the grade were read from the 1.1 GHz layout before any
layout of the grade. ``make grade_start_map`` loads the routed
``saddleback_fix`` database, extracts its wires with the flow's rules, and
times it at SS under the grade's functional constraints. Each register D
input, macro input, clock gate enable and output port that a timed path
reaches is counted once, at its worst setup slack. The same run at 909 ps
gives +73.7 ps, the flow's own figure for that layout (sign-off read
+83.4 ps), and 24,283 of 24,797 register inputs of the base at 141 ps or more,
as the spare-cell plan states.

At 800 ps a path between core registers loses exactly 109 ps, and so do the
paths of the decoder, SAO, spill and fill ports. A path inside the AXI domain
or through its ports loses 218 ps, two core cycles, and a path through
``axi_phase``, ``rst_n`` or the scan ports loses 65 ps. A slack of 25 ps is
the grade's promise, and 105 ps adds the 80 ps that a fix in spare cells may
take, as 141 ps does for the base.

.. list-table:: Register D inputs by unit, setup slack at 800 ps and SS (ps)
   :header-rows: 1

   * - unit
     - below -25
     - -25 to 0
     - 0 to 25
     - 25 to 50
     - 50 to 105
     - 105 or more
     - total
     - worst
   * - input stage (``u_input``)
     - 2
     - 11
     - 26
     - 92
     - 207
     - 2,198
     - 2,536
     - -35.3
   * - vertical-edge filter (``u_vfilter``)
     - 10
     - 58
     - 113
     - 148
     - 349
     - 3,605
     - 4,283
     - -33.5
   * - transpose buffer (``u_transpose``)
     - 0
     - 5
     - 39
     - 120
     - 1,798
     - 2,481
     - 4,443
     - -17.8
   * - horizontal-edge filter (``u_hfilter``)
     - 3
     - 39
     - 114
     - 96
     - 346
     - 6,977
     - 7,575
     - -30.2
   * - line store (``u_line_store``)
     - 1
     - 0
     - 4
     - 61
     - 577
     - 4,772
     - 5,415
     - -26.3
   * - output stage (``u_output``)
     - 0
     - 0
     - 0
     - 0
     - 9
     - 359
     - 368
     - +95.1
   * - registers (``u_regs``)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 169
     - 169
     - +338.6
   * - top level (reset, phase, events)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 11
     - 11
     - +183.3
   * - total
     - 16
     - 113
     - 296
     - 517
     - 3,286
     - 20,572
     - 24,800
     - -35.3

.. list-table:: Other endpoints, setup slack at 800 ps and SS (ps)
   :header-rows: 1

   * - endpoints
     - below -25
     - -25 to 0
     - 0 to 25
     - 25 to 50
     - 50 to 105
     - 105 or more
     - total
     - worst
   * - transpose macro ``addr_in``, ``ce_in``, ``we_in``
     - 0
     - 0
     - 2
     - 7
     - 48
     - 23
     - 80
     - +11.1
   * - transpose macro ``wd_in``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 640
     - 640
     - +297.2
   * - line store macro inputs
     - 0
     - 0
     - 0
     - 1
     - 48
     - 1,755
     - 1,804
     - +49.5
   * - clock gate enables
     - 1
     - 3
     - 1
     - 7
     - 20
     - 193
     - 225
     - -26.4
   * - output ports
     - 0
     - 0
     - 0
     - 0
     - 25
     - 288
     - 313
     - +66.0
   * - total
     - 1
     - 3
     - 3
     - 15
     - 141
     - 2,899
     - 3,062
     - -26.4

Of the 27,862 endpoints, 133 fail at 800 ps and 432 are under 25 ps. The
failing endpoints lie in the luma filters' arithmetic and decisions (108), the
input stage's position and CTB size registers and its tc lookup (13), the
transpose write queue and edge store (9, of which 4 are bank clock gate
enables), the vertical filter's task index (2) and the packer (1).

Bounding paths
~~~~~~~~~~~~~~

The table gives the worst path of each class from the same run. Launch and
capture are the clock arrivals at the two ends, start is the clock to output
of the launching register or macro (or the external delay of an input port),
and setup is the library check (or the external delay of an output port).
Every path also carries the 27 ps setup uncertainty.

.. list-table:: Worst path of each class at 800 ps and SS (ps)
   :header-rows: 1

   * - class
     - slack
     - launch
     - start
     - cells (count)
     - wires
     - capture
     - setup
     - pessimism
   * - input stage, ``comp`` to ``lrows``
     - -35.3
     - 357.7
     - 109.0
     - 656.1 (16)
     - 6.1
     - 308.1
     - 30.8
     - 43.4
   * - vertical filter, luma decision
     - -33.5
     - 360.5
     - 97.2
     - 667.2 (13)
     - 1.5
     - 307.0
     - 34.1
     - 47.0
   * - horizontal filter, luma decision
     - -30.2
     - 355.3
     - 105.0
     - 670.5 (18)
     - 1.7
     - 301.9
     - 17.4
     - 44.8
   * - write queue grant to a bank clock gate
     - -26.4
     - 353.9
     - 87.5
     - 499.6 (14)
     - 15.6
     - 207.6
     - 67.2
     - 16.8
   * - packer
     - -26.2
     - 352.8
     - 137.9
     - 620.5 (9)
     - 2.5
     - 301.0
     - 17.7
     - 31.3
   * - arbiter to a transpose macro control pin
     - +11.1
     - 361.3
     - 122.8
     - 466.2 (12)
     - 75.8
     - 302.1
     - 50.0
     - 12.0
   * - fill port to a register
     - +11.1
     - 358.6
     - 410.0
     - 257.3 (8)
     - 8.7
     - 302.7
     - 30.0
     - 0.0
   * - registers to output ports
     - +66.0
     - 363.7
     - 115.5
     - 116.2 (2)
     - 20.7
     - 307.1
     - 410.0
     - 12.0
   * - transpose read-back into the vertical filter
     - +122.0
     - 375.8
     - 239.8
     - 253.1 (3)
     - 52.6
     - 306.7
     - 53.2
     - 16.8
   * - transpose read into the horizontal filter
     - +150.2
     - 375.8
     - 239.8
     - 253.7 (3)
     - 17.2
     - 300.9
     - 49.1
     - 12.0
   * - register unit
     - +349.9
     - 360.3
     - 117.7
     - 242.7 (4)
     - 2.1
     - 306.9
     - 28.9
     - 21.8

The grade is bounded by logic depth in the pipelined arithmetic and control,
not by the two paths that the architecture fixes. These paths are almost all
cell delay, with under 7 ps of wire, so synthesis at 800 ps and repair must
shorten them. The bank compare and grant ends both at the enables of the write
queue's bank clock gates, where it fails by 26.4 ps because the gate's clock
arrives about 95 ps before the registers' clock, and at the macro pins, where
it keeps +11.1 ps after 75.8 ps of wire (70.4 ps on the last net to the pin).
The design review of release 1.3 read this path at about +26 ps on the views,
whose timing reads kinder than the flow's extraction. The transpose read keeps
+150.2 ps into the horizontal filter: the macro's clock to data is 239.8 ps
with the 10% derate, and the macros' clock arrives 70 to 75 ps after that of
the capturing registers. The fill port keeps +11.1 ps, because its 410 ps
budget does not shrink with the period.

No path in the map needs a change of the RTL. Every class is within 36 ps of
the period, and the flow closed it (see the run records), so the grade's RTL
is that of ``saddleback_fix``.

Area
~~~~

The outline is fixed. The core is 73,169 um2, of which the macros take
25,280.6 um2, and the routed 1.1 GHz layout holds 15,379.9 um2 of cells and
taps (55.6%). The base's bar of 56.5% would leave about 660 um2 for the whole
speed-up, so the grade has a ceiling of its own, 58%, which leaves
17,157.4 um2 for cells and taps, 1,777.5 um2 (11.6%) above the base. The
target check holds the placed and routed grade to it.

.. list-table::
   :header-rows: 1

   * - step
     - budget (um2)
     - grade against the base (um2)
   * - synthesis at 800 ps
     - 400
     - +86.5 (11,728.1 against 11,641.6)
   * - spares at the grade's pitch
     - 100
     - +81.2 (215.0 against 133.8)
   * - placement repair, scan and taps
     - 200
     - -22.5
   * - drivers of macro pins, clock tree and repair after it, routed repair
     - 900
     - +255.1
   * - reserve
     - 177.5
     -
   * - total, routed
     - 1,777.5
     - +400.3 (15,780.2 against 15,379.9, 56.1%)

Threshold swaps cost no area, so repair after the clock tree first swaps
thresholds and then sizes and buffers (``setup_swaps_first``). The SLVT share
stays far under the 32% bar, because swaps to LVT mend most paths.

Spares
~~~~~~

A fix may take 10% of the cycle, 80 ps at SS. After the spare NAND2's 28 ps,
52 ps remain for the detour, and 1.77d + 0.0056d\ :sup:`2` = 52 gives a
reach d of about 27 um. The groups therefore stand one every 22.95 um
(85 rows), which leaves about 4 um for the spread of a group's cells. At this
pitch a tile in the core's north-west corner holds only port buffers, which
the base's rule of 2% of a tile's area left without a group, 41 um from the
nearest spare. Every tile with a cell and a row therefore gets a group, which
gives 139 groups (1,813 cells, 215.0 um2) against the base's 86. The farthest
cell from a spare of each type is 25.0 to 26.6 um in the routed grade.

Macro pin drivers
~~~~~~~~~~~~~~~~~

Every macro input pin must stay within the macros' range of input slew,
0.227 ns at SS (the last index of their tables and their default
``max_transition``). The timer applies that default to outputs alone, so no
repair holds the pins to it, and sign-off does not count them. In release 1.2
one NAND2x1 drove ``ce_in`` of both bank 1 macros with about 400 ps of slew at
SS, and the first layout of the grade had 14 pins above 227 ps (the line store's write data at up to
258.7 ps and bank 0's enable at 236.5 ps).

The grade's flow therefore sizes the drivers of macro input pins in the clock
tree stage, before the transpose control nets are kept. A driver that leaves a
pin above its aim on placement wires is raised within its own kind of cell,
and a pin still above it gets a buffer of its own beside it. The aim is 180 ps
for data pins and 100 ps for control pins, since the control nets are kept
from every later repair and one read 236 ps routed where placement wires gave
under 180 ps. The drivers of control pins are then kept as sized, because
repair had turned one such buffer into a hold cell. No hold cell drives any of
the 80 transpose control pins. The layout of ``saddleback_fix`` sizes its
drivers in the same way with a data aim of 150 ps, since 180 ps left four of
its write data pins at up to 233 ps once routed. ``make macro_pins`` reads
every macro input pin's slew at SS on the delivered netlist and parasitics of
each shipping revision and fails above 227 ps.


Verification plan
-----------------

A Python reference model filters whole pictures in the standard's order and
writes the expected output stream with its tags. It generates the test cases in
``tests/cases/``, each with the block stream, the picture settings, the
expected SAO stream and the list of tails in the order in which they enter the
overflow path. The self-checking testbench is written from this specification
and the interface specification and compares every SAO transfer in order.

.. list-table::
   :header-rows: 1

   * - case
     - content
     - purpose
   * - ``basic``
     - two 192x128 pictures, mixed content, random strengths, QPs, offsets and
       disable flags
     - ordinary stream, backpressure on every port, register access
   * - ``tall``
     - one 200x1080 picture
     - partial CTB column and partial last CTB row
   * - ``b2b``
     - back-to-back pictures of 192x192, 320x64, 64x64, 136x72 and 72x200
       with different chroma QP offsets
     - configuration queue, free-running CTB count, SAO held off at a picture
       end
   * - ``spill``
     - a 2048x128 picture of noise, then a 64x64 picture
     - more than 512 tails in a CTB row, spill and fill order
   * - ``flat``
     - an 8192x72 picture of flat coloured areas, with groups that hold a
       single one-code step at every residual position and one wide group in
       every slot macro
     - no tail at all, every slot macro written, every residual width bit
   * - ``queue``
     - four pictures (136x512, 200x384, 144x384, 72x384) of noise in bands
       that alternate by CTB row
     - narrow last CTB columns that queue several writes for one bank
   * - ``deep``
     - five pictures of 88 or 96 samples wide (last CTB column 24 or 32
       samples) and 64 to 136 high
     - with SAO ready in a fixed pattern, a full write queue that refuses a
       write
   * - ``spill_hold``
     - a 1408x72 picture whose first CTB row leaves 516 tails, then flat
       groups
     - a group without a tail passes while the spill port is held off
   * - ``errors``
     - a 128x128 picture with one block missing, a 128x64 picture, three
       blocks without a start flag, then a 64x64 picture
     - filler blocks, dropped blocks, sticky bits
   * - ``filler_region``, ``filler_row``
     - a 64x64 picture cut short after luma block 3 of block row 6, or after
       the whole row, then a 64x64 picture
     - a real block's horizontal edge beside filler blocks of its 8x8 region
   * - ``workload``
     - a 1024x256 picture (64 CTBs)
     - throughput and activity for power
   * - ``small``
     - one 64x64 picture
     - short runs and resets

Each reset is tested alone in mid-traffic (``+test=reset_core`` and
``+test=reset_axi``), with a transfer on every port in the first cycle after
the reset ends. ``+test=spill`` also gives a core reset while tails are
outside and checks that the stale fills are dropped, and then holds the spill
port off on ``spill_hold``. ``+test=backpressure`` also runs ``tall``, where
group writes meet group reads on one slot macro. The workload run
(``+test=workload``) prints ``FIGURE ctb_cycles``.

Two Murphi models check protocols before their RTL is written. The transpose
protocol model checks the ownership rules, the write queue and the arbiter cycle
by cycle. The spill and fill protocol model checks the order of tails, the
epoch and the fill checks. Their documents state what each model covers and
leaves out, and each counterexample they gave becomes a testbench run.

A scan shift simulation runs through every chain, and a short four-state
simulation shows that no control output is unknown after reset. The sign-off
command checks the testbench on the RTL and the netlists, coverage and mutants,
equivalence, timing in both modes, the electrical and physical checks and the
static IR drop. Its results are recorded in the run records.
