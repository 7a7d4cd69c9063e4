Reference model
===============

The reference model in ``model/`` computes what Saddleback-DBF must send to
SAO for a given decoder stream. It filters each picture as a whole in the order
of ITU-T H.265, clause 8.7.2, with every vertical edge of the picture first and
every horizontal edge on the result, and then cuts the filtered picture into
the block stream of the processing windows. It never follows the hardware's
window order while filtering, so an error in that order shows up as a mismatch
in the testbench. The model uses only the Python standard library and NumPy.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - content
   * - ``tables.py``
     - The beta' and tc' tables against Q (ITU-T H.265, clause 8.7.2) and the
       QpC table of ChromaArrayType 1 (clause 8.6.1), typed in from the
       standard, with the derivation of beta and tc for 10-bit samples.
   * - ``deblock.py``
     - Edge decisions, the luma strong and normal filters and the chroma
       filter, and the deblocking of whole pictures.
   * - ``group_code.py``
     - The lossless code of a line-store group, its split into slot and tail,
       and the spill index and spill word.
   * - ``stream.py``
     - The decoder port order and side band, the input stage with its stream
       error rules, and the expected SAO stream and tail list.
   * - ``make_cases.py``
     - Picture content, the test cases and their check.


Deblocking
----------

``deblock_picture`` takes the three sample planes of a 10-bit 4:2:0 picture,
four block arrays for each component (``bs_left``, ``bs_top``, ``qp`` and
``disable``, one entry per 4x4 block of that component), the slice offsets
``slice_beta_offset_div2`` and ``slice_tc_offset_div2`` of each CTB, and the
picture's Cb and Cr QP offsets. It returns the planes after the vertical edges
and the planes after both passes. The first set feeds the line-store groups,
the second the SAO stream.

An edge is filtered only where it lies on the 8x8 grid of its component and
inside the picture. Luma edges are filtered when the strength of the q block is
above 0 and chroma edges when it is 2. The decisions and the tc and beta
thresholds are taken per 4-line segment from the QP, strength and offsets of
the blocks on either side, with the offsets of the CTB that contains q0. A
block whose disable flag is set is never changed, while the block on the other
side of its edge is filtered as usual. Chroma QP offsets are clipped to -12 to
12 before they are added, as the hardware does.

A chroma block carries the strength of the luma segment at its start and the QP
and disable flag of the luma 8x8 region at its position, and the model uses
these chroma fields. The cases keep them equal to the luma values, so that a
design may take either.


Decoder stream and input stage
------------------------------

``encode_picture`` gives the decoder transfers of one picture in port order:
CTBs in raster order and, within a CTB, the luma blocks, the Cb blocks and the
Cr blocks, each in raster order and only inside the picture. The start flag is
set on the first block.

``input_stage`` rebuilds the pictures that the block sees from a list of
transfers and the picture settings of each start flag. Blocks take their
positions in arrival order. A start flag that arrives while a picture is still
open completes that picture with filler blocks (samples 512, strengths 0,
disable 1, QP 0, offsets 0) before the flagged block opens the next one. Blocks
that arrive while no picture is open are dropped. The slice offsets of a CTB are
those of its first block. Every CTB that received a filler block is marked, and
the columns it owns carry tag bit 3.


SAO stream and tails
--------------------

``expected_output`` walks the windows of a picture in CTB order. Window W(k)
holds the held luma column of CTB k-1 (unless CTB k starts a CTB row) and the
other luma columns of CTB k, then the chroma column positions in the same way
with Cb before Cr at each position. The last CTB of a row is followed by its
flush window with the held luma, Cb and Cr columns. Each column is sent top to
bottom with the block numbers, half blocks and tags of the interface
specification, and the samples are taken from the fully filtered picture.

A column whose CTB row is not the last of the picture writes one group to the
line store when it is complete, so that the groups are written in window column
order, luma columns first. The model codes each group and, where the code is
longer than 128 bits, appends the tail to the tail list with its spill index
(epoch 0) and spill word.


Line-store code
---------------

``pack`` codes the 16 samples of a group with the QP biased by 12, the disable
flag, a residual width and the samples, and returns the code with its length.
Luma groups code 21 + 15w bits and chroma groups 31 + 14w bits, because Cb and
Cr each start with a raw sample. ``split`` returns the slot word and the tail,
and ``unpack`` reverses ``pack``. A luma group fits its slot up to a residual
width of 7 and a chroma group up to 6. A flat coloured chroma group (Cb 400, Cr
620) codes in 31 bits.


Test cases
----------

``python3 model/make_cases.py`` writes every case into ``tests/cases/NAME/``
in about 7 seconds, with fixed seeds, and prints one line per case. The files
are generated and must not be edited. ``--out`` writes to another folder,
case names select cases, and ``--check`` derives ``expected.hex`` and
``tails.hex`` again from ``stream.hex`` and ``pictures.hex`` and reports the
first difference. Every file can be read with ``$readmemh`` and has one item a
line, most significant digit first.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - file
     - digits
     - line
   * - ``meta.hex``
     - 8
     - four lines: stream lines, expected lines, tail lines, pictures
   * - ``stream.hex``
     - 48
     - one decoder transfer, side band (31:0) above the block (159:0)
   * - ``pictures.hex``
     - 16
     - settings of one start flag, in stream order: width (63:48), height
       (47:32), Cb QP offset (31:24) and Cr QP offset (23:16) in two's
       complement, zero below
   * - ``expected.hex``
     - 44
     - one SAO transfer, tag (15:0) above the block (159:0)
   * - ``tails.hex``
     - 20
     - one tail in the order it enters the overflow path, spill index (15:0)
       above the spill word (63:0), both with epoch 0

