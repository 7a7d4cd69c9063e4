First full pass and whole sign-off
==================================

The design was taken from placement through the clock tree, timing repair,
global and detailed routing and the GDS merge, and the whole sign-off ran on
it in both modes at every corner (65 minutes). The RTL was that of commit
fa4aee3; the layout stages are those committed in c219d9a, before the port
buffers were added.

The verdict was SIGNOFF FAIL with 25 checks passed and four failed::

   FAIL  structure    4 of 6 items passed
   FAIL  electrical   12 of 13 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 8.5784 % (at most 3), 60 mV at u_transpose/g_bank[2].u_lower/u_macro
           fail drop/VSS: 5.3719 % (at most 3), 37.6 mV at u_transpose/g_bank[1].u_lower/u_macro
   SIGNOFF FAIL saddleback (not signed off): 25 passed; failed: structure, ir, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +29.7 / +189.7 / +253.3 ps
   * - hold slack, func and shift, FF
     - +3.5 ps
   * - clock latency and skew (clk, SS)
     - 326 ps, 28.5 ps
   * - port skew, clock slew
     - 14.1 ps, 31 ps
   * - router violations, DRC beyond the stock markers
     - 0, 0
   * - synthesized cells, placed instances
     - 73,032, 94,819
   * - coverage (lines, branches)
     - 99.1%, 98.0%
   * - mutants (all, control)
     - 90%, 95%
   * - power in the workload run
     - 158.9 mW, of which 114.5 mW in the macros
   * - static IR drop, VDD / VSS
     - 8.58% / 5.37%

Structure failed on the two AXI response ports, which are always OKAY, and on
the eleven reserved side-band bits, which the block ignores. Both are listed
under ``[[allow]]`` with those reasons. Electrical failed because 47 ports met
logic without a buffer; the clock-tree stage now buffers every such port at
its pin, and a partial run on a rebuilt layout passed 13 of 13 electrical
items. The record check failed because no run had been recorded yet.

The drop is worst at the lower macros of the transpose banks in the north
row, which draw their current through the M5 and M6 straps over the macros
from few M9 feed points. The macro power that sign-off counts (114.5 mW)
dominates the block's 158.9 mW. This is the open item of the pass.

The clock tree kept the SRAM clock pins on the tree builder's own macro
handling. Taking them off before the tree and hanging them on the nearest
register leaf afterwards clocked the transpose macros at 518 to 590 ps against
340 to 370 ps for the registers, because no ungated leaf lies near the north
row, so that approach was dropped. Detailed routing first stopped with 1,498
macro pins off the M4 tracks; the macros now stand on a 2.16 um grid.
