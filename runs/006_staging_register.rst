Staging register, slew margin and the upper mesh confirmed
==========================================================

The staging set gained a valid bit (``STAGE``), because a start flag could
take the previous picture's settings or a half-written set (design review,
case 9). The input stage now takes the picture settings straight from the
registers when it takes the flagged block, instead of carrying them through
its port buffer. Synthesis gave 73,204 cells against 73,024 before.

The same rebuild repaired slew and capacitance with a 10% margin, after hold
repair at global route and in the post-route repair. Run 6 had one hold buffer
at 320.7 ps against its 320 ps limit, within zero margin of the router's own
check.

Run 9 routed the new RTL on the frozen outline with the upper mesh of commit
16bcddd. Global routing had no overflow, setup was +41.9 ps and hold -13.0 ps
at FF on the global routes, and the post-route repair ended at +70.0 ps and
+5.6 ps with no router violation. Two partial sign-offs ran on that layout
(``--only slack,electrical,clocks`` and ``--only layout,decks,logic``)::

   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*/SS: nothing fails under the pending row
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed, 2870 s
   FAIL  ir           2 of 3 items passed, 3009 s
           fail pending/*: nothing fails under the pending row saddleback:ir:*
   figures: synth_cells=73204 die_area_um2=75558 core_area_um2=45644 cell_area_um2=15740 power_mw=158.79

Both failures are pending rows that no longer match a miss, and both rows
were removed. Every other check of the two groups passed, DRC and LVS
included.

.. list-table::
   :header-rows: 1

   * - figure
     - run 6 (ed988bf)
     - run 9 (partial)
   * - setup slack, func SS
     - +78.0 ps
     - +76.0 ps
   * - hold slack, func SS / FF
     - +37.5 / +11.4 ps
     - +34.7 / +4.5 ps
   * - worst slew against its limit
     - 320.7 of 320 ps
     - within limits
   * - clock latency, skew, port skew
     - 350, 42.6, 13.3 ps
     - 356, 22.7, 11.6 ps
   * - static IR drop, VDD / VSS
     - 8.62% / 5.38%
     - 1.42% / 1.79%
   * - power in the workload run
     - 159.8 mW
     - 158.8 mW

The hold margin at FF fell to 4.5 ps, on an overflow-queue register pair that
the post-route repair left at its 5 ps margin less the difference between the
router's extraction and sign-off's. The function group (testbench, gate
simulation, coverage and mutants) did not run in these partial runs.

Run 10 is the whole sign-off of the same layout with the committed testbench of
d0d2045, run with ``--record``::

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed, 7594 s
   SIGNOFF PASS saddleback: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of run 9 in the table above (setup +76.0 ps, hold
+31.6 ps at SS and +4.5 ps at FF over both modes, 1.42% and 1.79% of drop,
158.8 mW), with coverage of 99.1% of lines and 98.1% of branches and 28 of 30
and 19 of 20 mutants caught. The project's own checks on the routed layout
passed: every scan chain shifted, no control output was unknown after reset,
and the routed utilization is 56.3% with 4.4% SLVT instances. The run took
about two hours beside the ECO's whole run, most of it in DRC and in the single
thread that audits the clock checks.
