First placements
================

Run 2 placed the design at ``LINES`` 4 on the provisional outline. Before the
flow's setup repair at detailed placement, 258 endpoints missed by up to 231 ps
(TNS -3.4 ns). All ran from the transpose write queue's slot and valid
registers to the bank macros' ``wd_in`` pins, through about 15 buffers that
fan one select out to 640 write-data bits. Sizing and buffering at detailed
placement closed it to +3.5 ps.

Run 3 placed the design at ``LINES`` 2 (commit e915494), with the outline
recomputed from its smaller synthesized area: core 318.82 x 227.61 um, aspect
1.401, 56.0% planned and 54.3% placed utilization, 16 chains of 174 to 1,597
flops. The same path is now the worst one and the repair no longer closes it::

   Startpoint: u_transpose/u_write_queue/entry_slot[1]$_DFFE_PP_
   Endpoint: u_transpose/g_bank[3].u_upper/u_macro
                                   -86.95   slack (VIOLATED)

Only two endpoints fail (TNS -114.7 ps), and the next path has +15 ps.

.. list-table::
   :header-rows: 1

   * - run
     - ``LINES``
     - WNS (ps)
     - TNS (ps)
     - instances after placement
   * - 2
     - 4
     - +3.5 (-231 before repair)
     - 0
     - 91,302
   * - 3
     - 2
     - -87.0
     - -114.7
     - 82,177

The fix belongs in the RTL: the write data of each bank must be selected from
registers close to the bank, not from the queue's shared select. Hold was not
repaired in these runs (no clock tree yet), and shift-mode paths were checked
only by the early sign-off.
