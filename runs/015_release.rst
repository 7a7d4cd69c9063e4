Release 1.2
===========

Release 1.2 is commit ef1fafb. Its base layers hold 1,124 spare cells, its
transpose macros are flipped north to south, all 80 transpose control pins are
free of hold cells, its views carry a scan-chain view, and its routed repair
ends with a round for slew limits alone (``013_transpose_flip.rst``,
``014_spare_cells.rst``). The RTL, outline, pins and constraints are those of
release 1.1.

Runs 34 and 35 are the release run: a fresh clone of the release commit
placed beside the specification's lock, with an empty ``build`` folder and an
empty home, ran ``make signoff SIGNOFF_FLAGS=--release``. It built both
revisions to GDS with their views, then ran the base's whole sign-off, the
ECO's own checks and whole sign-off (started ten minutes after the base's),
and the own checks on both layouts and their views side by side. Every step
passed, and ``make`` ended without error after about 3,760 s::

   SIGNOFF PASS saddleback: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS saddleback_eco: 31 passed; not applicable: antenna, rebuilt, levels

The lock check found all 7 locked files present and unchanged, no pending row
off the locked list and every locked limits file included. ``signoff/pending``
was empty. The record check compared every figure with ``runs/signoff.csv``,
written by runs 32 and 33 on commit f0060ed, and all 15 figures of the base
and 16 of the ECO were equal to them. The planted faults were caught (8 of 8
in the base, 5 of 5 in the ECO), the hold goal of 15 ps passed in both
revisions (+16.7 and +18.0 ps), and the ECO's goal of at most 1,500 changed
cells passed (1,125).

.. list-table::
   :header-rows: 1

   * - step
     - runs 34 and 35 (s)
   * - both layouts, GDS and views
     - 239
   * - own checks, base (scan shift, four-state run, targets, spares)
     - 22
   * - own checks, ECO
     - 22
   * - ECO clock-tree and macro comparisons, equivalence
     - 37
   * - views check with the scan-chain view, both revisions
     - 29
   * - views' timing, both revisions
     - 215
   * - whole sign-off, base (six threads)
     - 3,070
   * - whole sign-off, ECO (six threads, from ten minutes after the base's)
     - 2,880
   * - whole ``make signoff``
     - about 3,760

Within the layouts, the base's stages took 109 s from synthesis to detailed
routing and the ECO 34 s. The longest checks of the sign-offs were the mutants
(ending 2,852 s and 2,817 s into the base's and the ECO's runs) and DRC
(2,844 s and 2,744 s), which run partly side by side within each sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 34)
     - ECO (run 35)
   * - setup, func SS / TT / FF
     - +83.4 / +230.8 / +288.0 ps
     - +76.8 / +190.7 / +245.0 ps
   * - hold, func SS / FF
     - +50.2 / +16.7 ps
     - +51.3 / +18.0 ps
   * - clock latency, skew, port skew
     - 336, 30.3, 12.8 ps
     - 336, 30.1, 12.7 ps
   * - static IR drop, VDD / VSS
     - 1.42% / 1.78%
     - 1.42% / 1.78%
   * - power, workload run
     - 158.9 mW
     - 159.2 mW
   * - instances, cell area
     - 88,202, 15,235.0 um2
     - 88,466, 15,271.9 um2
   * - changed cells
     - n/a
     - 1,125 of 1,500
   * - routed utilization, SLVT share (target check)
     - 55.6%, 4.2%
     - 55.6%, 4.6%
   * - spares (spare check)
     - 1,124 in 86 groups, 1.27% of instances, 0.88% of cell area
     - the base's, unchanged
   * - DRC beyond the stock markers, router violations
     - 0, 0
     - 0, 0
   * - lines, branches, mutants, control mutants
     - 99.2%, 99.0%, 28 of 30, 19 of 20
     - the same

Both views folders passed the views check, with the scan-chain view traced
against the delivered netlist and a shift of all 16 chains through it, and the
views' timing read found no unconstrained endpoint:

.. list-table::
   :header-rows: 1

   * - revision
     - SS setup / hold
     - FF setup / hold
   * - base
     - +74.8 / +56.2 ps
     - +289.6 / +17.8 ps
   * - ECO
     - +74.8 / +55.6 ps
     - +248.8 / +19.6 ps

Not run in the release run: the protocol models (``make model``), the unit
testbenches, the mutant draws with seeds 2 and 3 and ``make mutant-proofs``,
which run outside ``make signoff``, ``make paths`` and ``make skew_read``.
Their reads of the recorded runs' layouts, whose final DEFs and delivered
netlists are byte for byte those of the release run, are in
``014_spare_cells.rst``.
