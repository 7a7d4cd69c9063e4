Recorded whole runs of both revisions
=====================================

Runs 12 and 13 are the whole sign-offs of the base and of the ECO revision on
commit 164a8e1, side by side with ``--record`` and six threads each, from a
clean clone with an empty ``build`` folder. Since runs 10 and 11 the
specification's limits gained the die-area goal and the ECO's own limits with
its 480 ps and 455 ps port budgets, the testbench holds an unstaged start flag
to its two-block limit and fills every slot macro with a wide group, the RTL's
assertions wait for the port reset, and each own check has a planted fault.
The layout is the one of run 9, rebuilt from the committed files: synthesis
gave the same netlist, byte for byte.

``make signoff SIGNOFF_FLAGS=--record`` built both revisions and their views
and ran the own checks, which all passed. The ECO's whole run was killed by
the kernel after 415 s, when the machine ran out of memory with other jobs
beside the two runs. It was started again on its own with the same command
(``signoff run signoff/saddleback_eco.toml --record -j 6``) on the same build
and ran to the end beside the base's run. The ECO's clock-tree and macro
comparisons and its equivalence had passed on the same layout at 08:08 and
were up to date, so ``make`` did not run them again.

::

   SIGNOFF PASS saddleback: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS saddleback_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

``record`` only writes the figures in a recorded run, and they are committed
in ``runs/signoff.csv`` (commit b8e4507). The base's run took 3,793 s and the
ECO's 3,708 s, most of it in the mutants, DRC and the gate-level runs.

.. list-table::
   :header-rows: 1

   * - figure
     - base, run 10
     - base, run 12
     - ECO, run 11
     - ECO, run 13
   * - verdict
     - PASS, 28 checks
     - PASS, 29 checks
     - FAIL on ``record``
     - PASS, 30 checks
   * - setup at SS, func (ps)
     - +76.0
     - +76.0
     - +61.0
     - +61.0
   * - hold at SS / FF, both modes (ps)
     - +31.6 / +4.5
     - +31.6 / +4.5
     - +29.9 / +4.5
     - +29.9 / +4.5
   * - static IR drop, VDD / VSS
     - 1.42% / 1.79%
     - 1.42% / 1.79%
     - 1.42% / 1.79%
     - 1.42% / 1.79%
   * - power, workload run
     - 158.8 mW
     - 158.8 mW
     - 159.2 mW
     - 159.2 mW
   * - lines, branches covered
     - 99.1%, 98.1%
     - 99.1%, 98.1%
     - 99.1%, 98.1%
     - 99.1%, 98.1%
   * - mutants, control mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - planted faults caught
     - none planted
     - 6 of 6
     - none planted
     - 4 of 4
   * - ECO port budgets held by sign-off
     - n/a
     - n/a
     - 365 ps (the base's limits)
     - 480 ps SAO out, 455 ps decoder in
   * - changed instances
     - n/a
     - n/a
     - 675
     - 675

Every figure that the layout sets is unchanged, because the layout is. The
frozen check of the ECO found no change in the clock tree, logic, ports, pins,
pin order or outline beyond the 178 SAO pins that it allows. The constraint
check of the ECO now holds its SDC to its own limits at every corner.

The own checks on both routed layouts and their views passed: 16 of 16 scan
chains shifted in each revision, the four-state run found no unknown bit in
400 SAO blocks, utilization was 56.3% in both and the SLVT share 4.4% (base)
and 4.8% (ECO), both views folders passed the views check, and the views'
timing read gave no unconstrained endpoint::

   saddleback SS: setup 74.5 ps hold 33.6 ps
   saddleback FF: setup 296.1 ps hold 6.1 ps
   saddleback_eco SS: setup 65.9 ps hold 33.6 ps
   saddleback_eco FF: setup 237.1 ps hold 6.1 ps

These slacks are taken against the register chosen for each port budget in
the delivered SDC, not against sign-off's mean, so they differ a little from
sign-off's.

Not run in these runs: the protocol models (``make model``), the unit
testbenches (last run at f37aa13, see the record of the all-ones start) and
the mutant draws with seeds 2 and 3, which ran with ``--only`` and are listed
in the verification document.
