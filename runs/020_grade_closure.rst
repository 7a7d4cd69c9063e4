020: the 1.25 GHz grade to sign-off
===================================

Run 45 is the first whole sign-off of the grade, on the layout of run 44
(commit 2f88c8d). Every check passed but the record, which had no row for the
grade yet:

.. code-block:: text

   setup_slack_ns=0.036362 hold_slack_ns=0.017909 power_mw=181 clock_skew_ns=0.03834
   SIGNOFF FAIL saddleback_1250 (not signed off): 29 passed; failed: record

Sign-off does not count the slew at macro input pins. Read on the delivered
views (``make macro_pins``, SS), 14 pins lay above the macros' 227 ps range:
the line store's write data at up to 258.7 ps, driven by one INVx4 across nine
slot macros, and bank 0's ``ce_in`` pair at 236.5 ps behind a NAND2x1, the
same fault that the metal change of release 1.3 mended at bank 1 only. The
released ``saddleback_fix`` reads 31 pins above the range (up to 264.9 ps, all
write data), which is listed among the weaknesses.

Run 46 (commits d0299e7 and 3869f98) sizes the drivers of macro input pins in
the clock tree stage, before the transpose control nets are kept. With a
single aim of 180 ps on placement wires the enable pair still read 236.5 ps
routed, since its kept net gave under 180 ps on placement wires, so control
pins take an aim of 100 ps. The next layout then had no pin above the range,
but repair after the tree had turned the new buffer at bank 1's enable into an
HB1xp67 hold cell, so the drivers of control pins are now kept as sized. The
result: 552 pins above their aim before the step, 669 driver changes and 331
buffers, no pin above 227 ps routed (worst 213.3 ps), and no hold cell on the
80 transpose control pins (``make paths``).

Run 47 (commit a4f0ff8) reads the spare check and the repair. The spare
reach was 40.1 to 41.7 um, worse than the base's 32.5 um although the pitch
fell from 28.08 to 22.95 um. The farthest cell was a port buffer in the core's
north-west corner, whose tile held under 2% of cells and got no group. Every
tile with a cell and a row now gets one. Repair after the tree also swaps
thresholds first, ahead of sizing and buffering.

.. list-table:: Routed figures, router's extraction, SS setup and FF hold
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - cells and taps (um2)
     - SLVT
     - spare groups, reach (um)
     - macro pins above 227 ps
   * - 44
     - +25.8
     - +21.2
     - about 15,770 (56.1%)
     - 8.5%
     - 122, not read
     - 14
   * - 46
     - +25.5
     - +19.9
     - 15,736.4
     - 8.1%
     - 122, 40.1 to 41.7
     - 0
   * - 47
     - +33.7
     - +20.5
     - 15,780.2
     - 6.6%
     - 139, 25.0 to 26.6
     - 0

The global router flags 224 gcell edges over their adjusted capacity, all
with free tracks (the base: 149 flagged cells), and the detailed router
reports no violation. The flagged edges are nearly all horizontal and lie
between 80 and 200 um east and 80 and 200 um north, where the transpose
buffer, the vertical filter and the line store meet under banks 1 and 2. The
layout picture (``doc/layout_1250.png``) shows the same unit placement as the
1.1 GHz base, with the extra spare groups.

The clock skew that sign-off reads rose to 38.3 ps from the base's 30.4 ps.
``make grade_skew_read`` gives the cause: the latest register is behind the
clock gate of the write queue's slot 6, whose gated subtree puts its second
buffer 44 um west of the gate and its sinks, at the congested middle of the
core, while the earliest clock pin is an overflow macro on a leaf that the
tree drives with the strongest buffer. No change was made for it; sign-off's
clock checks pass.

Run 48 is the recorded whole sign-off of commit a4f0ff8, with every own
fault caught and the footprint equal to ``saddleback_fix``'s:

.. code-block:: text

   PASS  frozen       4 of 4 items passed     pins, pin_order, ports, outline: 0 changes
   PASS  goals        4 of 4 items passed     setup_slack_ns 0.039453 (at least 0.025), hold_slack_ns 0.018527 (at least 0.015)
   PASS  faults       3 of 3 items passed
   SIGNOFF PASS saddleback_1250: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 48
   * - setup, func SS / TT / FF
     - +39.5 / +139.1 / +187.0 ps
   * - hold, func SS / TT / FF
     - +47.7 / +30.4 / +18.5 ps
   * - clock latency, skew, port skew
     - 355, 36.9, 13.1 ps
   * - static IR drop, VDD / VSS
     - 1.62% / 2.03%
   * - power, workload run
     - 182.2 mW
   * - cells after synthesis
     - 74,047
   * - lines, branches, mutants, control mutants
     - 99.2%, 99.0%, 29 of 30, 19 of 20

The views' read of the delivered netlist and parasitics (``make paths``)
gives the arbiter paths of banks 0 to 3 at +87.7, +128.5, +103.5 and
+101.2 ps and the transpose read at +178.1 ps at worst, against +11.1 and
+150.2 ps in the starting map. The worst path of run 48 at SS runs from the
fill port (``fill_valid`` to ``fill_ready``), whose 410 ps budget does not
shrink with the period.
