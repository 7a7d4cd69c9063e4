ECO revision: SAO pins on the north edge
========================================

The ECO moves the 178 SAO pins from the east edge to the east half of the north
edge and raises the SAO output budget to 480 ps and the decoder input budget to
455 ps. It was first developed on a copy of the routed layout of commit
1cf44f7 and then run on the routed base of run 9. ``make eco`` takes about one
minute, the GDS merge 35 s, the clock-tree comparison 20 s and equivalence
45 s.

The first version repaired only setup after the pins had moved. Its layout
passed the router's own limit check, but sign-off read 330.7 ps of slew
against 320 ps on the long nets to the new pins, because its extraction gives
those nets more load than the router's. Slew and capacitance are now repaired
with a 10% margin before setup, in the ECO script and in the router's repair
on extracted wires, and the electrical check passes at every corner.

The ECO configuration includes the locked limits, whose port entries for
``sao_*`` and ``dec_*`` come first and bind. A trial configuration that asked
for 0.500 and 0.470 ns in its own port entries still passed the constraint
check, so sign-off holds the ECO's constraints only to the base's 365 ps. The
timing itself is taken against 480 and 455 ps, which the ECO's constraints
set. The ECO script now reads both budgets back from the constraints and stops
below them, and it stopped as intended on a copy with 470 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - on the copy of 1cf44f7
     - on the routed base of run 9
   * - cells added, resized, moved, removed
     - 51, 198, 196, 0 (445)
     - 264, 226, 185, 0 (675)
   * - router setup / hold at FF
     - +56.9 / +5.8 ps
     - +65.0 / +5.6 ps
   * - sign-off setup, func SS / TT / FF
     - +55.1 / +168.7 / +229.7 ps
     - +61.0 / +169.9 / +230.9 ps
   * - sign-off hold, func SS / TT / FF
     - +38.5 / +23.6 / +2.7 ps
     - +34.7 / +23.5 / +4.5 ps
   * - slack of the SAO outputs at 480 ps, SS
     - +123.6 ps
     - +168.5 ps
   * - slack of the decoder inputs at 455 ps, SS
     - +55.1 ps
     - +61.0 ps
   * - clock buffers and gates matched, clock pins
     - 1,921
     - 2,016, 24,893 pins
   * - router violations
     - 0
     - 0

The figures of the second column come from a partial sign-off
(``--only sdc,slack,electrical,clocks,frozen,routing``), which passed every
check it ran, ``frozen`` included with the 178 SAO pins excepted. The thin
hold margin at FF is the base's own (an overflow-queue register pair that the
ECO does not touch).

The DRT-1231 retry in the ECO script matches the message text "No access point
for", which was never seen in these runs, so a different wording would stop
the run with the router's error instead of retrying.

Run 11 is the whole sign-off of the ECO revision on commit d0d2045::

   PASS  frozen       7 of 7 items passed
           note: pins: frozen.except allows 178 changes
   PASS  goals        3 of 3 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for saddleback_eco: run once with --record, and commit it
   SIGNOFF FAIL saddleback_eco (not signed off): 29 passed; failed: record

Every check that judges the layout passed, with setup +61.0 ps at SS, hold
+29.9 ps at SS and +4.5 ps at FF, 1.42% and 1.79% of drop, 159.2 mW and 675
changed instances. The run was started without ``--record``, so the figures
have no row to be compared with, and ``saddleback_eco:record`` stands in
``signoff/pending`` until the next whole run records them. A run of the
record check alone cannot record them, because it computes no figure.
