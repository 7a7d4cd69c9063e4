Release 1.0
===========

Runs 14 and 15 are the release run of commit b8e4507, tagged ``v1.0``. A
fresh clone of that commit, with an empty ``build`` folder and an empty home,
ran ``make signoff SIGNOFF_FLAGS=--release``. It built both revisions to GDS
with their views, then ran the base's whole sign-off, the ECO's own checks and
whole sign-off, and the own checks on both layouts and their views side by
side. Every step passed and ``make`` ended with status 0::

   SIGNOFF PASS saddleback: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS saddleback_eco: 31 passed; not applicable: antenna, rebuilt, levels

A release allows no open item, and ``signoff/pending`` was empty. The record
check compared every figure with ``runs/signoff.csv``, written by runs 12 and
13, and all 15 figures of the base and 16 of the ECO were equal to them. The
planted faults were caught (6 of 6 and 4 of 4).

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
   * - both layouts, GDS and views
     - 375
   * - own checks, base (scan shift, four-state run, targets)
     - 25
   * - own checks, ECO
     - 29
   * - ECO clock-tree and macro comparisons, equivalence
     - 48
   * - views check, both revisions
     - 3
   * - views' timing, both revisions
     - 404
   * - whole sign-off, base (six threads)
     - 4,459
   * - whole sign-off, ECO (six threads, beside the base)
     - 4,142
   * - whole ``make signoff``
     - 4,835

The longest checks were the mutants (4,152 s of the base's run), DRC (4,142 s)
and the routing and gate-level checks, which run partly side by side within
each sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 14)
     - ECO (run 15)
   * - setup, func SS / TT / FF
     - +76.0 / +235.7 / +292.3 ps
     - +61.0 / +169.9 / +230.9 ps
   * - hold, func and shift, SS / FF
     - +31.6 / +4.5 ps
     - +29.9 / +4.5 ps
   * - clock latency, skew, port skew
     - 356, 22.7, 11.6 ps
     - 356, 22.7, 11.4 ps
   * - static IR drop, VDD / VSS
     - 1.42% / 1.79%
     - 1.42% / 1.79%
   * - power, workload run
     - 158.8 mW
     - 159.2 mW
   * - instances, cell area
     - 97,126, 15,739.9 um2
     - 97,390, 15,777.7 um2
   * - changed instances
     - n/a
     - 675 of 1,500
   * - DRC beyond the stock markers, router violations
     - 0, 0
     - 0, 0
   * - lines, branches, mutants, control mutants
     - 99.1%, 98.1%, 28 of 30, 19 of 20
     - the same

The ECO's clock tree matched the base's in 2,016 buffers and gates, 2,017 nets
and 24,893 clock pins, its 22 macros stood at their base place and
orientation, and both equivalence steps were proved. Both views folders
passed the views check, and the views' timing read found no unconstrained
endpoint:

.. list-table::
   :header-rows: 1

   * - revision
     - SS setup / hold
     - FF setup / hold
   * - base
     - +74.5 / +33.6 ps
     - +296.1 / +6.1 ps
   * - ECO
     - +65.9 / +33.6 ps
     - +237.1 / +6.1 ps

Not run in the release run: the protocol models (``make model``), the unit
testbenches and the mutant draws with seeds 2 and 3, which run outside ``make
signoff``, and ``make mutant-proofs``, which was added after the release
commit. The testbench changes that followed the release commit (the spill
run's second fill error and the ``deep`` case) were run through the sign-off
command with ``--only`` and by CI, not in a whole run.
