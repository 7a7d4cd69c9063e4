Release 1.1
===========

Release 1.1 is commit 15cfb03, tagged ``v1.1``. Its flow keeps 15 ps of hold
in the block (``011_hold_margin.rst``), and its RTL, outline, macro places,
pins and constraints are those of release 1.0.

Runs 23 and 24 are the release run: a fresh clone of the release commit in a
cache folder, with an empty ``build`` folder and an empty home, ran ``make
signoff SIGNOFF_FLAGS=--release``. It built both revisions to GDS with their
views, then ran the base's whole sign-off, the ECO's own checks and whole
sign-off (started ten minutes after the base's), and the own checks on both
layouts and their views side by side. Every step passed and ``make`` ended
with status 0::

   SIGNOFF PASS saddleback: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS saddleback_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

The clone had no specification lock beside it, so the lock check had nothing
to compare and was not applicable. Runs 25 and 26 repeated the
release run with the same command from a fresh clone placed beside the lock,
with its own empty ``build`` folder and home. There the lock check found all
7 locked files present and unchanged, no pending row off the locked list and
every locked limits file included, and both runs passed again, with ``make``
ending in status 0 after 4,233 s::

   SIGNOFF PASS saddleback: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS saddleback_eco: 31 passed; not applicable: antenna, rebuilt, levels

Every figure of runs 25 and 26 equals that of runs 23 and 24.

A release allows no open item, and ``signoff/pending`` was empty. In both
release runs the record check compared every figure with
``runs/signoff.csv``, written by runs 21 and 22, and all 15 figures of the
base and 16 of the ECO were equal to them. The planted faults were caught (6
of 6 and 4 of 4), and the hold goal of 15 ps passed in both revisions
(+18.8 ps).

.. list-table::
   :header-rows: 1

   * - step
     - runs 23 and 24 (s)
     - runs 25 and 26 (s)
   * - both layouts, GDS and views
     - 216
     - 282
   * - own checks, base (scan shift, four-state run, targets)
     - 17
     - 20
   * - own checks, ECO
     - 16
     - 25
   * - ECO clock-tree and macro comparisons, equivalence
     - 30
     - 41
   * - views check, both revisions
     - 2
     - 2
   * - views' timing, both revisions
     - 201
     - 248
   * - whole sign-off, base (six threads)
     - 3,465
     - 3,609
   * - whole sign-off, ECO (six threads, from ten minutes after the base's)
     - 3,504
     - 3,309
   * - whole ``make signoff``
     - 4,350
     - 4,233

The longest checks were the mutants (3,138 s and 3,361 s of the base's runs,
3,425 s and 3,241 s of the ECO's) and DRC (3,049 s to 3,404 s), which run
partly side by side within each sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - base (runs 23 and 25)
     - ECO (runs 24 and 26)
   * - setup, func SS / TT / FF
     - +82.6 / +210.4 / +281.1 ps
     - +66.8 / +172.2 / +229.8 ps
   * - hold, func and shift, SS / FF
     - +47.7 / +18.8 ps
     - +47.7 / +18.8 ps
   * - clock latency, skew, port skew
     - 356, 28.4, 12.4 ps
     - 356, 28.4, 12.3 ps
   * - static IR drop, VDD / VSS
     - 1.42% / 1.79%
     - 1.42% / 1.79%
   * - power, workload run
     - 158.4 mW
     - 158.6 mW
   * - instances, cell area
     - 91,283, 15,360.8 um2
     - 91,320, 15,367.9 um2
   * - changed instances
     - n/a
     - 429 of 1,500
   * - DRC beyond the stock markers, router violations
     - 0, 0
     - 0, 0
   * - lines, branches, mutants, control mutants
     - 99.2%, 99.0%, 28 of 30, 19 of 20
     - the same

Both views folders passed the views check, and the views' timing read found
no unconstrained endpoint:

.. list-table::
   :header-rows: 1

   * - revision
     - SS setup / hold
     - FF setup / hold
   * - base
     - +82.8 / +49.7 ps
     - +284.4 / +21.4 ps
   * - ECO
     - +73.1 / +49.7 ps
     - +236.5 / +21.4 ps

Not run in the release run: the protocol models (``make model``), the unit
testbenches, the mutant draws with seeds 2 and 3 and ``make mutant-proofs``,
which run outside ``make signoff``, and ``make paths``, whose read of the
same layout is in ``011_hold_margin.rst``.
