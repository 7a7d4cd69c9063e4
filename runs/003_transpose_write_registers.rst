Transpose write registers
=========================

Run 3 left two endpoints at -87 ps, both from the write queue's shared select
to the bank macros' write data. Each bank now holds its oldest queued block
and its address in a register that drives the macro directly. The arbiter
can only grant a bank's oldest block, so the register always holds the block
that a grant writes, and the next one is loaded from the bank's second queued
block or from a block pushed in the same cycle. No write latency is added, and
the bench figures are unchanged (398 cycles a CTB).

.. list-table::
   :header-rows: 1

   * - path after placement
     - run 3 (ps)
     - run 4 (ps)
   * - whole design WNS / TNS
     - -87.0 / -114.7
     - +32.0 / 0
   * - transpose ``wd_in``
     - -87.0
     - +322.4
   * - macro address, ``we``, ``ce``
     - +73.4
     - +174.8
   * - queue order list
     - +87.1
     - +148.7
   * - new bank registers
     - n/a
     - +108.9
   * - hold WNS (no repair yet)
     - -5.2
     - -4.3

The worst path of the design is now inside the vertical filter's chroma line
(``delta_carry_1`` to ``delta_2``), at +32 ps. The cost is 672 flops and a
per-bank 8:1 select: 73,054 cells after synthesis against 68,875 (+6%), and
85,421 placed instances. Before the placement repair step the bank registers
are at -3.5 ps, so these margins depend on it. The arbiter path still has no
hold buffers at this stage.
