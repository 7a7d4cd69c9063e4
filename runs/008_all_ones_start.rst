Assertions from an all-ones start
=================================

The gate-level runs start every register at 1. From such a start the
registered core reset ``rst`` is 0 until the first clock edge samples
``rst_n``, so an assertion that is disabled only by ``rst`` is checked on the
first edge against a state that no reset has cleared. The testbench was built
in Verilator with ``--binary --timing --assert`` from the RTL, the macro and
clock-gate models and ``tb/saddleback_tb.sv``, and each of its twelve runs
was started with ``+verilator+rand+reset+1`` (all ones) and
``+verilator+rand+reset+2`` (random).

At commit a1f3f54 every run stopped at time 0 on the write queue's count
check (``sb_write_queue.sv``, ``next_count <= 8``). Disabling the write queue's
checks alone moved the failure to the line-filter slot check of
``sb_hfilter``, and ``sb_info_fifo`` and ``sb_readback_buffer`` had the same
form. Every assertion of the RTL is now also disabled while the raw port reset
``rst_n`` is low (``rst_port_n``, commit f37aa13). The synthesized netlist is
unchanged, byte for byte, so the layout was not redone.

.. list-table::
   :header-rows: 1

   * - start
     - a1f3f54
     - f37aa13
   * - all ones
     - 12 of 12 runs stop at time 0 (``sb_write_queue``)
     - 12 of 12 pass, no assertion fails
   * - random
     - 12 of 12 pass
     - 12 of 12 pass

The unit testbenches connect the new port and were run again at f37aa13: the
transpose buffer for three seeds and four mixes (13 passed, 0 failed), the
horizontal filter (``UNIT PASS``, the corrupted stream failing as it must) and
the input stage with the vertical filter (``basic``, 0 failures). The
four-state run of the netlist and the sign-off testbench runs are part of the
release run.
