Release 1.4
===========

Release 1.4 adds the 1.25 GHz grade ``saddleback_1250``
(``020_grade_closure.rst``) beside the three 1.1 GHz levels of release 1.3,
which are rebuilt unchanged.

Recorded runs
-------------

The grade's whole sign-off was recorded on commit a4f0ff8 (run 48). The
records of ``saddleback``, ``saddleback_fix`` and ``saddleback_eco`` stand
from release 1.3 (runs 38, 39 and 40 on commit 94a9d6e), since their layouts
did not change; they were not recorded again on the grade's commit, so the
four recorded runs do not share one commit. The release run below compared
every level's figures with ``runs/signoff.csv`` and all lay within the
record.

Release run
-----------

Runs 49 to 52 are the release run: a fresh clone of commit 7def08a placed
beside the specification's lock, with an empty ``build`` folder and an empty
home, ran ``make signoff SIGNOFF_FLAGS=--release`` (six threads a whole
sign-off). It built the four levels to GDS with their views, ran the base's
whole sign-off followed by the ECO's in one lane, ``saddleback_fix``'s from ten
minutes after the base's followed by the grade's in a second, and the own
checks beside them. make ended with exit 0 after 6,949 s::

   SIGNOFF PASS saddleback: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS saddleback_fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS saddleback_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS saddleback_1250: 31 passed; not applicable: antenna, rebuilt, levels

The grade's frozen check found pins, pin order, ports and outline unchanged
against ``saddleback_fix``'s routed layout, and every level's record check
and faults passed (8, 4, 5 and 3 faults). ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - step
     - runs 49 to 52 (s)
   * - four layouts from an empty build folder, GDS and views
     - 459
   * - own checks, base
     - 19
   * - ``saddleback_fix``'s equivalence and layers, and its own checks
     - 148 and 19
   * - ECO's comparisons and equivalence, and its own checks
     - 128 and 21
   * - grade's equivalence and macro-pin read, and its own checks
     - 68 and 21
   * - views check and views' timing, four revisions
     - 51 and 384
   * - whole sign-off, ``saddleback``
     - 2,850
   * - whole sign-off, ``saddleback_eco``, after the base's
     - 3,031
   * - whole sign-off, ``saddleback_fix``, from ten minutes after the base's
     - 2,897
   * - whole sign-off, ``saddleback_1250``, after ``saddleback_fix``'s
     - 2,992

.. list-table::
   :header-rows: 1

   * - figure
     - ``saddleback``
     - ``saddleback_fix``
     - ``saddleback_eco``
     - ``saddleback_1250``
   * - setup at SS, hold at FF (ps)
     - +83.4, +16.7
     - +83.4, +16.7
     - +83.4, +16.6
     - +39.5, +18.5
   * - clock latency, skew (ps)
     - 336, 30.3
     - 336, 30.4
     - 336, 29.9
     - 355, 36.9
   * - power (mW), IR drop of the worse rail
     - 158.9, 1.78%
     - 158.9, 1.78%
     - 159.3, 1.78%
     - 182.2, 2.03%
