Spill and fill protocol model
=============================

The line store keeps one coded group of the rows above in each slot. A group whose code is longer than
its slot leaves a tail of at most 43 bits. Tails enter the 512-entry overflow queue in the order in
which groups are written, and the unpacker takes them from the head of the queue in the same order one
CTB row later. When the queue is full, or while any tail is outside, a new tail leaves through the spill
port instead. The external memory returns spilled tails through the fill port in the order it received
them, and they join the queue. Each spill index carries the epoch, which advances at every core reset,
so a tail that an earlier reset left outside can be recognised when it comes back.

The model in ``model/murphi/spill_fill.m`` checks this exchange with the Murphi checker rumur. It
describes the protocol at the level of messages: a group write, a group read, a spill transfer, a fill
transfer, the handling of a fill and the two resets. It does not follow the pipelines cycle by cycle.

Contents
--------

The model holds the line store's part of the protocol, the external memory and the traffic of the
horizontal filter.

.. list-table::
   :header-rows: 1

   * - part
     - state
     - rules
   * - packer
     - write position, the code length of the next group
     - the code length is chosen, then the group is written; its tail goes to the queue if no tail is
       outside and the queue has room, otherwise into the spill register
   * - unpacker
     - read position
     - a group read pops the queue head when its slot says that it has a tail, and waits while the queue
       is empty and a tail is outside
   * - overflow queue
     - entries with their index and data, head, count, an occupied flag for each entry
     - push from the packer or from the fill buffer, pop by the unpacker
   * - spill register
     - one tail
     - the memory takes it when it has room
   * - fill buffer
     - one tail
     - a fill of another epoch is dropped, a fill of the current epoch enters the queue when it has room
   * - external memory
     - first-in first-out store
     - takes spills, returns its oldest tail when the fill buffer is free
   * - core reset
     - epoch, resets left
     - clears the line store and the picture, advances the epoch; the memory keeps its tails

A picture has three CTB rows. The first row only writes, the second reads the first row's groups and
writes its own, and the last only reads. In a row that reads and writes, a group is read before it is
written, and reads run at most two groups ahead of writes. After the last row a new picture starts.

The data of a tail is modelled by the number of the row that wrote it, and the slot of a group records
the row and whether a tail exists. Fields that hold nothing (free queue entries, an empty spill register
or fill buffer, memory places beyond the count, the slots after a reset and the code length of a group
that has not yet been chosen) are undefined, so that they do not multiply the states and so that any use
of them is an error.

Size
----

.. list-table::
   :header-rows: 1

   * - parameter
     - model
     - design
   * - groups in a row
     - 4
     - 3,072
   * - overflow queue entries
     - 2
     - 512
   * - external memory entries
     - 2
     - see below
   * - spill register and skid
     - 1
     - 2
   * - fill buffer entries
     - 1
     - 2
   * - reads ahead of writes
     - 2
     - 4
   * - epoch
     - 2 bits
     - 3 bits
   * - core resets
     - 2
     - any
   * - CTB rows in a picture
     - 3
     - up to 128

With four groups and two queue entries a row fills the queue and spills, and the second row's reads
meet its own spills, so the queue, the spill path, the fill path and a reset all collide.

Checks
------

Every check is an assertion in a rule, except the last two.

