Transpose buffer protocol model
===============================

The Murphi model ``model/murphi/transpose.m`` describes the transpose buffer
and the two filters around it one clock cycle per rule firing. Every firing
computes the requests of both filters, the arbiter's grants, the bank
accesses, the write queue update and the ownership counters, in the same order
as the RTL. Registered values (``ctb_written``, ``window_done``, the queue and
the CTB information FIFO) are read as they were at the start of the cycle, so
the model adds no bypass that the design does not have.

Running it
----------

The model is checked with Rumur::

   rumur --threads 4 --output build/model/transpose.c model/murphi/transpose.m
   gcc -O2 -mcx16 -o build/model/transpose build/model/transpose.c -lpthread
   build/model/transpose

The verifier exits with status 0 and prints ``No error found`` when every
property holds.

============================  ==========================
figure                        observed
============================  ==========================
states explored               38,624
rules fired                   161,184
size of a state               744 bits
run time (4 threads)          2 s, including liveness
============================  ==========================

Contents and size
-----------------

The model is reduced to the smallest size at which every kind of request can
meet another on one bank.

===========================  =====================================  ==================
item                         model                                  design
===========================  =====================================  ==================
components                   one                                    Y, Cb, Cr
CTB                          4 x 4 blocks, column 3 held            16 x 16 and 8 x 8
banks                        4, bank = (bx + by) mod 4              same
halves                       2, CTB count mod 2                     same
column areas                 4, CTB count mod 4                     same
write queue                  4 entries, ready with 2 free           8 entries
CTB count                    3 bits                                 4 bits
CTB information FIFO         4 entries                              same
===========================  =====================================  ==================

The vertical filter starts CTB k under rule 1 and pushes its information into
the FIFO. For every block row it requests the read-back of the held block of
CTB k-1 and holds the request until it is granted, then writes the pair (held
block of k-1, block 0 of k), the inner pair (1, 2) and the held block 3 alone.
The first CTB of a row has no read-back and writes block 0 alone. The last
write of a CTB carries the ``wr_last`` mark. Whether a CTB is the last of its
row is chosen freely at its start, so every sequence of row and picture ends
is covered, with the CTB count running on across them.

The horizontal filter starts W(k) under rule 2 and pops the FIFO. It reads the
held column of CTB k-1 (unless CTB k is first in its row), columns 0 to 2 of
CTB k in column order and, for the last CTB of a row, the flush column of
CTB k. Each filter may idle in any cycle in which it holds no request, which
lets reads, read-backs and writes meet in every phase.

