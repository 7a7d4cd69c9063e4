Release 1.3
===========

Release 1.3 ships ``saddleback_fix``, release 1.2's base with a metal change
that adds ``STATUS`` bit 3 and mends bank 1's enable
(``016_metal_change.rst``), and ``saddleback_eco``, the I/O ECO rebuilt on it
with its repair held to the port paths (``017_eco_changes.rst``).
``saddleback``, release 1.2's base, is rebuilt from the frozen tree as the
start of the change and signed off with them.

Recorded runs
-------------

Runs 38, 39 and 40 are the whole sign-offs of the three levels with
``--record`` on commit 94a9d6e, started by ``make signoff
SIGNOFF_FLAGS=--record`` with the layouts of the build cache. The base's and
the ECO's ran one after the other in one lane and ``saddleback_fix``'s in a
second lane from ten minutes after the base's, beside the own checks:

.. code-block:: text

   SIGNOFF PASS saddleback: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS saddleback_fix: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS saddleback_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

``saddleback_fix``'s frozen check judged its base layers, clock tree, pins,
pin order, ports, outline and the layers M8, M9, V7 and V8 against release
1.2's routed base, with no change, and its goal held the rerouted nets to the
42 that the change touches:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   pass nets_rerouted: 42 (at most 42)
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=42

.. list-table::
   :header-rows: 1

   * - step of the recorded runs
     - seconds
   * - layouts, GDS and views (from the build cache)
     - 25
   * - own checks: base, ``saddleback_fix`` (with its equivalence and
       layers), ECO (with its comparisons and equivalence)
     - 28, 28 + 34, 5 + 28
   * - views check and views' timing, three revisions
     - 58, 480
   * - whole sign-off, ``saddleback``
     - 3,517
   * - whole sign-off, ``saddleback_fix``, from ten minutes after the base's
     - 3,391
   * - whole sign-off, ``saddleback_eco``, after the base's
     - 3,515

.. list-table::
   :header-rows: 1

   * - figure
     - ``saddleback`` (run 38)
     - ``saddleback_fix`` (run 39)
     - ``saddleback_eco`` (run 40)
   * - setup, func SS / TT / FF
     - +83.4 / +230.8 / +288.0 ps
     - +83.4 / +230.6 / +288.0 ps
     - +83.4 ps / +189.5 ps / +244.6 ps
   * - hold, func SS / FF
     - +50.2 / +16.7 ps
     - +50.1 / +16.7 ps
     - +50.5 ps / +16.6 ps
   * - clock latency, skew, port skew
     - 336, 30.3, 12.8 ps
     - 336, 30.4, 12.9 ps
     - 336, 29.9, 12.7 ps
   * - static IR drop, VDD / VSS
     - 1.42% / 1.78%
     - 1.42% / 1.78%
     - 1.42% VDD, 1.78% VSS
   * - power, workload run
     - 158.9 mW
     - 158.9 mW
     - 159.3 mW
   * - cells after synthesis
     - 73,204
     - 73,273 (the patched RTL)
     - 73,273
   * - changed cells
     - n/a
     - none; 42 nets rerouted, 20 spares used
     - 684 of 1,500
   * - lines, branches, mutants, control mutants
     - 99.2%, 99.0%, 28 of 30, 19 of 20
     - 99.2%, 99.0%, 28 of 30, 19 of 20
     - 99.2%, 99.0%, 28 of 30, 19 of 20
   * - faults of the own checks
     - 8 of 8
     - 4 of 4
     - 5 of 5

The mutant survivors of ``saddleback_fix``'s draw are the three of the base's
(``sb_chroma_line.sv`` line 85, ``sb_info_fifo.sv`` line 62 and the line
store's ``lr_ready``), which release 1.2's verification argues equivalent;
none of the 30 drawn mutants falls on the change.

Release run
-----------

Runs 41, 42 and 43 are the release run: a fresh clone of commit 8731623
placed beside the specification's lock, with an empty ``build`` folder and an
empty home, ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=7``. It
built the three levels to GDS with their views, then ran the base's whole
sign-off followed by the ECO's in one lane, ``saddleback_fix``'s from ten
minutes after the base's in a second, and the own checks beside them. make
ended with exit 0 after 7,660 s::

   SIGNOFF PASS saddleback: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS saddleback_fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS saddleback_eco: 31 passed; not applicable: antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - step
     - runs 41 to 43 (s)
   * - three layouts from an empty build folder, GDS and views
     - 367
   * - own checks, base
     - 21
   * - ``saddleback_fix``'s equivalence and layers, and its own checks
     - 181 and 30
   * - ECO's comparisons and equivalence, and its own checks
     - 188 and 36
   * - views check and views' timing, three revisions
     - 68 and 518
   * - whole sign-off, ``saddleback`` (seven threads)
     - 4,080
   * - whole sign-off, ``saddleback_fix``, from ten minutes after the base's
     - 4,114
   * - whole sign-off, ``saddleback_eco``, after the base's
     - 3,212
   * - whole ``make signoff``
     - 7,660

The lock check found every locked file present and unchanged, and
``signoff/pending`` was empty. The record check compared the figures of each
level with ``runs/signoff.csv`` of runs 38, 39 and 40. The planted faults were
caught in every level, and ``saddleback_fix``'s frozen check judged its base
layers against release 1.2's routed base, rebuilt in the clone and checked
against ``eco/base_checksums.txt``.

Not run in the release run: the protocol models (``make model``), the unit
testbenches, the further mutant draws and ``make mutant-proofs``, which run
outside ``make signoff``, ``make paths`` and ``make skew_read``.