.. list-table::
   :header-rows: 1

   * - check
     - property
   * - data
     - a group read finds its slot and its tail written by the previous row of the same picture
   * - order
     - the tail at the queue head belongs to the group being read
   * - ownership
     - no push lands on an occupied queue entry
   * - unexpected message
     - a fill of the current epoch never arrives while no tail is outside, and a needed tail is always
       queued or outside
   * - stale fills
     - after a reset every check above still holds, so stale fills are dropped without harm
   * - progress
     - from every reachable state a state with the picture complete can be reached (liveness)
   * - deadlock
     - every state has a transition to another state (the checker's own test)

The progress property is existential, so a reset could rescue a stuck state. To prevent this, a rule
that can fire in any state forbids further resets, and the property must also hold in the states after
it. The code length of a group is chosen before the group is offered, so that the property cannot avoid
a full spill path by picking a short code.

Four cover properties show that the interesting states are reached: a stale fill is dropped, a read waits
for a tail that is outside, the queue is full while tails are outside, and the memory is full.

Running
-------

The model is built and run with four threads::

   rumur --threads 4 --output build/linestore/spill_fill.c model/murphi/spill_fill.m
   gcc -O2 -mcx16 -o build/linestore/spill_fill build/linestore/spill_fill.c -lpthread
   build/linestore/spill_fill

The run ends with ``No error found`` after 2,674,256 states and 8,730,664 rule firings. The whole
command took 46 s on four threads, of which 41 s were spent checking. Every cover property is hit.

Decisions
---------

The following points were open and are settled by the model.

* A fill is taken into a two-entry fill buffer whenever that buffer has room, not only when the queue
  has a free entry. A fill of another epoch is dropped from the buffer at once. A fill of the current
  epoch waits in the buffer for a queue entry. This is the first counterexample below.
* An AXI reset alone leaves the epoch. The epoch returns to 0 only while the core reset and the AXI reset
  are asserted together. This is the second counterexample below.
* The tail of a group that fits is absent, not empty. Only groups whose code exceeds 128 bits take a queue
  entry or a spill.
* A tail goes to the queue only when no tail is outside, so the queue and the memory together form one
  first-in first-out order.
* The outside count covers the spill register and the fill buffer. A tail counts as outside from the
  moment it is placed in the spill register until it enters the queue.
* A fill of the current epoch while no tail is outside is an error of the memory. The line store drops it
  and pulses the fill-error event.

External memory
---------------

The memory must take every spill without waiting for a fill to be accepted, and it must return the tails
in the order it took them. Within a picture about one row of tails is stored at a time, because every
group is read before it is written again. The excess is bounded by the few groups that lie between a read
request and the unpacker. With 512 tails in the queue, about 2,560 tails can be outside at once, so the
memory needs room for 2,560 entries of 64 bits and a small margin, plus the tails that a reset left
behind, which it returns and the line store drops. When both resets are asserted together the epoch
returns to 0, so the memory must then discard what it holds.

Counterexamples
---------------

Each counterexample is reproduced by setting the named constant of the model to true, and each is a case
of the line-store testbench. The traces quoted are those of a run on one thread, which finds the
shortest.

Stale fills blocked by a full queue (``STALE_NEEDS_ENTRY``)
   With the fill port ready only while the queue has a free entry, the checker reports a deadlock after
   19 steps. In the first row all four groups leave tails: two are queued and two are spilled, which
   fills the memory. A core reset follows. In the new picture's first row the first two tails fill the
   queue and the third waits in the spill register. The memory cannot return its stale tails, because
   the queue is full, and cannot take the spill. The first row never completes, since it has no reads
   that could free an entry.

   At the ports: write a picture 2,048 wide of noise so that every group leaves a tail. Hold the fill
   port off, and assert the core reset in the second CTB row once about 100 groups have been read, so
   that several hundred tails of the old epoch are outside. Let the memory take at most two more spills.
   Start a new picture of the same width, and release the fill port when its first row has queued 512
   tails. The fill port must stay ready with the queue full, every stale fill must be dropped without a
   fill error, and the picture must complete.

AXI reset clears the epoch (``AXI_RESET_CLEARS_EPOCH``)
   With the epoch cleared by an AXI reset alone, the checker reports a failed assertion after 11
   steps. In the first row three tails are written: two are queued and one is spilled and taken by the
   memory. A core reset advances the epoch from 0 to 1, and the memory offers its tail. An AXI reset then
   clears the epoch to 0, so the stale tail is taken as a current one although no tail is outside. Had
   the new picture spilled tails of its own, the stale tail would have been used as one of them.

   At the ports: spill with the fill port held off, assert the core reset so that stale tails are
   outside, start a new picture, and while it runs assert the AXI reset alone for a few AXI cycles before
   the fill port is released. The EPOCH register must keep its value, the stale fills must be dropped
   without a fill error, and the picture must be read back correctly.

Limits
------

The model leaves out the following, which are covered by the testbench instead.

* Timing. Pipelines, the read latency, the slot macro arbitration and the registered port flops are not
  modelled, and every transfer is one atomic step.
* Data. A tail is identified by its row, and the code itself is not modelled.
* The wrap of the epoch. With two resets and a 2-bit epoch no stale tail meets its own epoch again. In
  the design a tail left outside through eight core resets would be taken as current, so the memory must
  have returned the tails of a reset before the eighth reset after it.
* Pictures of different widths, partial CTBs and the row parity, which the line store does not check.
* A fill whose group differs from the expected one, which can only come from a faulty memory. The design
  flags it when the entry is popped and uses the tail as stored.
* The first row of a picture never reads and the last never writes, so a picture boundary is a clean cut
  in the model.