The arbiter grants the read, then the read-back if its bank is free and rule
3 does not hold it, then the two oldest queue entries whose banks are still
free (the younger one only if its bank differs from the older one's). Banks
hold a tag (CTB count, column, row, version) for each block, at the address
that the design's map gives (section on the address map below).

Checks
------

========================  ==============================================================
property                  how it is checked
========================  ==============================================================
ownership                 a write to a bank slot that still holds a block is an error,
                          except the rewrite of a held block after its read-back
data                      a read and a read-back must return the tag of the last write of
                          that block (held blocks: unfiltered, read back, filtered)
order                     the CTB information popped at the start of W(k) must be that of
                          CTB k; a queued write never belongs to a CTB that
                          ``ctb_written`` already counts (invariant)
deadlock                  Rumur's stuttering check, and the liveness property that from
                          every state a window can still complete
unexpected events         an overflow of the queue or the FIFO, a read of an empty slot
========================  ==============================================================

Each slot is undefined from its last read until it is written again, and
every field of an idle filter, an empty queue entry or an empty FIFO entry is
undefined, which keeps the state count small.

Decisions
---------

The design choices that the model fixed are these.

* ``ctb_written`` counts a CTB when the entry that carries its ``wr_last``
  mark leaves the queue as the oldest entry. When the younger of the two
  oldest entries is written first, its mark moves to the older entry.
* A read-back waits in every cycle in which the vertical filter presents a
  write of a held block, whichever block it is. A write of the block being
  read back therefore counts as queued from the cycle it is presented, and
  the write lanes need no address compare on the grant path.
* The bank of a read-back is (3 + by) mod 4, the bank of the held column of a
  full-width CTB. Only the last CTB of a row can be narrower, and its held
  column is never read back.
* A read-back that rule 3 holds leaves its bank free for the queue. Reserving
  the bank would hold the very write that the read-back waits for.

Findings
--------

The model finds no error in the design as specified. Each rule was checked to
be necessary by removing it and running the model again. The counterexamples
below become testbench cases.

================================  =========================================================
change                            result
================================  =========================================================
rule 1 as (k - window_done) <= 2  ownership error after 29 cycles: the horizontal filter
                                  does not start W(0), the vertical filter writes CTBs 0
                                  and 1 and then block (0, 0) of CTB 2 over block (0, 0)
                                  of CTB 0
two column areas                  ownership error after 35 cycles: CTB 1 is the last of
                                  its row, CTB 2 writes its held column into the area of
                                  CTB 0 before W(1) has read it
rule 2 accepting CTB k unwritten  read of an empty block in the third cycle
rule 2 as written - k >= 3        deadlock: W(k) waits for CTB k+2, which waits for W(k)
rule 3 removed                    no error
================================  =========================================================

The oldest-two write order is covered in the model only where both entries
leave together or the older one leaves first. A run of the unit testbench
with the mark left on a younger entry that leaves first fails, so the transfer
of the ``wr_last`` mark to the older entry is covered there.

Rule 3 never acts in the modelled order. The held block of row r of CTB k-1
leaves the queue at most two cycles after it is pushed, because a read blocks
one bank for one cycle and the two oldest entries are tried every cycle,
while its read-back comes at the earliest two cycles after the last write of
CTB k-1. The rule is kept because a vertical filter that issues read-backs
earlier, or a queue that a read-back stream holds longer, would need it.

The testbench reproduces the counterexamples at the block's ports with the SAO
output held off, which stalls the horizontal filter:

1. SAO ready low from the first block of a picture of three CTBs or more
   until the decoder port has stalled, then high. The output must match the
   expected stream (rule 1).
2. A picture of two CTBs per row followed by another picture, with SAO ready
   low during the last window of the first row, so that the next row's first
   CTB is written while the flush window waits (column areas).
3. SAO ready high from reset, with the first picture's first CTB as short as
   the picture allows (64x64), so that W(0) starts as soon as CTB 0 is
   counted (rule 2).

Bank address map
----------------

Block (bx, by) of a component is stored in bank (bx + by) mod 4. Within a
bank, the blocks of one block row that share the bank differ in bx by a
multiple of 4, so bits 3:2 of bx (luma) or bit 2 (chroma) tell them apart, and
every bank holds exactly a quarter of each region below. A held column is
stored in the column area of its CTB count mod 4, and a block that is not in
the held column goes to the half of its CTB count mod 2. The same address is
used in the 256x128 macro and the 256x32 macro of the bank.

=====================  ========================================  =========
region                 address bits 7:0                          addresses
=====================  ========================================  =========
luma, half h           0, h, by[3:0], bx[3:2]                    0 to 127
chroma, half h         1, 0, h, c, by[2:0], bx[2]                128 to 191
luma held, area a      1, 1, 0, a[1:0], 0, by[3:2]               192 to 223
chroma held, area a    1, 1, 0, a[1:0], 1, c, by[2]              192 to 223
unused                 1, 1, 1, any                              224 to 255
=====================  ========================================  =========

Here c is 0 for Cb and 1 for Cr. A half reserves room for 16 block columns, so
the held column's slots in a half stay unused. The map uses 224 of the 256
words of a bank, of which 208 can hold a live block at once (two halves of
88 blocks and four areas of 8 blocks).

A read-back names no column. It always reads the held column of a full-width
CTB (luma column 15, chroma column 7), so its bank is (by + 3) mod 4.

Left out
--------

The model has one component, so the change from luma to chroma inside a CTB
and the Cb and Cr interleaving of the chroma columns are not modelled. Partial
CTBs, the edge-parameter store, the data path and the reset are left out. The
banks' write registers belong to the data path. They add no latency, so in the
design as in the model a granted write reaches its bank at the end of the
cycle of its grant. The vertical filter's pipeline is reduced to its order of
requests, so read-backs never overtake writes that are still inside the
filter.
