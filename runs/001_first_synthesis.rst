First synthesis and the choice of LINES
=======================================

The full design was synthesized at the slow corner with ``LINES`` at both of
its allowed values, to set it from the cell count as the specification asks.

.. list-table::
   :header-rows: 1

   * - ``LINES``
     - cells
     - registers
     - commit
   * - 4
     - 76,962 (macros not counted)
     - 25,507
     - 1586889
   * - 2
     - 68,853 (and 22 macros)
     - not recorded
     - 8038ee8

Both exceed the planned 50,000. The value nearest to it is 2, so ``LINES`` is
2 from commit 8038ee8 on. Throughput does not depend on it: the workload run
gives 399 cycles a CTB at 4 and 398 at 2.

The excess over the estimate comes mostly from registers. Every stage of the
filter arithmetic is registered, and each filter keeps its block pair in a
delay line while beta and tc are looked up (about 1,600 flops in the
horizontal filter and 944 in the input stage). Unit synthesis put the input
stage and vertical filter at 21,644 cells and the horizontal filter at 21,160
at ``LINES`` 4. A shorter threshold lookup would cut the delay lines; this was
not tried.