``tails.hex`` is empty when a case has no tail. The picture content combines
smooth gradients, block offsets of up to 80 codes that change on the 8x8 grid
of each component,
noise patches of up to 300 codes and small saturated areas. Strengths are drawn
for every block, including blocks on the picture boundary and off the 8x8 grid,
where they must be ignored. QP is set per coding unit of 8 to 64 samples, three
quarters from 22 to 37 and the rest from -12 to 51, and one coding unit in
twenty has its disable flag set. The slice offsets vary per CTB.

.. list-table::
   :header-rows: 1
   :widths: 11 32 9 9 7 32

   * - case
     - pictures
     - blocks in
     - blocks out
     - tails
     - purpose
   * - ``small``
     - 64x64
     - 384
     - 400
     - 0
     - short runs and resets
   * - ``basic``
     - two of 192x128, the second with random reserved side-band bits and
       lines that reach the clipping of every filter
     - 4,608
     - 4,704
     - 42
     - ordinary stream, backpressure
   * - ``tall``
     - 200x1080
     - 20,250
     - 20,300
     - 160
     - partial CTB column and partial last CTB row
   * - ``b2b``
     - 192x192, 320x64, 64x64, 136x72 and 72x200 with different chroma QP
       offsets
     - 8,028
     - 8,224
     - 25
     - back-to-back pictures of different sizes and settings
   * - ``spill``
     - 2048x128 of noise, then 64x64
     - 24,960
     - 25,488
     - 768
     - 768 tails in one CTB row against 512 overflow entries
   * - ``flat``
     - 8192x72 of flat coloured areas, with single one-code steps at every
       residual position and one wide group in every slot macro
     - 55,296
     - 57,344
     - 0
     - flat colours, Cb 400 and Cr 620 among them, must not spill; every slot
       macro and every residual width bit
   * - ``queue``
     - 136x512, 200x384, 144x384, 72x384 of banded noise
     - 21,504
     - 21,642
     - 0
     - several queued writes for one transpose bank
   * - ``deep``
     - 88x64, 96x136, 96x72, 96x136, 96x136 of banded noise
     - 4,848
     - 4,966
     - 0
     - a full transpose write queue when SAO is ready in a fixed pattern
   * - ``spill_hold``
     - 1408x72, first CTB row noisy, then flat groups
     - 9,504
     - 9,856
     - 516
     - overflow queue full, spill port held off
   * - ``errors``
     - 128x128 with one block missing, 128x64, three blocks without a start
       flag, 64x64
     - 2,690
     - 2,768
     - 10
     - filler blocks, dropped blocks
   * - ``filler_region``
     - 64x64 sent up to luma block 3 of block row 6, then 64x64
     - 484
     - 800
     - 0
     - a real block's edge beside filler blocks of its 8x8 region
   * - ``filler_row``
     - 64x64 sent up to the end of luma block row 6, then 64x64
     - 496
     - 800
     - 0
     - every region of a block row, the held column's included, with real
       blocks above fillers
   * - ``workload``
     - 1024x256
     - 24,576
     - 24,832
     - 145
     - throughput and activity for power

The second picture of ``basic`` holds hand-made lines across a few vertical
and horizontal edges. Their normal and chroma filters push samples beyond 0 and
1023, and one CTB with a beta offset of 6 and a tc offset of -6 makes the
strong filter stop at 2 tc. Random content reaches these limits only rarely.

The first picture of ``filler_region`` and ``filler_row`` has luma 880 + y/2,
chroma 500, a top strength of 1 on every luma block, QP 36 in luma block rows
0 to 5 and 42 below, and a beta offset of -3, so the edge at y = 24 takes the
strong filter with qPL 39, beta 112 and tc 20 only when it is filtered with
the real blocks' QP. In ``filler_row`` luma is 10 codes higher from y = 24, so
the filter also changes the rows below the edge.

In ``errors`` the lost block is luma block 200 of the last CTB of the first
picture. The later blocks of that picture move up one position and its last Cr
block becomes a filler block. The last CTB has uniform strengths (2), QP (30)
and disable flags (0), so the shift changes only samples. In ``flat`` the luma
steps between neighbouring areas are at least 250 codes at QP 22 to 30 with a tc
offset of 0, so the luma filter leaves them alone and every group codes within
its slot.
In the first CTB row of ``flat`` each of the twelve slot macros also receives
one group whose residuals alternate between the ends of the widest code that
fits: width 7 for luma (126 bits) and width 6 for chroma (115 bits). Filtering
is disabled around these groups, so a slot bit lost on its way into any macro
changes a sample at SAO. A model test holds every macro to these code lengths.

The generator checks that ``spill`` has more than 512 tails in one CTB row and
that ``flat`` has none. ``python3 -m pytest tests/model`` runs the model's own
tests in about 10 seconds: table values, hand-made filter lines, a sample by
sample transcription of the clause against the picture filter, code round
trips, window block counts for full and partial CTBs, the input stage, the
reproducibility of the cases and the detection of a corrupted case file.
